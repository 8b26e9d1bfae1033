// Pair partial of the fourth power

module cpr_pair_partial (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] symbols,
  input  logic [15:0] ring_inner,
  input  logic [15:0] ring_outer,
  output logic [37:0] partial
);

  logic signed [16:0] power_real [2];
  logic signed [16:0] power_imag [2];
  logic        [1:0]  ring;
  logic signed [17:0] partial_real;
  logic signed [17:0] partial_imag;
  logic        [1:0]  ring_count;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    cpr_fourth_power u_power (
      .clk        (clk),
      .reset_n    (reset_n),
      .symbol     (symbols[16*lane +: 16]),
      .ring_inner (ring_inner),
      .ring_outer (ring_outer),
      .power_real (power_real[lane]),
      .power_imag (power_imag[lane]),
      .ring       (ring[lane])
    );
  end

  // Add the two lanes
  always_ff @(posedge clk) begin
    partial_real <= power_real[0] + power_real[1];
    partial_imag <= power_imag[0] + power_imag[1];
  end

  // Count the ring symbols
  always_ff @(posedge clk) begin
    if (!reset_n)
      ring_count <= '0;
    else
      ring_count <= ring[0] + ring[1];
  end

  assign partial = {ring_count, partial_real, partial_imag};

endmodule
