// Delay-line addresses

module cpr_delay_address (
  input  logic       clk,
  input  logic       scan_mode,
  input  logic       pipeline_enable,
  input  logic       core_reset,
  input  logic       en,
  output logic       even_write,
  output logic       odd_write,
  output logic       read_odd,
  output logic [5:0] dl1_even_address,
  output logic [5:0] dl1_odd_address,
  output logic [5:0] dl2_even_address,
  output logic [5:0] dl2_odd_address
);

  // Delays are odd, so the read of word n - D falls in the other bank
  localparam logic [6:0] DL1_DELAY = 7'd19;
  localparam logic [6:0] DL2_DELAY = 7'd35;

  logic       gated_clk;
  logic [6:0] word_count;
  logic [6:0] dl1_read_count;
  logic [6:0] dl2_read_count;

  // Gate the word counter
  cpr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // Count the words written since the core reset
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 7'd1;
    end
  end

  // Find the words read back
  assign dl1_read_count = word_count - DL1_DELAY;
  assign dl2_read_count = word_count - DL2_DELAY;

  // Write word n to bank n mod 2 at address (n div 2) mod 64
  assign even_write = en && !word_count[0];
  assign odd_write  = en && word_count[0];

  // Read the other bank at the same edge
  assign dl1_even_address = word_count[0] ? dl1_read_count[6:1] : word_count[6:1];
  assign dl1_odd_address  = word_count[0] ? word_count[6:1] : dl1_read_count[6:1];
  assign dl2_even_address = word_count[0] ? dl2_read_count[6:1] : word_count[6:1];
  assign dl2_odd_address  = word_count[0] ? word_count[6:1] : dl2_read_count[6:1];

  // Select the bank that the last access read
  assign read_odd = word_count[0];

endmodule
