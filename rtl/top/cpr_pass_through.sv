// Soft-bit pass-through

module cpr_pass_through (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         core_reset,
  input  logic         soft_in_valid,
  input  logic [575:0] soft_in_data,
  output logic         soft_out_valid,
  output logic [575:0] soft_out_data
);

  logic         north_accept;
  logic         north_valid;
  logic [575:0] north_data;
  logic         south_accept;
  logic         south_clk;

  // Accept no word while the core is in reset
  assign north_accept = soft_in_valid && !core_reset;
  assign south_accept = north_valid && !core_reset;

  // Gate the south stage with the registered valid
  // The north stage loads on every edge, because a clock gate enabled
  // straight from soft_in_valid would need the port's data 130 um away
  // before the early clock of the gate. The south stage still loads only
  // valid words, so soft_out_data holds the last word.
  cpr_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (south_accept),
    .test_enable (scan_mode),
    .gated_clk   (south_clk)
  );

  // Load the stage in the north strip
  always_ff @(posedge clk) begin
    north_data <= soft_in_data;
  end

  // Load the stage in the south strip
  always_ff @(posedge south_clk) begin
    soft_out_data <= north_data;
  end

  // Register both valids on every edge
  always_ff @(posedge clk) begin
    north_valid    <= north_accept;
    soft_out_valid <= south_accept;
  end

endmodule
