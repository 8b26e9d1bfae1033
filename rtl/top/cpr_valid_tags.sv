// Valid tags

module cpr_valid_tags (
  input  logic clk,
  input  logic scan_mode,
  input  logic pipeline_enable,
  input  logic core_reset,
  input  logic en,
  output logic part_tag,
  output logic seed_tag,
  output logic out_tag
);

  logic        gated_clk;
  logic [43:1] tag;

  // Gate the tag pipeline
  cpr_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // Shift the tags with the words, and clear them on a core reset
  // The tag of rank 0 is en itself, which is high exactly when the feeder holds
  // a word that has not moved on.
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      tag <= '0;
    end else begin
      tag <= {tag[42:1], en};
    end
  end

  // Tap the ranks that gate carried state
  assign part_tag = tag[5];
  assign seed_tag = tag[20];
  assign out_tag  = tag[43];

endmodule
