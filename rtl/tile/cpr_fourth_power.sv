// Fourth power of one lane

module cpr_fourth_power (
  input  logic               clk,
  input  logic               reset_n,
  input  logic        [15:0] symbol,
  input  logic        [15:0] ring_inner,
  input  logic        [15:0] ring_outer,
  output logic signed [16:0] power_real,
  output logic signed [16:0] power_imag,
  output logic               ring
);

  logic signed [7:0]  in_phase;
  logic signed [7:0]  quadrature;
  logic        [14:0] in_phase_square;
  logic        [14:0] quadrature_square;
  logic        [15:0] radius2;
  logic signed [15:0] square_difference;
  logic signed [15:0] cross_product;
  logic               ring_symbol;
  logic signed [7:0]  rounded_real;
  logic signed [7:0]  rounded_imag;
  logic signed [7:0]  z2_real;
  logic signed [7:0]  z2_imag;
  logic               z2_ring;
  logic        [14:0] z2_real_square;
  logic        [14:0] z2_imag_square;

  // Split the lane
  assign in_phase = symbol[7:0];
  assign quadrature = symbol[15:8];

  // Square the symbol
  cpr_square u_square_in_phase (
    .value  (in_phase),
    .square (in_phase_square)
  );

  cpr_square u_square_quadrature (
    .value  (quadrature),
    .square (quadrature_square)
  );

  always_ff @(posedge clk) begin
    radius2 <= in_phase_square + quadrature_square;
    square_difference <= in_phase_square - quadrature_square;
    cross_product <= in_phase * quadrature;
  end

  // Classify against the two radii
  assign ring_symbol = radius2 <= ring_inner || radius2 >= ring_outer;

  // Round z squared to 8 bits
  cpr_round_even #(
    .WIDTH (16),
    .SHIFT (8)
  ) u_round_real (
    .value   (square_difference),
    .rounded (rounded_real)
  );

  cpr_round_even #(
    .WIDTH (16),
    .SHIFT (7)
  ) u_round_imag (
    .value   (cross_product),
    .rounded (rounded_imag)
  );

  // Drop symbols of the middle ring
  always_ff @(posedge clk) begin
    z2_real <= ring_symbol ? rounded_real : '0;
    z2_imag <= ring_symbol ? rounded_imag : '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      z2_ring <= 1'b0;
    else
      z2_ring <= ring_symbol;
  end

  // Square z squared
  cpr_square u_square_real (
    .value  (z2_real),
    .square (z2_real_square)
  );

  cpr_square u_square_imag (
    .value  (z2_imag),
    .square (z2_imag_square)
  );

  always_ff @(posedge clk) begin
    power_real <= z2_real_square - z2_imag_square;
    power_imag <= (z2_real * z2_imag) <<< 1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      ring <= 1'b0;
    else
      ring <= z2_ring;
  end

endmodule
