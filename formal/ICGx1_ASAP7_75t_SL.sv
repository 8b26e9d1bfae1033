// Clock gate cell, SLVT flavour, for the gate-level bench
// The flavour differs from ICGx1_ASAP7_75t_L only in its threshold voltage;
// the routed top's hold pass puts a clock gate whose enable misses setup
// into it.

module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_L u_gate (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE),
    .GCLK(GCLK)
  );

endmodule
