// Four-state check of cpr_top

`timescale 1ns/1ps

module cpr_top_xprop_tb;

  // Clocks and minimum reset lengths of the interface
  localparam real CLK_HIGH_NS = 0.470;
  localparam real CLK_LOW_NS = 0.471;
  localparam real CLK_PERIOD_NS = CLK_HIGH_NS + CLK_LOW_NS;
  localparam real CLK_PHASE_NS = 0.3;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.37;
  localparam int CORE_RESET_CYCLES = 37;
  localparam int APB_RESET_CYCLES = 4;

  // Inputs change this long after the edge of their clock
  localparam real SYMBOL_DRIVE_NS = 0.1;
  localparam real APB_DRIVE_NS = 1.0;

  // Stretches of the run, in clk cycles counted from the release of rst_n
  localparam int STOPPED_CYCLES = 200;
  localparam int RUNNING_CYCLES = 300;
  localparam int HELD_CYCLES = 60;
  localparam int GAP_ONE_IN = 9;
  localparam int READY_POLLS = 12;
  localparam int APB_WAIT_LIMIT = 16;
  localparam real WATCHDOG_NS = 5000.0;

  localparam logic [7:0] SLIP_COUNT = 8'h0C;
  localparam logic [7:0] STATUS = 8'h10;
  localparam int REPORTED_ERRORS = 10;

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [511:0] sym_in_data = 'x;
  logic         sym_in_valid = 1'b0;
  logic [511:0] sym_out_data;
  logic         sym_out_valid;
  logic [575:0] soft_in_data = 'x;
  logic         soft_in_valid = 1'b0;
  logic [575:0] soft_out_data;
  logic         soft_out_valid;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [7:0]   apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [18:0]  scan_out;

  cpr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .sym_in_data    (sym_in_data),
    .sym_in_valid   (sym_in_valid),
    .sym_out_data   (sym_out_data),
    .sym_out_valid  (sym_out_valid),
    .soft_in_data   (soft_in_data),
    .soft_in_valid  (soft_in_valid),
    .soft_out_data  (soft_out_data),
    .soft_out_valid (soft_out_valid),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (19'd0),
    .scan_out       (scan_out)
  );

  // Run both clocks, with no edge at the release of either reset
  initial begin
    #(CLK_PHASE_NS);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
      #(CLK_LOW_NS);
    end
  end

  initial begin
    #(APB_PHASE_NS);
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0) apb_pclk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // Count clk cycles from the release of rst_n
  int cycle = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycle <= cycle + 1;
    end
  end

  // Report progress and unknown samples
  int errors = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int words_out = 0;
  int soft_words_out = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("[%t] ERROR %s", $realtime, message);
    end
    if (errors == REPORTED_ERRORS) begin
      $display("[%t] further errors are counted, not shown", $realtime);
    end
  endfunction

  function automatic void check_known(string name, logic [575:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is unknown in clk cycle %0d after the release", name, cycle));
    end
  endfunction

  // Keep the time of the last unknown sample during the resets
  realtime valid_unknown_until = -1.0;
  realtime soft_unknown_until = -1.0;
  realtime scan_unknown_until = -1.0;
  realtime ready_unknown_until = -1.0;
  realtime error_unknown_until = -1.0;

  // Sample the clk outputs in the middle of each cycle
  always @(negedge clk) begin
    if (!core_checking) begin
      if ($isunknown(sym_out_valid)) valid_unknown_until = $realtime;
      if ($isunknown(soft_out_valid)) soft_unknown_until = $realtime;
      if ($isunknown(scan_out)) scan_unknown_until = $realtime;
    end else begin
      core_samples++;
      check_known("sym_out_valid", 576'(sym_out_valid));
      check_known("soft_out_valid", 576'(soft_out_valid));
      check_known("scan_out", 576'(scan_out));
      if (sym_out_valid === 1'b1) begin
        words_out++;
        check_known("sym_out_data with sym_out_valid", 576'(sym_out_data));
      end
      if (soft_out_valid === 1'b1) begin
        soft_words_out++;
        check_known("soft_out_data with soft_out_valid", soft_out_data);
      end
    end
  end

  // Sample the APB outputs in the middle of each apb_pclk cycle
  always @(negedge apb_pclk) begin
    if (!apb_checking) begin
      if ($isunknown(apb_pready)) ready_unknown_until = $realtime;
      if ($isunknown(apb_pslverr)) error_unknown_until = $realtime;
    end else begin
      apb_samples++;
      check_known("apb_pready", 576'(apb_pready));
      check_known("apb_pslverr", 576'(apb_pslverr));
    end
  end

  // Drive random soft-bit words from the start, through the reset
  int soft_seed = 7;

  always @(posedge clk) begin
    #(SYMBOL_DRIVE_NS);
    soft_in_valid = $random(soft_seed) % 3 == 0;
    if (soft_in_valid) begin
      for (int i = 0; i < 18; i++) begin
        soft_in_data[32 * i +: 32] = $random(soft_seed);
      end
    end else begin
      soft_in_data = 'x;
    end
  end

  // Run the symbol stream with one idle cycle in GAP_ONE_IN
  int symbol_seed = 3;

  task automatic run_stream(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #(SYMBOL_DRIVE_NS);
      if (n % GAP_ONE_IN == GAP_ONE_IN - 1) begin
        sym_in_valid = 1'b0;
        sym_in_data = 'x;
      end else begin
        sym_in_valid = 1'b1;
        for (int i = 0; i < 16; i++) begin
          sym_in_data[32 * i +: 32] = $random(symbol_seed);
        end
      end
    end
    @(posedge clk);
    #(SYMBOL_DRIVE_NS);
    sym_in_valid = 1'b0;
    sym_in_data = 'x;
  endtask

  // Read one register, with the address and data unknown outside the access
  task automatic apb_read(input logic [7:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waits = 0;
    @(negedge apb_pclk);
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      waits++;
      @(negedge apb_pclk);
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("read of 0x%02h does not complete in %0d wait states", address, APB_WAIT_LIMIT));
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
  endtask

  task automatic read_register(input string name, input logic [7:0] address, output logic [31:0] data);
    logic error;
    apb_read(address, data, error);
    if ($isunknown(data) || $isunknown(error)) begin
      fail($sformatf("read of %s returns unknown data %h or pslverr %b", name, data, error));
    end
    note($sformatf("read of %s at clk cycle %0d returns 0x%08h, pslverr %b", name, cycle, data, error));
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("XPROP FAIL");
    $finish;
  end

  // Apply both resets at their minimum lengths, then stop, run and stop the stream
  initial begin
    logic [31:0] data;
    $timeformat(-9, 3, " ns", 0);
    note("starting from unknown state and SRAM contents");
    note($sformatf("rst_n low for %0d clk cycles, apb_presetn low for %0d apb_pclk cycles",
                   CORE_RESET_CYCLES, APB_RESET_CYCLES));

    fork
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD_NS);
        rst_n = 1'b1;
        @(negedge clk);
        core_checking = 1'b1;
        note("checking sym_out_valid, soft_out_valid and scan_out from the first clk cycle after rst_n rises");
      end
      begin
        #(APB_RESET_CYCLES * APB_PERIOD_NS);
        apb_presetn = 1'b1;
        @(negedge apb_pclk);
        apb_checking = 1'b1;
        note("checking apb_pready and apb_pslverr from the first apb_pclk cycle after apb_presetn rises");
      end
    join

    note($sformatf("last unknown during the resets (ns, -1 for never): sym_out_valid %.3f, soft_out_valid %.3f, scan_out %.3f",
                   valid_unknown_until, soft_unknown_until, scan_unknown_until));
    note($sformatf("last unknown during the resets (ns, -1 for never): apb_pready %.3f, apb_pslverr %.3f",
                   ready_unknown_until, error_unknown_until));

    note("symbol stream stopped");
    read_register("STATUS", STATUS, data);
    for (int poll = 0; poll < READY_POLLS && data[1] !== 1'b1; poll++) begin
      read_register("STATUS", STATUS, data);
    end
    if (data[1] !== 1'b1) begin
      fail("STATUS never shows the core ready");
    end
    read_register("SLIP_COUNT", SLIP_COUNT, data);
    wait (cycle >= STOPPED_CYCLES);

    note($sformatf("symbol stream running for %0d cycles, one idle in %0d", RUNNING_CYCLES, GAP_ONE_IN));
    fork
      run_stream(RUNNING_CYCLES);
      begin
        wait (cycle >= STOPPED_CYCLES + RUNNING_CYCLES / 2);
        read_register("STATUS", STATUS, data);
        read_register("SLIP_COUNT", SLIP_COUNT, data);
      end
    join

    note($sformatf("symbol stream stopped for %0d cycles", HELD_CYCLES));
    repeat (HELD_CYCLES) @(posedge clk);
    read_register("STATUS", STATUS, data);

    note($sformatf("%0d clk samples and %0d apb_pclk samples checked, %0d symbol words and %0d soft-bit words out",
                   core_samples, apb_samples, words_out, soft_words_out));
    if (words_out == 0 || soft_words_out == 0) begin
      fail("no word left the block, so the valid outputs were never exercised");
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("%0d unknown or failed samples", errors);
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
