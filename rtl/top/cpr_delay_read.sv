// Delay-line read register

module cpr_delay_read (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         pipeline_enable,
  input  logic         read_odd,
  input  logic [255:0] even_data,
  input  logic [255:0] odd_data,
  output logic [255:0] read_data
);

  logic gated_clk;

  // Gate the read register
  cpr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // Capture the bank that was read
  always_ff @(posedge gated_clk) begin
    read_data <= read_odd ? odd_data : even_data;
  end

endmodule
