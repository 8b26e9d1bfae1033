// Core reset and pipeline enable

module cpr_core_control (
  input  logic clk,
  input  logic rst_n,
  input  logic accept,
  output logic core_reset,
  output logic en,
  output logic pipeline_enable
);

  logic reset_n_sync;

  // Synchronize the core reset
  cpr_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (reset_n_sync)
  );

  // Register the reset and the accepted valid at the spine centre
  // A word accepted in the cycle that the synchronizer enters reset is dropped
  // here, so that en and core_reset are never high together.
  always_ff @(posedge clk) begin
    core_reset <= !reset_n_sync;
    en         <= accept && reset_n_sync;
  end

  // Open the clock gates for the reset as well as for a word
  assign pipeline_enable = en || core_reset;

endmodule
