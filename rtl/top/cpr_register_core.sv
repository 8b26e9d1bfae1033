// Register file, core side

module cpr_register_core (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        core_reset,
  input  logic        settings_request,
  input  logic [15:0] transfer_ring_inner,
  input  logic [15:0] transfer_ring_outer,
  input  logic [2:0]  transfer_step,
  input  logic        snapshot_request,
  input  logic [2:0]  later_slips,
  input  logic        first_slip,
  output logic        settings_ack,
  output logic        core_ready,
  output logic [15:0] cfg_ring_inner,
  output logic [15:0] cfg_ring_outer,
  output logic [2:0]  cfg_step,
  output logic        snapshot_ack,
  output logic [31:0] snapshot_count
);

  localparam logic [15:0] DEFAULT_RING_INNER = 16'd6144;
  localparam logic [15:0] DEFAULT_RING_OUTER = 16'd14336;
  localparam logic [2:0]  DEFAULT_STEP = 3'd6;

  logic        settings_request_seen;
  logic        snapshot_request_seen;
  logic        settings_load;
  logic        snapshot_take;
  logic        settings_clk;
  logic        snapshot_clk;
  logic [31:0] slip_count;
  logic [3:0]  slip_increment;
  logic [3:0]  slip_pending;
  logic [4:0]  slip_low_sum;
  logic [27:0] slip_high_next;
  logic [27:0] slip_high;
  logic [31:0] slip_total;

  // Synchronize the requests from the bus side
  cpr_sync u_settings_request_sync (
    .clk      (clk),
    .async_in (settings_request),
    .sync_out (settings_request_seen)
  );

  cpr_sync u_snapshot_request_sync (
    .clk      (clk),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_seen)
  );

  // Act once on each new request level
  assign settings_load = settings_request_seen && !settings_ack;
  // Take no snapshot in reset, because the reset clears the acknowledge while
  // the bus side may still be capturing the snapshot that it acknowledged
  assign snapshot_take = snapshot_request_seen && !snapshot_ack && !core_reset;

  // Follow the request levels, and mark the core ready at the first load after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settings_ack <= 1'b0;
      snapshot_ack <= 1'b0;
      core_ready   <= 1'b0;
    end else begin
      settings_ack <= settings_request_seen;
      snapshot_ack <= snapshot_request_seen;
      core_ready   <= core_ready || settings_load;
    end
  end

  // Gate the settings copies with the load or the reset
  cpr_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_load || core_reset),
    .test_enable (scan_mode),
    .gated_clk   (settings_clk)
  );

  // Load the settings held by the bus side, or the defaults on a core reset
  always_ff @(posedge settings_clk) begin
    if (core_reset) begin
      cfg_ring_inner <= DEFAULT_RING_INNER;
      cfg_ring_outer <= DEFAULT_RING_OUTER;
      cfg_step       <= DEFAULT_STEP;
    end else begin
      cfg_ring_inner <= transfer_ring_inner;
      cfg_ring_outer <= transfer_ring_outer;
      cfg_step       <= transfer_step;
    end
  end

  // Hold this cycle's slips apart from the count
  // The first tile's slip comes late from the unwrap loop, so it only reaches
  // a 4-bit register. The counter is the sum of both registers, saturated.
  assign slip_increment = {1'b0, later_slips} + {3'd0, first_slip};
  assign slip_low_sum   = {1'b0, slip_count[3:0]} + {1'b0, slip_pending};
  assign slip_high_next = slip_count[31:4] + 28'd1;
  assign slip_high      = slip_low_sum[4] ? slip_high_next : slip_count[31:4];
  assign slip_total     = (slip_low_sum[4] && (&slip_count[31:4])) ? '1 : {slip_high, slip_low_sum[3:0]};

  // Count the slips, restarting from this cycle's slips when a snapshot is taken
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slip_count   <= '0;
      slip_pending <= '0;
    end else if (snapshot_take) begin
      slip_count   <= '0;
      slip_pending <= slip_increment;
    end else begin
      slip_count   <= slip_total;
      slip_pending <= slip_increment;
    end
  end

  // Gate the snapshot with the take
  cpr_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_mode),
    .gated_clk   (snapshot_clk)
  );

  // Hold the snapshot for the bus side
  // It has no reset, so that it stays stable through a core reset while the bus
  // side may still be reading it.
  always_ff @(posedge snapshot_clk) begin
    snapshot_count <= slip_total;
  end

endmodule
