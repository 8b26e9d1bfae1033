// Output registers

module cpr_output (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         pipeline_enable,
  input  logic         core_reset,
  input  logic         en,
  input  logic         out_tag,
  input  logic [511:0] tile_out,
  output logic [511:0] sym_out_data,
  output logic         sym_out_valid
);

  logic         collect_clk;
  logic         output_clk;
  logic [511:0] collected;

  // Gate each rank
  cpr_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (collect_clk)
  );

  cpr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (output_clk)
  );

  // Collect the tile outputs (rank 43)
  always_ff @(posedge collect_clk) begin
    collected <= tile_out;
  end

  // Drive the output port from the east end (rank 44)
  always_ff @(posedge output_clk) begin
    sym_out_data <= collected;
  end

  // Raise the valid for the cycle after an enabled edge that moved a tagged word out
  always_ff @(posedge clk) begin
    sym_out_valid <= en && out_tag && !core_reset;
  end

endmodule
