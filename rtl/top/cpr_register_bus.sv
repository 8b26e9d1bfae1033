// Register file, bus side

module cpr_register_bus #(
  parameter int NUM_TEST_PHASES = 4
) (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_reset,
  input  logic        core_ready,
  input  logic        settings_ack,
  input  logic        snapshot_ack,
  input  logic [31:0] snapshot_count,
  output logic        settings_request,
  output logic [15:0] transfer_ring_inner,
  output logic [15:0] transfer_ring_outer,
  output logic [2:0]  transfer_step,
  output logic        snapshot_request
);

  localparam logic [7:0] ADDRESS_RING_INNER = 8'h00;
  localparam logic [7:0] ADDRESS_RING_OUTER = 8'h04;
  localparam logic [7:0] ADDRESS_STEP = 8'h08;
  localparam logic [7:0] ADDRESS_SLIP_COUNT = 8'h0C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h14;

  localparam logic [15:0] DEFAULT_RING_INNER = 16'd6144;
  localparam logic [15:0] DEFAULT_RING_OUTER = 16'd14336;
  localparam logic [2:0]  DEFAULT_STEP = 3'd6;
  localparam logic [2:0]  STEP_MIN = 3'd5;

  logic        bus_reset_n;
  logic        bus_reset;
  logic        core_reset_seen;
  logic        core_ready_seen;
  logic        settings_ack_seen;
  logic        snapshot_ack_seen;
  logic        hit_ring_inner;
  logic        hit_ring_outer;
  logic        hit_step;
  logic        hit_slip_count;
  logic        hit_status;
  logic        hit_config;
  logic        hit_writable;
  logic        hit_any;
  logic        access;
  logic        write_access;
  logic        read_access;
  logic        step_legal;
  logic        write_error;
  logic        read_error;
  logic        write_ring_inner;
  logic        write_ring_outer;
  logic        write_step;
  logic        settings_written;
  logic        ring_inner_clk;
  logic        ring_outer_clk;
  logic        step_clk;
  logic [15:0] ring_inner;
  logic [15:0] ring_outer;
  logic [2:0]  step;
  logic        settings_pending;
  logic        settings_start;
  logic        transfer_clk;
  logic        slip_read;
  logic        slip_refused;
  logic        snapshot_capture;
  logic        snapshot_done;
  logic        slip_data_clk;
  logic [31:0] slip_data;

  // Synchronize the bus reset
  cpr_sync u_reset_sync (
    .clk      (apb_pclk),
    .async_in (apb_presetn),
    .sync_out (bus_reset_n)
  );

  assign bus_reset = !bus_reset_n;

  // Synchronize the core state and acknowledges
  cpr_sync u_core_reset_sync (
    .clk      (apb_pclk),
    .async_in (core_reset),
    .sync_out (core_reset_seen)
  );

  cpr_sync u_core_ready_sync (
    .clk      (apb_pclk),
    .async_in (core_ready),
    .sync_out (core_ready_seen)
  );

  cpr_sync u_settings_ack_sync (
    .clk      (apb_pclk),
    .async_in (settings_ack),
    .sync_out (settings_ack_seen)
  );

  cpr_sync u_snapshot_ack_sync (
    .clk      (apb_pclk),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_seen)
  );

  // Decode the address
  assign hit_ring_inner = apb_paddr == ADDRESS_RING_INNER;
  assign hit_ring_outer = apb_paddr == ADDRESS_RING_OUTER;
  assign hit_step       = apb_paddr == ADDRESS_STEP;
  assign hit_slip_count = apb_paddr == ADDRESS_SLIP_COUNT;
  assign hit_status     = apb_paddr == ADDRESS_STATUS;
  assign hit_config     = apb_paddr == ADDRESS_CONFIG;
  assign hit_writable   = hit_ring_inner || hit_ring_outer || hit_step;
  assign hit_any        = hit_writable || hit_slip_count || hit_status || hit_config;

  // Qualify the access phase
  assign access       = apb_psel && apb_penable && !bus_reset;
  assign write_access = access && apb_pwrite;
  assign read_access  = access && !apb_pwrite;

  // Refuse unmapped addresses, read-only writes and illegal steps
  assign step_legal  = apb_pwdata[2:0] >= STEP_MIN;
  assign write_error = write_access && (!hit_writable || (hit_step && !step_legal));
  assign read_error  = read_access && !hit_any;

  // Write the settings, which never wait
  assign write_ring_inner = write_access && hit_ring_inner;
  assign write_ring_outer = write_access && hit_ring_outer;
  assign write_step       = write_access && hit_step && step_legal;
  assign settings_written = write_ring_inner || write_ring_outer || write_step;

  cpr_clock_gate u_ring_inner_gate (
    .clk         (apb_pclk),
    .enable      (write_ring_inner || bus_reset),
    .test_enable (scan_mode),
    .gated_clk   (ring_inner_clk)
  );

  cpr_clock_gate u_ring_outer_gate (
    .clk         (apb_pclk),
    .enable      (write_ring_outer || bus_reset),
    .test_enable (scan_mode),
    .gated_clk   (ring_outer_clk)
  );

  cpr_clock_gate u_step_gate (
    .clk         (apb_pclk),
    .enable      (write_step || bus_reset),
    .test_enable (scan_mode),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge ring_inner_clk) begin
    if (bus_reset) begin
      ring_inner <= DEFAULT_RING_INNER;
    end else begin
      ring_inner <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge ring_outer_clk) begin
    if (bus_reset) begin
      ring_outer <= DEFAULT_RING_OUTER;
    end else begin
      ring_outer <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge step_clk) begin
    if (bus_reset) begin
      step <= DEFAULT_STEP;
    end else begin
      step <= apb_pwdata[2:0];
    end
  end

  // Start a transfer when settings are pending and both sides are idle
  // A core reset withdraws the request, so that the core leaves reset with the
  // handshake idle and takes a fresh transfer afterwards.
  assign settings_start = settings_pending && !settings_request && !settings_ack_seen && !core_reset_seen;

  // Mark the settings not loaded on a write, a bus reset or a core reset
  always_ff @(posedge apb_pclk) begin
    if (bus_reset) begin
      settings_pending <= 1'b1;
      settings_request <= 1'b0;
    end else begin
      settings_pending <= settings_written || core_reset_seen || (settings_pending && !settings_start);
      settings_request <= !core_reset_seen && (settings_start || (settings_request && !settings_ack_seen));
    end
  end

  // Load the transfer register only while the handshake is idle
  cpr_clock_gate u_transfer_gate (
    .clk         (apb_pclk),
    .enable      (settings_start),
    .test_enable (scan_mode),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_ring_inner <= ring_inner;
    transfer_ring_outer <= ring_outer;
    transfer_step       <= step;
  end

  // Read the slip count by a snapshot handshake, or refuse it while the core is in reset
  assign slip_read        = read_access && hit_slip_count;
  assign slip_refused     = slip_read && core_reset_seen && !snapshot_done;
  assign snapshot_capture = snapshot_request && snapshot_ack_seen && !core_reset_seen;

  always_ff @(posedge apb_pclk) begin
    if (bus_reset) begin
      snapshot_request <= 1'b0;
      snapshot_done    <= 1'b0;
    end else begin
      snapshot_request <= slip_read && !snapshot_done && !snapshot_ack_seen && !core_reset_seen;
      snapshot_done    <= snapshot_capture || (snapshot_done && !slip_read);
    end
  end

  cpr_clock_gate u_slip_data_gate (
    .clk         (apb_pclk),
    .enable      (snapshot_capture),
    .test_enable (scan_mode),
    .gated_clk   (slip_data_clk)
  );

  always_ff @(posedge slip_data_clk) begin
    slip_data <= snapshot_count;
  end

  // Complete every access at once but a slip read, which waits for its snapshot
  assign apb_pready  = !bus_reset && (!slip_read || snapshot_done || core_reset_seen);
  assign apb_pslverr = write_error || read_error || slip_refused;

  // Return the register read
  always_comb begin
    apb_prdata = '0;
    if (hit_ring_inner) begin
      apb_prdata[15:0] = ring_inner;
    end
    if (hit_ring_outer) begin
      apb_prdata[15:0] = ring_outer;
    end
    if (hit_step) begin
      apb_prdata[2:0] = step;
    end
    if (hit_slip_count) begin
      apb_prdata = slip_data;
    end
    if (hit_status) begin
      apb_prdata[0] = !settings_pending && !settings_request;
      apb_prdata[1] = core_ready_seen;
    end
    if (hit_config) begin
      apb_prdata[2:0] = 3'(NUM_TEST_PHASES);
    end
  end

endmodule
