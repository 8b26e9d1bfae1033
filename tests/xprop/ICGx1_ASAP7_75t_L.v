// Clock gate cell for the four-state check

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end
  end

  // Pass the clock only for an enable known to be high
  // An unknown enable gives no edge at all. A behavioural flop takes a 0-to-X
  // clock as a rising edge and would load a known value, which the real cell
  // does not promise, so a missing reset behind the gate would go unseen.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
