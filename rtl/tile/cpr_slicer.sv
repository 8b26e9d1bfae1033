// Level decision of one component

module cpr_slicer (
  input  logic signed [15:0] value,
  output logic signed [2:0]  decision
);

  // Decide the level, with levels at 4096 and 12288
  always_comb begin
    if (value < -16'sd8192)
      decision = -3'sd3;
    else if (value < 16'sd0)
      decision = -3'sd1;
    else if (value < 16'sd8192)
      decision = 3'sd1;
    else
      decision = 3'sd3;
  end

endmodule
