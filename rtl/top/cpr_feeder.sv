// Symbol feeder

module cpr_feeder (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         core_ready,
  input  logic         sym_in_valid,
  input  logic [511:0] sym_in_data,
  output logic         accept,
  output logic [511:0] feeder_data
);

  logic feeder_clk;

  // Accept words only once the core is ready
  assign accept = sym_in_valid && core_ready;

  // Gate the input register
  cpr_clock_gate u_feeder_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_mode),
    .gated_clk   (feeder_clk)
  );

  // Load the input register
  always_ff @(posedge feeder_clk) begin
    feeder_data <= sym_in_data;
  end

endmodule
