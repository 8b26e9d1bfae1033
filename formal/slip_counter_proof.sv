// Slip counter proof

module slip_counter_proof (
  input logic        clk,
  input logic        core_reset,
  input logic        settings_request,
  input logic [15:0] transfer_ring_inner,
  input logic [15:0] transfer_ring_outer,
  input logic [2:0]  transfer_step,
  input logic        snapshot_request,
  input logic [2:0]  later_slips,
  input logic        first_slip
);

  localparam logic [32:0] COUNT_MAX = 33'h0_FFFF_FFFF;

  logic        settings_ack;
  logic        core_ready;
  logic [15:0] cfg_ring_inner;
  logic [15:0] cfg_ring_outer;
  logic [2:0]  cfg_step;
  logic        snapshot_ack;
  logic [31:0] snapshot_count;
  logic [31:0] count;
  logic        take;
  logic [3:0]  offered;
  logic [32:0] sum;
  logic [31:0] expected;
  logic        past_valid = 1'b0;
  logic        past_reset;
  logic        past_take;
  logic        past_ack;
  logic [31:0] past_count;
  logic [31:0] past_expected;
  logic [3:0]  past_offered;
  logic [31:0] past_snapshot;

  cpr_register_core u_core (
    .clk                 (clk),
    .scan_mode           (1'b0),
    .core_reset          (core_reset),
    .settings_request    (settings_request),
    .transfer_ring_inner (transfer_ring_inner),
    .transfer_ring_outer (transfer_ring_outer),
    .transfer_step       (transfer_step),
    .snapshot_request    (snapshot_request),
    .later_slips         (later_slips),
    .first_slip          (first_slip),
    .settings_ack        (settings_ack),
    .core_ready          (core_ready),
    .cfg_ring_inner      (cfg_ring_inner),
    .cfg_ring_outer      (cfg_ring_outer),
    .cfg_step            (cfg_step),
    .snapshot_ack        (snapshot_ack),
    .snapshot_count      (snapshot_count)
  );

  // Observe the count that a snapshot would return, and the snapshot itself
  assign count = u_core.slip_total;
  assign take  = u_core.snapshot_take;

  // Add the offered slips without a limit, then saturate
  assign offered  = {1'b0, later_slips} + {3'd0, first_slip};
  assign sum      = {1'b0, count} + {29'd0, offered};
  assign expected = (sum > COUNT_MAX) ? COUNT_MAX[31:0] : sum[31:0];

  // Keep the previous cycle
  always_ff @(posedge clk) begin
    past_valid    <= 1'b1;
    past_reset    <= core_reset;
    past_take     <= take;
    past_ack      <= snapshot_ack;
    past_count    <= count;
    past_expected <= expected;
    past_offered  <= offered;
    past_snapshot <= snapshot_count;
  end

  // Check each cycle against the one before
  always_comb begin
    if (past_valid && !past_reset && !past_take) begin
      no_wrap: assert (past_count != COUNT_MAX[31:0] || count == COUNT_MAX[31:0]);
      offered_growth: assert (count == past_expected);
    end

    if (past_valid && !past_reset && past_take) begin
      restart_with_offered: assert (count == {28'd0, past_offered});
    end

    if (past_valid && past_take) begin
      snapshot_returns_count: assert (snapshot_count == past_count);
    end

    if (past_valid && !past_take) begin
      snapshot_holds: assert (snapshot_count == past_snapshot);
    end

    if (past_valid && !past_reset) begin
      snapshot_acknowledged: assert ((snapshot_ack && !past_ack) == past_take);
    end

    if (past_valid && past_reset) begin
      reset_clears: assert (count == 32'd0);
    end
  end

endmodule
