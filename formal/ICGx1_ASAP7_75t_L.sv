// Clock gate cell for proofs

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  // Gate the clock
  // A bitwise AND is needed here, because formalff -declockgate only
  // recognizes the gate in that form.
  assign GCLK = CLK & enable_latched;

endmodule
