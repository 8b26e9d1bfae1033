// Two flops for tests/cases/uncertainty_override.tcl
module uncertainty_override (input clk, input d, output q);
  wire n;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(n));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n), .QN(q));
endmodule
