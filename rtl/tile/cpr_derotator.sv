// Derotation of one lane

module cpr_derotator #(
  parameter bit REGISTER_PRODUCTS = 1'b0
) (
  input  logic              clk,
  input  logic       [15:0] symbol,
  input  logic signed [7:0] cosine,
  input  logic signed [7:0] sine,
  output logic       [15:0] derotated
);

  logic signed [7:0]  in_phase;
  logic signed [7:0]  quadrature;
  logic signed [16:0] product_real;
  logic signed [16:0] product_imag;
  logic signed [7:0]  rounded_real;
  logic signed [7:0]  rounded_imag;

  assign in_phase = symbol[7:0];
  assign quadrature = symbol[15:8];

  // Rotate by minus the angle
  if (REGISTER_PRODUCTS) begin : g_product_register
    logic signed [15:0] in_phase_cosine;
    logic signed [15:0] quadrature_sine;
    logic signed [15:0] quadrature_cosine;
    logic signed [15:0] in_phase_sine;

    always_ff @(posedge clk) begin
      in_phase_cosine <= in_phase * cosine;
      quadrature_sine <= quadrature * sine;
      quadrature_cosine <= quadrature * cosine;
      in_phase_sine <= in_phase * sine;
    end

    always_ff @(posedge clk) begin
      product_real <= in_phase_cosine + quadrature_sine;
      product_imag <= quadrature_cosine - in_phase_sine;
    end
  end else begin : g_product_sum
    always_ff @(posedge clk) begin
      product_real <= in_phase * cosine + quadrature * sine;
      product_imag <= quadrature * cosine - in_phase * sine;
    end
  end

  // Round to 8 bits
  cpr_round_even #(
    .WIDTH (17),
    .SHIFT (7)
  ) u_round_real (
    .value   (product_real),
    .rounded (rounded_real)
  );

  cpr_round_even #(
    .WIDTH (17),
    .SHIFT (7)
  ) u_round_imag (
    .value   (product_imag),
    .rounded (rounded_imag)
  );

  always_ff @(posedge clk) begin
    derotated <= {rounded_imag, rounded_real};
  end

endmodule
