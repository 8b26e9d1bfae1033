// FRANCOLIN-CPR top-level testbench

`timescale 1ns/1ps

module cpr_top_tb;

  // Ranks and latency
  localparam int LATENCY = 45;
  localparam int INSIDE_WORDS = 43;

  // Resets, in edges of their own clock
  // The core reset register rises at the third edge that samples rst_n low and
  // falls at the third edge that samples it high.
  localparam int CORE_RESET_MIN_CYCLES = 37;
  localparam int APB_RESET_MIN_APB = 4;
  localparam int CORE_RESET_EDGE = 3;
  localparam int CORE_READY_FIRST = 26;
  localparam int CORE_READY_LAST = 40;
  localparam int STATUS_LAG_APB = 2;
  localparam int SOFT_DROPPED_AFTER_RELEASE = 3;
  localparam int APB_HOLD_FROM_EDGE = 2;
  localparam int APB_HOLD_UNTIL_EDGE = 2;

  // Pass-through and APB
  localparam int SOFT_LATENCY = 2;
  localparam int SLIP_READ_WAITS_MIN = 4;
  localparam int SLIP_READ_WAITS_MAX = 5;

  // Settings load edge after the edge that completes a write, or after the APB reset's release
  localparam int LOAD_AFTER_WRITE_FIRST = 12;
  localparam int LOAD_AFTER_WRITE_LAST = 13;
  localparam real LOAD_AFTER_RELEASE_MIN_NS = 20.0;
  localparam real LOAD_AFTER_RELEASE_MAX_NS = 30.0;
  localparam int LOAD_AFTER_RELEASE_MIN_CYCLES = 2;
  localparam int LOAD_AFTER_RELEASE_MAX_CYCLES = 3;

  // Words that take the new settings, from the first word accepted at or after the load edge
  localparam int THRESHOLD_WORD = -1;
  localparam int STEP_WORD = -24;

  // Wait limits of the testbench
  localparam int SETTINGS_LOAD_MAX_APB = 16;
  localparam int APB_WAIT_MAX_APB = 16;
  localparam int HISTORY = 8192;

  // Register map
  localparam logic [7:0] RING_INNER = 8'h00;
  localparam logic [7:0] RING_OUTER = 8'h04;
  localparam logic [7:0] STEP = 8'h08;
  localparam logic [7:0] SLIP_COUNT = 8'h0C;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] CONFIG = 8'h14;
  localparam logic [31:0] DEFAULT_RING_INNER = 32'd6144;
  localparam logic [31:0] DEFAULT_RING_OUTER = 32'd14336;
  localparam logic [31:0] DEFAULT_STEP = 32'd6;
  localparam logic [31:0] STATUS_READY = 32'd3;
  localparam logic [31:0] NUM_TEST_PHASES = 32'd3;

  // Clocks
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.37;
  localparam int GAP_ONE_IN = 140;

  // Vector file layout
  localparam int VECTOR_DEPTH = 8192;
  localparam logic [31:0] VECTOR_MAGIC = 32'h43505256;
  localparam int KIND_RING = 0;

  real period_ns = 0.941;
  string test_name = "workload";

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic [511:0] sym_in_data = '0;
  logic sym_in_valid = 1'b0;
  logic [511:0] sym_out_data;
  logic sym_out_valid;
  logic [575:0] soft_in_data = '0;
  logic soft_in_valid = 1'b0;
  logic [575:0] soft_out_data;
  logic soft_out_valid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [18:0] scan_out;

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
    .scan_in        (19'b0),
    .scan_out       (scan_out)
  );

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // Cycle count and input history
  longint cycle = 0;
  longint idle_before [HISTORY];
  longint valid_before [HISTORY];
  realtime edge_time [HISTORY];
  int low_samples = 0;
  int high_samples = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    idle_before[(cycle + 1) % HISTORY] <= idle_before[cycle % HISTORY] + (sym_in_valid ? 0 : 1);
    valid_before[(cycle + 1) % HISTORY] <= valid_before[cycle % HISTORY] + (sym_in_valid ? 1 : 0);
    edge_time[(cycle + 1) % HISTORY] <= $realtime;
    low_samples <= rst_n === 1'b0 ? low_samples + 1 : 0;
    high_samples <= rst_n === 1'b1 ? high_samples + 1 : 0;
  end

  // Error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%t] ERROR %s", $realtime, message);
    if (errors >= 25) begin
      $display("[%t] too many errors, stopping", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  // Vectors
  logic [511:0] vectors [VECTOR_DEPTH];

  function automatic int slot(int segment, int index);
    logic [511:0] entry;
    entry = vectors[1 + 2 * segment + index / 16];
    return int'(entry[32 * (index % 16) +: 32]);
  endfunction

  function automatic int input_base(int segment);
    return slot(segment, 0);
  endfunction

  function automatic int word_count(int segment);
    return slot(segment, 1);
  endfunction

  function automatic int expect_base(int segment);
    return slot(segment, 2);
  endfunction

  function automatic int expect_count(int segment);
    return slot(segment, 3);
  endfunction

  function automatic int slip_total(int segment);
    return slot(segment, 4);
  endfunction

  function automatic int boundary_slot(int segment, int boundary, int index);
    return slot(segment, 16 + 8 * boundary + index);
  endfunction

  function automatic logic [511:0] stream_word(int segment, int region, int index);
    int base;
    base = region == 0 ? expect_base(segment) : boundary_slot(segment, region - 1, 5);
    return vectors[base + index];
  endfunction

  // Lane formatting
  function automatic string lane_text(logic [511:0] word, int lane);
    return $sformatf("(%0d, %0d)", $signed(word[16 * lane +: 8]), $signed(word[16 * lane + 8 +: 8]));
  endfunction

  function automatic string difference_text(logic [511:0] seen, logic [511:0] expected);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int lane = 0; lane < 32 && shown < 4; lane++) begin
      if (seen[16 * lane +: 16] !== expected[16 * lane +: 16]) begin
        text = {text, $sformatf(" lane %0d expected %s seen %s;", lane, lane_text(expected, lane),
                                lane_text(seen, lane))};
        shown++;
      end
    end
    return text;
  endfunction

  // Stream records
  typedef struct {
    int segment;
    int index;
    longint t_in;
  } record_t;

  record_t pending [$];
  int offered = 0;
  bit core_accepting = 1'b0;
  bit stream_active = 1'b0;
  bit stream_abort = 1'b0;
  bit monitor_armed = 1'b0;
  bit hold_armed = 1'b0;
  logic [511:0] last_output;
  int checked_words = 0;
  int max_latency = 0;
  longint first_output_cycle = -1;
  longint valid_at_first_output = 0;
  longint last_output_cycle = -1;
  int output_words = 0;
  int unchecked_words = 0;
  int idle_offered = 0;
  logic [31:0] gap_state = 32'h1234_5678;

  // Settings boundaries of the running segment
  longint candidate_mask [2];
  longint load_first [2];
  longint load_last [2];
  realtime release_time [2];
  bit event_seen [2];
  bit resolved [2];
  longint accept_edge [int];

  function automatic void clear_boundaries();
    for (int j = 0; j < 2; j++) begin
      candidate_mask[j] = -1;
      event_seen[j] = 1'b0;
      resolved[j] = 1'b0;
    end
    accept_edge.delete();
  endfunction

  // Mark the write that has just completed, with the handshake idle
  function automatic void mark_write(int boundary);
    load_first[boundary] = apb_end_cycle + 1 + LOAD_AFTER_WRITE_FIRST;
    load_last[boundary] = apb_end_cycle + 1 + LOAD_AFTER_WRITE_LAST;
    release_time[boundary] = -1;
    event_seen[boundary] = 1'b1;
    note($sformatf("settings write for boundary %0d, load edge expected at clk edge %0d or %0d", boundary,
                   load_first[boundary], load_last[boundary]));
  endfunction

  // Mark the release of an APB reset, which reloads the defaults
  function automatic void mark_release(int boundary);
    load_first[boundary] = cycle;
    release_time[boundary] = apb_release_time;
    event_seen[boundary] = 1'b1;
    note($sformatf("APB reset released for boundary %0d", boundary));
  endfunction

  // First word of the segment accepted at or after a clk edge
  function automatic int word_at_edge(longint edge_number);
    int index;
    index = -1;
    foreach (accept_edge[i]) begin
      if (accept_edge[i] >= edge_number) begin
        index = i;
        break;
      end
    end
    return index;
  endfunction

  // Turn the APB reset's release into the edges between which the load edge can fall
  function automatic void release_edges(int boundary);
    realtime earliest;
    realtime latest;
    longint from;
    earliest = release_time[boundary] + LOAD_AFTER_RELEASE_MIN_NS + LOAD_AFTER_RELEASE_MIN_CYCLES * period_ns;
    latest = release_time[boundary] + LOAD_AFTER_RELEASE_MAX_NS + LOAD_AFTER_RELEASE_MAX_CYCLES * period_ns;
    from = load_first[boundary];
    load_first[boundary] = -1;
    for (longint edge_number = from; edge_number <= cycle && edge_number < from + HISTORY; edge_number++) begin
      if (edge_time[edge_number % HISTORY] >= earliest && load_first[boundary] < 0)
        load_first[boundary] = edge_number;
      if (edge_time[edge_number % HISTORY] <= latest) load_last[boundary] = edge_number;
    end
  endfunction

  function automatic void resolve_boundary(int segment, int boundary);
    int first;
    int count;
    int low;
    int high;
    int offset;
    int window_first;
    int window_last;
    first = boundary_slot(segment, boundary, 2);
    count = boundary_slot(segment, boundary, 3);
    low = -1;
    high = -1;
    for (int i = 0; i < count; i++) begin
      if (candidate_mask[boundary][i]) begin
        if (low < 0) low = first + i;
        high = first + i;
      end
    end
    resolved[boundary] = 1'b1;
    if (low < 0) return;
    if (!event_seen[boundary]) begin
      fail($sformatf("settings boundary %0d changed before its event", boundary));
      return;
    end

    // Apply the specification's window to the words accepted around the load edge
    if (release_time[boundary] >= 0) release_edges(boundary);
    offset = boundary_slot(segment, boundary, 0) == KIND_RING ? THRESHOLD_WORD : STEP_WORD;
    window_first = word_at_edge(load_first[boundary]) + offset;
    window_last = word_at_edge(load_last[boundary]) + offset;
    note($sformatf("settings boundary %0d found at word %0d to %0d, window %0d to %0d (load edge %0d to %0d)",
                   boundary, low, high, window_first, window_last, load_first[boundary], load_last[boundary]));
    if (window_first - offset < 0 || window_last - offset < 0)
      fail($sformatf("settings boundary %0d: no word accepted after its load edge", boundary));
    else if (window_first < first || window_last >= first + count)
      fail($sformatf("the vectors cover boundary words %0d to %0d only, not the window", first,
                     first + count - 1));
    else if (high < window_first || low > window_last)
      fail($sformatf("settings boundary %0d at words %0d to %0d is outside the window %0d to %0d", boundary,
                     low, high, window_first, window_last));
  endfunction

  function automatic logic [511:0] expected_plain(int segment, int index);
    int boundaries;
    int region;
    boundaries = slot(segment, 9);
    region = 0;
    for (int j = 0; j < boundaries; j++)
      if (boundary_slot(segment, j, 2) + boundary_slot(segment, j, 3) < index) region = j + 1;
    return stream_word(segment, region, index);
  endfunction

  // Check one output word against its segment
  function automatic void check_boundary_word(int segment, int index, logic [511:0] seen);
    int boundaries;
    int first;
    int count;
    int candidate;
    logic [511:0] expected;
    boundaries = slot(segment, 9);
    for (int j = 0; j < boundaries; j++) begin
      first = boundary_slot(segment, j, 2);
      count = boundary_slot(segment, j, 3);
      if (index < first - 1 || index > first + count) continue;
      if (candidate_mask[j] == 0) return;
      for (int i = 0; i < count; i++) begin
        if (!candidate_mask[j][i]) continue;
        candidate = first + i;
        if (index < candidate - 1) expected = stream_word(segment, j, index);
        else if (index > candidate + 1) expected = stream_word(segment, j + 1, index);
        else expected = vectors[boundary_slot(segment, j, 4) + 3 * i + index - candidate + 1];
        if (seen !== expected) candidate_mask[j][i] = 1'b0;
      end
      if (candidate_mask[j] == 0)
        fail($sformatf("segment %0d word %0d fits no settings boundary:%s", segment, index,
                       difference_text(seen, stream_word(segment, j + 1, index))));
      if (index == first + count) resolve_boundary(segment, j);
      return;
    end
    expected = expected_plain(segment, index);
    if (seen !== expected)
      fail($sformatf("segment %0d word %0d:%s", segment, index, difference_text(seen, expected)));
  endfunction

  function automatic int level_of(int value);
    if (value < -64) return -3;
    if (value < 0) return -1;
    if (value < 64) return 1;
    return 3;
  endfunction

  // Judge a word against the transmitted symbols, modulo a quarter turn
  function automatic void check_reference(int segment, int index, logic [511:0] seen);
    logic [511:0] sent;
    int best;
    int limit;
    int sent_i;
    int sent_q;
    int turned_i;
    int turned_q;
    int seen_i;
    int seen_q;
    int misses;
    int error;
    sent = vectors[slot(segment, 8) + index];
    limit = slot(segment, 10);
    best = -1;
    for (int quarter = 0; quarter < 4; quarter++) begin
      misses = 0;
      error = 0;
      for (int lane = 0; lane < 32; lane++) begin
        sent_i = $signed(sent[16 * lane +: 8]);
        sent_q = $signed(sent[16 * lane + 8 +: 8]);
        turned_i = quarter == 0 ? sent_i : quarter == 1 ? -sent_q : quarter == 2 ? -sent_i : sent_q;
        turned_q = quarter == 0 ? sent_q : quarter == 1 ? sent_i : quarter == 2 ? -sent_q : -sent_i;
        seen_i = $signed(seen[16 * lane +: 8]);
        seen_q = $signed(seen[16 * lane + 8 +: 8]);
        if (level_of(seen_i) != level_of(turned_i) || level_of(seen_q) != level_of(turned_q)) misses++;
        error += (seen_i - turned_i) * (seen_i - turned_i) + (seen_q - turned_q) * (seen_q - turned_q);
      end
      if (misses == 0 && error / 32 <= limit) best = quarter;
    end
    if (best < 0)
      fail($sformatf("segment %0d word %0d does not match the transmitted symbols in any quarter turn",
                     segment, index));
  endfunction

  function automatic void check_output(record_t record, logic [511:0] seen, longint t_out);
    longint idles;
    int latency;
    idles = idle_before[(t_out - 1) % HISTORY] - idle_before[(record.t_in + 1) % HISTORY];
    latency = int'(t_out - record.t_in - idles);
    if (latency != LATENCY)
      fail($sformatf("segment %0d word %0d latency %0d enabled cycles, expected %0d", record.segment,
                     record.index, latency, LATENCY));
    if (latency > max_latency) max_latency = latency;
    if (record.segment < 0) begin
      unchecked_words++;
      return;
    end
    if (record.index >= expect_count(record.segment)) begin
      fail($sformatf("segment %0d word %0d has no expected output", record.segment, record.index));
      return;
    end
    if (slot(record.segment, 9) != 0) check_boundary_word(record.segment, record.index, seen);
    else if (seen !== vectors[expect_base(record.segment) + record.index])
      fail($sformatf("segment %0d word %0d:%s", record.segment, record.index,
                     difference_text(seen, vectors[expect_base(record.segment) + record.index])));
    if (slot(record.segment, 8) != 0) check_reference(record.segment, record.index, seen);
    checked_words++;
  endfunction

  // First words after a core reset
  // Words are offered in every cycle from the release, and the core accepts
  // them from the cycle after its load edge on. The first output tells which
  // word was accepted first: every word offered more than a latency before it
  // was dropped. The rest are then judged against the model run that starts
  // at that word, so a wrong pick fails on the data.
  localparam int FIRST_SEGMENT = 0;

  bit first_search = 1'b0;
  longint first_release_cycle = 0;
  int first_word = -1;
  longint first_load_edge = -1;

  function automatic void find_first_word(longint t_out);
    int dropped;
    int earliest;
    int candidates;
    first_search = 1'b0;
    dropped = 0;
    while (pending.size() > 0 && pending[0].segment == FIRST_SEGMENT && pending[0].t_in + LATENCY < t_out) begin
      void'(pending.pop_front());
      dropped++;
    end
    first_word = dropped;
    first_load_edge = pending.size() > 0 ? pending[0].t_in : -1;
    earliest = slot(FIRST_SEGMENT, 11);
    candidates = slot(FIRST_SEGMENT, 12);
    if (dropped < earliest || dropped >= earliest + candidates) begin
      fail($sformatf("first word accepted after the reset is word %0d, outside the vectors' words %0d to %0d",
                     dropped, earliest, earliest + candidates - 1));
      forget_pending();
      return;
    end

    // Judge the accepted words against the model run from the first of them
    foreach (pending[i]) begin
      if (pending[i].segment == FIRST_SEGMENT) begin
        pending[i].segment = 1 + dropped - earliest;
        pending[i].index -= dropped;
      end
    end
  endfunction

  // Record a word of the first-word stream, on its candidate once the first word is known
  function automatic record_t first_record(int index);
    record_t record;
    int earliest;
    earliest = slot(FIRST_SEGMENT, 11);
    record = '{FIRST_SEGMENT, index, cycle};
    if (!first_search) begin
      if (first_word >= earliest && first_word < earliest + slot(FIRST_SEGMENT, 12)) begin
        record.segment = 1 + first_word - earliest;
        record.index = index - first_word;
      end else begin
        record.segment = -1;
      end
    end
    return record;
  endfunction

  // Output monitor
  // Words accepted before the core reset register rises still move the pipeline,
  // so each pushes one held word out, and no word leaves after that.
  bit entry_ready = 1'b0;
  int entry_pushes = 0;
  int entry_outputs = 0;
  int entry_held = 0;
  int entry_expected = 0;

  always @(posedge clk) begin
    record_t record;
    int samples;
    samples = rst_n === 1'b0 ? low_samples + 1 : 0;
    if (samples == 1) begin
      entry_pushes = 0;
      entry_outputs = 0;
    end
    if (samples >= 1 && samples < CORE_RESET_EDGE && entry_ready && sym_in_valid === 1'b1) entry_pushes++;
    if (samples == CORE_RESET_EDGE) entry_held = pending.size();
    if (samples >= CORE_RESET_EDGE && samples < CORE_RESET_EDGE + 2 && sym_out_valid === 1'b1) entry_outputs++;

    // Count the pushed words, then forget the rest from the second edge after the register rises
    if (samples == CORE_RESET_EDGE + 2 && monitor_armed) begin
      entry_expected = entry_held + entry_pushes > INSIDE_WORDS ? entry_held + entry_pushes - INSIDE_WORDS : 0;
      if (entry_outputs != entry_expected)
        fail($sformatf("%0d held words left as the core reset took effect, expected %0d", entry_outputs,
                       entry_expected));
    end
    if (samples >= CORE_RESET_EDGE + 2) begin
      pending.delete();
      hold_armed = 1'b0;
    end
    if (monitor_armed) begin
      if (sym_out_valid === 1'b1) begin
        if (first_search) find_first_word(cycle);
        if (pending.size() == 0) begin
          fail("sym_out_valid with no accepted word inside");
        end else begin
          record = pending.pop_front();
          check_output(record, sym_out_data, cycle);
        end
        if (first_output_cycle < 0) begin
          first_output_cycle = cycle;
          valid_at_first_output = valid_before[(cycle - 2) % HISTORY];
        end
        last_output_cycle = cycle;
        output_words++;
        last_output = sym_out_data;
        hold_armed = 1'b1;
      end else if (sym_out_valid !== 1'b0) begin
        fail("sym_out_valid is unknown");
      end else if (hold_armed && sym_out_data !== last_output) begin
        fail("sym_out_data changed while sym_out_valid is low");
      end
    end
  end

  // Pass-through traffic
  typedef enum int { SOFT_NONE, SOFT_PASS, SOFT_DROP } soft_class_t;

  typedef struct {
    soft_class_t kind;
    logic [575:0] data;
  } soft_record_t;

  soft_record_t soft_queue [$];
  bit soft_enable = 1'b0;
  int soft_valid_percent = 75;
  bit soft_armed = 1'b0;
  bit soft_started = 1'b0;
  int soft_passed = 0;
  int soft_dropped = 0;
  logic [575:0] soft_last_output;

  always @(posedge clk) begin
    logic [575:0] data;
    for (int i = 0; i < 18; i++) data[32 * i +: 32] = $urandom;
    soft_in_data <= data;
    soft_in_valid <= soft_enable && ($urandom % 100 < soft_valid_percent);
  end

  // Classify each soft-bit word at the edge that samples it
  // A word sampled from the edge at which the core reset register rises is lost,
  // so is every word sampled while it is high, which lasts for the first three
  // edges that sample the release.
  always @(posedge clk) begin
    soft_record_t record;
    soft_record_t expected;
    if (soft_armed) begin
      record.data = soft_in_data;
      if (soft_in_valid !== 1'b1) record.kind = SOFT_NONE;
      else if (rst_n !== 1'b1) record.kind = low_samples + 1 >= CORE_RESET_EDGE ? SOFT_DROP : SOFT_PASS;
      else record.kind = high_samples < SOFT_DROPPED_AFTER_RELEASE ? SOFT_DROP : SOFT_PASS;
      soft_queue.push_back(record);
      if (soft_started && soft_out_valid === 1'b0 && soft_out_data !== soft_last_output)
        fail("soft_out_data changed while soft_out_valid is low");
      soft_last_output = soft_out_data;
      soft_started = 1'b1;
      if (soft_queue.size() > SOFT_LATENCY) begin
        expected = soft_queue.pop_front();
        if (expected.kind == SOFT_PASS) begin
          if (soft_out_valid !== 1'b1) fail("soft word lost");
          else if (soft_out_data !== expected.data) fail("soft word changed on its way through");
          else soft_passed++;
        end else if (soft_out_valid !== 1'b0) begin
          fail($sformatf("soft_out_valid is %b for a soft word that must not pass", soft_out_valid));
        end else if (expected.kind == SOFT_DROP) begin
          soft_dropped++;
        end
      end
    end
  end

  // APB master
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  int apb_quiet_edges = 0;

  always @(posedge apb_pclk) begin
    apb_low_edges <= apb_presetn === 1'b1 ? 0 : apb_low_edges + 1;
    apb_high_edges <= apb_presetn === 1'b1 ? apb_high_edges + 1 : 0;
    apb_quiet_edges <= apb_presetn === 1'b1 && rst_n === 1'b1 ? apb_quiet_edges + 1 : 0;
  end

  // Whether apb_pready must be low at this edge because of an APB reset
  function automatic bit apb_held();
    if (apb_presetn !== 1'b1) return apb_low_edges >= APB_HOLD_FROM_EDGE;
    return apb_high_edges < APB_HOLD_UNTIL_EDGE;
  endfunction

  bit apb_lock = 1'b0;
  longint apb_setup_cycle = 0;
  longint apb_end_cycle = 0;
  realtime apb_end_time = 0;
  int apb_waits = 0;
  bit apb_was_held = 1'b0;

  // Edges that a reset must leave alone before an access, for its wait states to be checked
  localparam int QUIET_EDGES = 6;

  // Drive every input on the falling edge, so the block samples it race-free on the rising edge
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit immediate = 1'b0);
    int waits;
    while (apb_lock) @(negedge apb_pclk);
    apb_lock = 1'b1;
    if (!immediate) @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_setup_cycle = cycle;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    apb_was_held = 1'b0;
    forever begin
      @(posedge apb_pclk);
      if (apb_held()) begin
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b while the APB reset holds the bus side", apb_pready));
        apb_was_held = 1'b1;
        waits++;
        continue;
      end
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail("apb_pready is unknown");
      waits++;
      if (waits > APB_WAIT_MAX_APB) begin
        fail($sformatf("APB access to 0x%02h never ends", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_end_cycle = cycle;
    apb_end_time = $realtime;
    apb_waits = waits;

    // Check the wait states of an access that no reset came near
    if (apb_quiet_edges >= waits + 2 + QUIET_EDGES) begin
      if (!write && address == SLIP_COUNT) begin
        if (waits < SLIP_READ_WAITS_MIN || waits > SLIP_READ_WAITS_MAX)
          fail($sformatf("SLIP_COUNT read with %0d wait states, expected %0d to %0d", waits, SLIP_READ_WAITS_MIN,
                         SLIP_READ_WAITS_MAX));
      end else if (waits != 0) begin
        fail($sformatf("access of 0x%02h (write %b) with %0d wait states", address, write, waits));
      end
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%02h ends with pslverr", address));
    else if (data !== expected)
      fail($sformatf("read of 0x%02h gives 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error);
    if (error !== 1'b0) fail($sformatf("write of 0x%08h to 0x%02h ends with pslverr", data, address));
  endtask

  task automatic expect_error(input bit write, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_access(write, address, data, rdata, error);
    if (error !== 1'b1)
      fail($sformatf("access of 0x%02h (write %b) ends without pslverr", address, write));
  endtask

  task automatic expect_settings(input logic [31:0] inner, input logic [31:0] outer, input logic [31:0] step);
    expect_read(RING_INNER, inner);
    expect_read(RING_OUTER, outer);
    expect_read(STEP, step);
  endtask

  task automatic read_slips(output int count);
    logic [31:0] data;
    logic error;
    apb_read(SLIP_COUNT, data, error);
    if (error !== 1'b0) fail("SLIP_COUNT read ends with pslverr");
    count = int'(data);
  endtask

  task automatic expect_slips(input int expected, input string where);
    int count;
    read_slips(count);
    if (count != expected) fail($sformatf("SLIP_COUNT %0d %s, expected %0d", count, where, expected));
    else note($sformatf("SLIP_COUNT %0d %s", count, where));
  endtask

  // Wait for STATUS
  task automatic wait_status(input logic [31:0] mask, input int limit_apb, input string what);
    logic [31:0] data;
    logic error;
    longint deadline;
    deadline = cycle + longint'(limit_apb * APB_PERIOD_NS / period_ns);
    forever begin
      apb_read(STATUS, data, error);
      if (error !== 1'b0) fail("STATUS read ends with pslverr");
      if ((data & mask) == mask) break;
      if (cycle > deadline) begin
        fail($sformatf("STATUS 0x%08h: %s not reached in time", data, what));
        break;
      end
    end
  endtask

  // Wait for core ready, which must show in STATUS within its window after a core reset alone
  realtime core_fall_time = 0;
  realtime core_release_time = 0;
  realtime apb_release_time = 0;

  task automatic wait_core_ready();
    logic [31:0] data;
    logic error;
    realtime earliest;
    realtime latest;
    bit timed;
    earliest = core_release_time + CORE_READY_FIRST * period_ns + STATUS_LAG_APB * APB_PERIOD_NS;
    latest = core_release_time + CORE_READY_LAST * period_ns + (STATUS_LAG_APB + 1) * APB_PERIOD_NS;
    timed = apb_release_time < core_fall_time;
    forever begin
      apb_read(STATUS, data, error);
      if (error !== 1'b0) fail("STATUS read ends with pslverr");
      if (data[1] === 1'b1) begin
        if (timed && apb_end_time < earliest)
          fail($sformatf("core ready shows %0.1f ns after the release of rst_n, before its window",
                         apb_end_time - core_release_time));
        else if (timed)
          note($sformatf("core ready shows %0.1f ns after the release of rst_n", apb_end_time - core_release_time));
        break;
      end
      if (apb_end_time > latest + (timed ? 0.0 : 20.0 * APB_PERIOD_NS)) begin
        fail($sformatf("STATUS 0x%08h: core ready not set %0.1f ns after the release of rst_n", data,
                       apb_end_time - core_release_time));
        break;
      end
    end
    core_accepting = 1'b1;
  endtask

  task automatic wait_settings_loaded();
    wait_status(32'd1, SETTINGS_LOAD_MAX_APB, "settings loaded");
  endtask

  // Resets
  // Both lengths stay at the specification's minimum unless +core_reset_cycles
  // or +apb_reset_cycles shortens them, which every run must then notice.
  int core_reset_cycles = CORE_RESET_MIN_CYCLES;
  int apb_reset_cycles = APB_RESET_MIN_APB;

  function automatic int core_reset_min();
    return core_reset_cycles;
  endfunction

  function automatic int apb_reset_min();
    return apb_reset_cycles;
  endfunction

  task automatic stop_stream();
    stream_abort = 1'b1;
    wait (!stream_active);
    stream_abort = 1'b0;
  endtask

  // Pulse rst_n, offering junk words through the reset and until core ready can first be set
  task automatic reset_core(input int low_cycles, input bit offer_junk);
    stop_stream();
    @(negedge clk);
    rst_n = 1'b0;
    entry_ready = core_accepting;
    core_accepting = 1'b0;
    core_fall_time = $realtime;
    for (int i = 0; i < low_cycles + CORE_READY_FIRST; i++) begin
      if (i == low_cycles) begin
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      sym_in_valid = offer_junk || i >= low_cycles;
      sym_in_data = {16{$urandom}};
      @(negedge clk);
    end
    sym_in_valid = 1'b0;
  endtask

  task automatic reset_apb(input int low_apb);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (low_apb) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_release_time = $realtime;
  endtask

  // Pulse apb_presetn and read with the setup phase right after the first apb_pclk edge that follows it
  task automatic reset_apb_then_read(input int low_apb, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    reset_apb(low_apb);
    @(posedge apb_pclk);
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0 || data !== expected || apb_waits != 0)
      fail($sformatf("first read of 0x%02h after the APB reset gives 0x%08h (pslverr %b, %0d wait states), expected 0x%08h",
                     address, data, error, apb_waits, expected));
  endtask

  task automatic power_up();
    clear_boundaries();
    fork
      begin
        repeat (core_reset_min()) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        repeat (apb_reset_min()) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        apb_release_time = $realtime;
      end
      begin
        repeat (CORE_RESET_EDGE + 2) @(posedge clk);
        monitor_armed = 1'b1;
        soft_armed = 1'b1;
      end
    join
    note($sformatf("both resets released after their minimum length (%0d clk cycles, %0d apb_pclk cycles)",
                   core_reset_min(), apb_reset_min()));
    wait_core_ready();
    wait_settings_loaded();
  endtask

  // Offer the words of a segment, with an idle cycle about one in gap_one_in
  task automatic offer_stream(input int segment, input int first, input int last, input int gap_one_in);
    int index;
    if (!core_accepting) fail("stream offered before the core is ready");
    stream_active = 1'b1;
    index = first;
    offered = first;
    while (index < last && !stream_abort) begin
      @(negedge clk);
      if (stream_abort) begin
        sym_in_valid = 1'b0;
        break;
      end
      gap_state = gap_state ^ (gap_state << 13);
      gap_state = gap_state ^ (gap_state >> 17);
      gap_state = gap_state ^ (gap_state << 5);
      if (gap_one_in > 0 && gap_state % gap_one_in == 0) begin
        sym_in_valid = 1'b0;
        sym_in_data = {16{$urandom}};
        idle_offered++;
        continue;
      end
      sym_in_valid = 1'b1;
      sym_in_data = segment < 0 ? {16{$urandom}} : vectors[input_base(segment) + index];
      if (core_accepting) begin
        pending.push_back('{segment, index, cycle});
        if (segment >= 0) accept_edge[index] = cycle + 1;
      end
      index++;
      offered = index;
    end
    @(negedge clk);
    sym_in_valid = 1'b0;
    stream_active = 1'b0;
  endtask

  task automatic wait_offered(input int target);
    while (offered < target) @(negedge clk);
  endtask

  // Wait for the word at which a planned event starts
  task automatic wait_event_word(input int target);
    if (offered > target + 2) fail($sformatf("event planned at word %0d starts at word %0d", target, offered));
    wait_offered(target);
  endtask

  task automatic offer_segment(input int segment, input int gap_one_in);
    clear_boundaries();
    offer_stream(segment, 0, slot(segment, 13), gap_one_in);
  endtask

  // Wait until every word that can leave has left
  task automatic settle();
    repeat (4) @(posedge clk);
    if (pending.size() != INSIDE_WORDS)
      fail($sformatf("%0d words held inside after the stream stopped, expected %0d", pending.size(),
                     INSIDE_WORDS));
  endtask

  // Stop checking the data of held words, whose settings are about to change
  function automatic void forget_pending();
    foreach (pending[i]) pending[i].segment = -1;
  endfunction

  // Stop checking the last held word, whose window needs a word of the next stream
  function automatic void forget_last();
    if (pending.size() > 0) pending[pending.size() - 1].segment = -1;
  endfunction

  function automatic void require_resolved(int segment);
    for (int j = 0; j < slot(segment, 9); j++)
      if (!resolved[j]) fail($sformatf("settings boundary %0d was never resolved", j));
  endfunction

  task automatic burst_gaps(input int segment, input string what, input int gap_one_in);
    int checked_before;
    checked_before = checked_words;
    offer_segment(segment, gap_one_in);
    settle();
    note($sformatf("%s: %0d words offered, %0d checked", what, word_count(segment), checked_words - checked_before));
  endtask

  task automatic burst(input int segment, input string what);
    burst_gaps(segment, what, 0);
  endtask

  // Workload with resampler gaps
  localparam int WORKLOAD_GAPS_MIN = 20;

  task automatic run_workload();
    int total;
    int count;
    int next_report;
    longint enabled;
    power_up();
    soft_enable = 1'b1;
    total = 0;
    next_report = 500;
    fork
      offer_segment(0, GAP_ONE_IN);
      begin
        wait (stream_active);
        while (stream_active) begin
          repeat (150) @(posedge clk);
          read_slips(count);
          total += count;
          if (offered >= next_report) begin
            note($sformatf("%0d words offered, %0d checked, %0d idle input cycles, %0d slips read", offered,
                           checked_words, idle_offered, total));
            next_report += 500;
          end
        end
      end
    join
    settle();
    read_slips(count);
    total += count;
    if (total != slip_total(0)) fail($sformatf("slips read %0d, expected %0d", total, slip_total(0)));
    if (idle_offered < WORKLOAD_GAPS_MIN)
      fail($sformatf("the workload inserted only %0d idle cycles", idle_offered));
    enabled = valid_before[(last_output_cycle - 1) % HISTORY] - valid_at_first_output;
    note($sformatf("%0d words checked, %0d idle input cycles, %0d slips", checked_words, idle_offered, total));
    $display("FIGURE symbols_per_enabled_cycle %0.2f", 32.0 * output_words / enabled);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE cycles %0d", last_output_cycle);
  endtask

  // Core reset alone, in mid-traffic and with the stream stopped
  task automatic run_core_reset();
    logic [31:0] data;
    logic error;
    int count;
    power_up();
    soft_enable = 1'b1;
    clear_boundaries();
    fork
      offer_stream(0, 0, word_count(0), GAP_ONE_IN / 4);
    join_none
    wait_offered(slot(0, 11));
    expect_slips(slot(0, 12), "in mid-traffic");
    wait_offered(slot(0, 13));
    if (!stream_active) fail("the stream ended before the core reset");
    note($sformatf("rst_n asserted in mid-traffic at word %0d", offered));
    fork
      reset_core(320, 1'b1);
      begin
        wait (rst_n === 1'b0);
        repeat (4) @(posedge apb_pclk);
        expect_error(1'b0, SLIP_COUNT, '0);
        expect_read(STATUS, 32'd0);
        expect_write(STEP, 32'd7);
        expect_read(STEP, 32'd7);
        expect_read(STATUS, 32'd0);
        if (rst_n !== 1'b0) fail("the register accesses outlasted the core reset");
      end
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        apb_read(SLIP_COUNT, data, error);
        if (error === 1'b1 ? apb_waits != 0 : data !== 0 || apb_waits < SLIP_READ_WAITS_MIN || apb_waits > SLIP_READ_WAITS_MAX)
          fail($sformatf("first SLIP_COUNT read after the core reset gives 0x%08h, pslverr %b, %0d wait states", data,
                         error, apb_waits));
        expect_read(RING_INNER, DEFAULT_RING_INNER);
      end
    join
    note("rst_n released; junk word and soft word offered in its first cycle");
    wait_core_ready();
    wait_settings_loaded();
    expect_slips(0, "after the core reset");
    offer_segment(1, GAP_ONE_IN / 4);
    settle();
    expect_slips(slip_total(1), "after the step 7 stream");
    note($sformatf("step 7 stream checked, %0d words so far; rst_n asserted with the stream stopped", checked_words));
    reset_core(core_reset_min(), 1'b0);
    wait_core_ready();
    wait_settings_loaded();
    expect_read(STEP, 32'd7);
    burst(2, "burst after the reset with the stream stopped, step 7 reloaded");
  endtask

  // APB reset alone with the stream running on
  task automatic run_apb_reset();
    logic [31:0] data;
    logic error;
    power_up();
    soft_enable = 1'b1;
    clear_boundaries();
    fork
      offer_stream(0, 0, word_count(0), 0);
    join_none
    wait_offered(slot(0, 11));
    note($sformatf("apb_presetn asserted at word %0d, an access held across it", offered));
    fork
      reset_apb(apb_reset_min());
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        expect_read(RING_INNER, DEFAULT_RING_INNER);
      end
    join
    wait_event_word(boundary_slot(0, 0, 1));
    expect_write(STEP, 32'd5);
    mark_write(0);
    wait_settings_loaded();
    expect_read(STEP, 32'd5);
    wait_event_word(boundary_slot(0, 1, 1));
    note($sformatf("apb_presetn asserted at word %0d with step 5 loaded", offered));
    reset_apb(apb_reset_min());
    mark_release(1);
    // Start the setup phase at the release, so the bus side holds the access until it leaves reset
    apb_access(1'b0, STEP, '0, data, error, 1'b1);
    if (error !== 1'b0 || data !== DEFAULT_STEP || apb_waits != APB_HOLD_UNTIL_EDGE - 1)
      fail($sformatf("read of STEP held by the APB reset gives 0x%08h with %0d wait states", data, apb_waits));
    wait_settings_loaded();
    expect_settings(DEFAULT_RING_INNER, DEFAULT_RING_OUTER, DEFAULT_STEP);
    wait (!stream_active);
    settle();
    require_resolved(0);
    expect_slips(slip_total(0), "after the stream");
    apb_read(CONFIG, data, error);
    if (error !== 1'b0 || data !== NUM_TEST_PHASES) fail("CONFIG after the APB resets");
  endtask

  // Both resets at their minimum length, alone and together
  task automatic run_reset_length();
    power_up();
    soft_enable = 1'b1;
    burst(0, "burst after both resets at minimum from the start state");

    // Reset the core alone at its minimum in mid-traffic
    forget_pending();
    expect_write(STEP, 32'd7);
    wait_settings_loaded();
    fork
      offer_stream(-1, 0, 200, GAP_ONE_IN / 8);
      begin
        repeat (90) @(posedge clk);
        note("rst_n alone at its minimum in mid-traffic");
        reset_core(core_reset_min(), 1'b1);
      end
    join
    wait_core_ready();
    wait_settings_loaded();
    expect_read(STEP, 32'd7);
    burst(1, "burst with step 7 kept on the bus side");

    // Reset the bus side alone at its minimum from written settings
    reset_core(core_reset_min() + 10, 1'b0);
    wait_core_ready();
    expect_write(RING_INNER, 32'd5000);
    expect_write(STEP, 32'd5);
    wait_settings_loaded();
    note("apb_presetn alone at its minimum with written settings");
    reset_apb(apb_reset_min());
    wait_settings_loaded();
    expect_settings(DEFAULT_RING_INNER, DEFAULT_RING_OUTER, DEFAULT_STEP);
    burst(0, "burst with the defaults reloaded after the APB reset");

    // Reset both together at their minimum in mid-traffic
    forget_pending();
    expect_write(RING_OUTER, 32'd12000);
    expect_write(STEP, 32'd7);
    fork
      offer_stream(-1, 0, 200, GAP_ONE_IN / 8);
      begin
        repeat (70) @(posedge clk);
        note("both resets together at their minimum in mid-traffic");
        fork
          reset_core(core_reset_min(), 1'b1);
          reset_apb(apb_reset_min());
        join
      end
    join
    wait_core_ready();
    wait_settings_loaded();
    expect_settings(DEFAULT_RING_INNER, DEFAULT_RING_OUTER, DEFAULT_STEP);
    burst(0, "burst after both resets in mid-traffic");

    // Reset both, the bus side first, with the stream stopped
    expect_write(STEP, 32'd5);
    note("both resets at their minimum, apb_presetn first, stream stopped");
    fork
      reset_apb(apb_reset_min());
      begin
        repeat (2) @(posedge apb_pclk);
        reset_core(core_reset_min(), 1'b0);
      end
    join
    wait_core_ready();
    wait_settings_loaded();
    expect_settings(DEFAULT_RING_INNER, DEFAULT_RING_OUTER, DEFAULT_STEP);
    burst(0, "burst after both resets with the stream stopped");
  endtask

  // Reset offsets across a transfer between the clocks
  // A settings transfer ends when the bus side sees the acknowledge fall,
  // seven apb_pclk edges after the write, and a slip read's handshake about as
  // long after its setup phase, so the offsets run one clk cycle or one
  // apb_pclk cycle apart to past 80 ns.
  localparam int CLK_OFFSETS = 86;
  localparam int APB_OFFSETS = 9;

  function automatic int clk_offset(int trial);
    return trial;
  endfunction

  task automatic wait_offset(input int kind, input int trial, input longint start);
    if (kind == 1) begin
      repeat (trial) @(negedge apb_pclk);
    end else begin
      while (cycle < start + clk_offset(trial)) @(negedge clk);
    end
  endtask

  task automatic reset_kind(input int kind);
    case (kind)
      0: reset_core(core_reset_min(), 1'b0);
      1: reset_apb(apb_reset_min());
      default: fork
        reset_core(core_reset_min(), 1'b0);
        reset_apb(apb_reset_min());
      join
    endcase
  endtask

  function automatic string kind_name(int kind, int trial);
    string name;
    if (kind == 0) name = $sformatf("rst_n %0d clk cycles", clk_offset(trial));
    else if (kind == 1) name = $sformatf("apb_presetn %0d apb_pclk cycles", trial);
    else name = $sformatf("both resets %0d clk cycles", clk_offset(trial));
    return name;
  endfunction

  // Resets in each cycle of a settings transfer
  task automatic run_reset_settings();
    int written;
    int final_step;
    int trials;
    power_up();
    soft_enable = 1'b1;
    written = 5;
    for (int kind = 0; kind < 3; kind++) begin
      trials = kind == 1 ? APB_OFFSETS : CLK_OFFSETS;
      for (int trial = 0; trial < trials; trial++) begin
        if (kind == 1) begin
          reset_core(core_reset_min(), 1'b0);
          wait_core_ready();
          wait_settings_loaded();
        end
        written = written == 5 ? 7 : 5;
        expect_write(STEP, written);
        wait_offset(kind, trial, apb_end_cycle);
        reset_kind(kind);
        final_step = kind == 0 ? written : DEFAULT_STEP;
        wait_core_ready();
        wait_settings_loaded();
        expect_read(STEP, final_step);
        burst(final_step - 5, $sformatf("%s after a step %0d write", kind_name(kind, trial), written));
      end
    end
  endtask

  // Resets in each cycle of a slip snapshot transfer
  // A read that ends without pslverr and that no APB reset held must return
  // the burst's slips, also when the core reset took effect before the bus
  // side captured the snapshot. The trials that capture after the core reset
  // register rises are counted, and every core reset kind must have some.
  task automatic run_reset_slip();
    logic [31:0] held;
    logic held_error;
    bit held_over;
    string outcome;
    string reset_name;
    int later;
    int expected;
    int trials;
    int captured_in_reset [3];
    realtime reset_edge;
    realtime capture_edge;
    power_up();
    soft_enable = 1'b1;
    expected = slip_total(0);
    if (expected == 0) fail("the slip burst counts no slip, so no SLIP_COUNT value is checked");
    for (int kind = 0; kind < 3; kind++) begin
      trials = kind == 1 ? APB_OFFSETS : CLK_OFFSETS;
      captured_in_reset[kind] = 0;
      for (int trial = 0; trial < trials; trial++) begin
        reset_core(core_reset_min(), 1'b0);
        wait_core_ready();
        burst(0, "slip burst");
        fork
          apb_read(SLIP_COUNT, held, held_error);
          begin
            wait (apb_psel === 1'b1);
            wait_offset(kind, trial, apb_setup_cycle);
            reset_kind(kind);
          end
        join
        held_over = apb_was_held;

        // Find the core reset register's rising edge and the edge that captured the snapshot
        reset_edge = core_fall_time + (CORE_RESET_EDGE - 0.5) * period_ns;
        capture_edge = apb_end_time - APB_PERIOD_NS;
        outcome = held_error === 1'b1 ? "pslverr" : $sformatf("%0d", held);

        // Judge the read that the reset met
        if (kind != 1 && held_error === 1'b1) begin
          held = 0;
        end else if (held_error !== 1'b0) begin
          fail($sformatf("SLIP_COUNT read across the reset ends with pslverr %b", held_error));
        end else if (!held_over) begin
          if (held != expected)
            fail($sformatf("%s: SLIP_COUNT read gives %0d without pslverr, expected its snapshot of %0d",
                           kind_name(kind, trial), held, expected));
          if (kind != 1 && reset_edge < capture_edge) begin
            captured_in_reset[kind]++;
            outcome = $sformatf("%0d, captured %0.1f ns after the core reset register rose", held,
                                capture_edge - reset_edge);
          end
        end else if (kind == 2) begin
          if (held != 0)
            fail($sformatf("%s: SLIP_COUNT read held by the APB reset gives %0d, expected 0 after both resets",
                           kind_name(kind, trial), held));
          outcome = $sformatf("%0d, held by the APB reset", held);
        end else begin
          if (held != 0 && held != expected)
            fail($sformatf("SLIP_COUNT read held by the APB reset gives %0d, expected %0d or 0", held, expected));
          outcome = $sformatf("%0d, held by the APB reset", held);
        end

        // Read the count that the reset left
        wait_core_ready();
        read_slips(later);
        if (kind != 1 && later != 0) fail($sformatf("SLIP_COUNT %0d after a core reset", later));
        if (kind == 1 && held + later != expected && held + later != 0)
          fail($sformatf("SLIP_COUNT reads %0d and %0d across an APB reset, expected %0d in all", held, later,
                         expected));
        note($sformatf("%s into a SLIP_COUNT read: read %s, then %0d", kind_name(kind, trial), outcome, later));
      end

      // Require reads that captured their snapshot with the core in reset
      if (kind != 1) begin
        reset_name = kind == 0 ? "rst_n" : "both resets";
        note($sformatf("%0d of %0d trials with %s captured the snapshot after the core reset register rose",
                       captured_in_reset[kind], trials, reset_name));
        if (captured_in_reset[kind] == 0)
          fail("no read captured its snapshot with the core in reset, so that case is not checked");
      end
    end
  endtask

  // Offer the first-word stream in every cycle from the release of a core reset
  task automatic offer_first_words();
    first_release_cycle = cycle;
    first_search = 1'b1;
    stream_active = 1'b1;
    for (int index = 0; index < slot(FIRST_SEGMENT, 13); index++) begin
      sym_in_valid = 1'b1;
      sym_in_data = vectors[input_base(FIRST_SEGMENT) + index];
      pending.push_back(first_record(index));
      offered = index + 1;
      @(negedge clk);
    end
    sym_in_valid = 1'b0;
    stream_active = 1'b0;
  endtask

  // Pulse rst_n at its minimum with junk words in every cycle, alone or with
  // apb_presetn, then offer the first-word stream from the release
  task automatic reset_into_first_words(input bit both);
    stop_stream();
    @(negedge clk);
    rst_n = 1'b0;
    entry_ready = core_accepting;
    core_accepting = 1'b0;
    core_fall_time = $realtime;
    if (both) begin
      fork
        reset_apb(apb_reset_min());
      join_none
    end
    for (int i = 0; i < core_reset_min(); i++) begin
      sym_in_valid = 1'b1;
      sym_in_data = {16{$urandom}};
      @(negedge clk);
    end
    rst_n = 1'b1;
    core_release_time = $realtime;
    offer_first_words();
  endtask

  // Judge the first accepted word against the load edge window of the specification
  // A core reset alone loads 26 to 40 cycles after the first edge that samples
  // the release. With an APB reset the bus side's reload can come later, 20 to
  // 30 ns plus two to three clk periods after the release of apb_presetn.
  task automatic check_first_words(input string what, input bit after_apb);
    longint offset;
    realtime load_time;
    realtime earliest;
    realtime latest;
    settle();
    core_accepting = 1'b1;
    if (first_search || first_load_edge < 0) begin
      fail($sformatf("%s: no word left the block", what));
      first_search = 1'b0;
      return;
    end
    offset = first_load_edge - first_release_cycle - 1;
    load_time = edge_time[first_load_edge % HISTORY];
    note($sformatf("%s: word %0d accepted first, load edge %0d cycles after the release of rst_n", what,
                   first_word, offset));
    if (offset < CORE_READY_FIRST)
      fail($sformatf("%s: load edge %0d cycles after the release, before %0d", what, offset, CORE_READY_FIRST));
    if (after_apb) begin
      earliest = apb_release_time + LOAD_AFTER_RELEASE_MIN_NS + LOAD_AFTER_RELEASE_MIN_CYCLES * period_ns;
      latest = apb_release_time + LOAD_AFTER_RELEASE_MAX_NS + LOAD_AFTER_RELEASE_MAX_CYCLES * period_ns;
      note($sformatf("%s: load edge %0.1f ns after the release of apb_presetn", what,
                     load_time - apb_release_time));
      if (load_time < earliest - 0.01)
        fail($sformatf("%s: load edge %0.1f ns after the release of apb_presetn, before its window", what,
                       load_time - apb_release_time));
      if (offset > CORE_READY_LAST && load_time > latest + 0.01)
        fail($sformatf("%s: load edge after both windows", what));
    end else if (offset > CORE_READY_LAST) begin
      fail($sformatf("%s: load edge %0d cycles after the release, after %0d", what, offset, CORE_READY_LAST));
    end
    expect_slips(slip_total(1 + first_word - slot(FIRST_SEGMENT, 11)), what);
    expect_read(STATUS, STATUS_READY);
  endtask

  // Accesses in the first cycle after each reset, and the first word accepted
  // An apb_pclk period is 10.6 clk periods, so eleven trials cover its phases.
  localparam int RELEASE_PHASES = 11;

  task automatic run_reset_release();
    logic [31:0] data;
    logic error;
    int running;
    int bursts;
    int resumed;
    int step;
    longint load;
    longint earliest_load;
    longint latest_load;
    running = 1 + slot(FIRST_SEGMENT, 12);
    bursts = running + 1;
    resumed = bursts + 3;
    soft_enable = 1'b1;
    soft_valid_percent = 100;

    // Release both resets at their minimum from the start state, into words in every cycle
    clear_boundaries();
    fork
      begin
        repeat (core_reset_min()) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_time = $realtime;
        offer_first_words();
      end
      begin
        repeat (apb_reset_min()) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        apb_release_time = $realtime;
      end
      begin
        repeat (CORE_RESET_EDGE + 2) @(posedge clk);
        monitor_armed = 1'b1;
        soft_armed = 1'b1;
      end
    join
    check_first_words("both resets at their minimum from the start state", 1'b1);

    // Reset the core alone at its minimum in mid-traffic, and read STATUS in the first cycle after it
    // Each trial starts the reset one clk cycle later after an apb_pclk edge,
    // so the release meets the bus side's synchronizer in every phase.
    for (int trial = 0; trial < RELEASE_PHASES; trial++) begin
      forget_last();
      fork
        offer_stream(-1, 0, 100, 0);
        begin
          repeat (60) @(posedge clk);
          @(posedge apb_pclk);
          repeat (trial) @(negedge clk);
          note($sformatf("rst_n alone at its minimum in mid-traffic, %0d clk cycles after an apb_pclk edge", trial));
          fork
            reset_into_first_words(1'b0);
            begin
              wait (rst_n === 1'b0);
              wait (rst_n === 1'b1);
              expect_read(STATUS, 32'd0);
              if (apb_waits != 0) fail("STATUS read after the core reset waits");
              apb_read(SLIP_COUNT, data, error);
              if (error === 1'b1 ? apb_waits != 0 : data !== 0 || apb_waits < SLIP_READ_WAITS_MIN || apb_waits > SLIP_READ_WAITS_MAX)
                fail($sformatf("SLIP_COUNT read after the core reset gives 0x%08h, pslverr %b, %0d wait states", data,
                               error, apb_waits));
            end
          join
        end
      join
      check_first_words($sformatf("rst_n alone at its minimum, phase %0d", trial), 1'b0);
      load = first_load_edge - first_release_cycle - 1;
      if (trial == 0 || load < earliest_load) earliest_load = load;
      if (trial == 0 || load > latest_load) latest_load = load;
    end
    note($sformatf("load edges %0d to %0d cycles after the release of rst_n alone", earliest_load, latest_load));

    // Reset both together at their minimum in mid-traffic
    forget_last();
    fork
      offer_stream(-1, 0, 100, 0);
      begin
        repeat (60) @(posedge clk);
        note("both resets together at their minimum in mid-traffic");
        reset_into_first_words(1'b1);
      end
    join
    check_first_words("both resets together at their minimum in mid-traffic", 1'b1);

    // Reset the bus side alone at its minimum in a gap-free stream, and read STEP in the first cycle after it
    reset_core(core_reset_min(), 1'b0);
    wait_core_ready();
    clear_boundaries();
    fork
      offer_stream(running, 0, word_count(running), 0);
      begin
        wait_offered(40);
        note($sformatf("apb_presetn alone at its minimum at word %0d, STEP read in the first cycle after it", offered));
        reset_apb_then_read(apb_reset_min(), STEP, DEFAULT_STEP);
      end
    join
    settle();
    wait_settings_loaded();
    expect_settings(DEFAULT_RING_INNER, DEFAULT_RING_OUTER, DEFAULT_STEP);
    expect_slips(slip_total(running), "after the stream across the APB reset");

    // Write STEP 5 in the first cycles after an APB reset, with the stream stopped at step 7
    // The first write's setup phase starts at the release, so the bus side holds it.
    // The words still short of rank 25 must take step 5 when the stream resumes,
    // not the default that the reload brings.
    for (int trial = 0; trial < 4; trial++) begin
      expect_write(STEP, 32'd7);
      reset_core(core_reset_min(), 1'b0);
      wait_core_ready();
      wait_settings_loaded();
      clear_boundaries();
      offer_stream(resumed, 0, slot(resumed, 11), 0);
      reset_apb(apb_reset_min());
      if (trial > 0) repeat (trial) @(posedge apb_pclk);
      apb_access(1'b1, STEP, 32'd5, data, error, trial == 0);
      note($sformatf("STEP 5 written %0d apb_pclk edges after the APB reset, %0d wait states", trial, apb_waits));
      if (error !== 1'b0 || apb_waits > APB_HOLD_UNTIL_EDGE - 1)
        fail($sformatf("write after the APB reset ends with pslverr %b after %0d wait states", error, apb_waits));
      wait_settings_loaded();
      expect_read(STEP, 32'd5);
      offer_stream(resumed, slot(resumed, 11), word_count(resumed), 0);
      settle();
      expect_slips(slip_total(resumed), "after the resumed stream");
    end

    // Write STEP in the first cycles after a core reset, which the reload or the next transfer must carry
    for (int trial = 0; trial < 4; trial++) begin
      step = trial % 2 == 0 ? 7 : 5;
      fork
        reset_core(core_reset_min(), 1'b0);
        begin
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          repeat (trial) @(posedge apb_pclk);
          apb_write(STEP, step, error);
          note($sformatf("STEP %0d written %0d apb_pclk edges after the core reset, %0d wait states", step, trial,
                         apb_waits));
          if (error !== 1'b0 || apb_waits != 0)
            fail($sformatf("write after the core reset ends with pslverr %b after %0d wait states", error, apb_waits));
        end
      join
      wait_core_ready();
      wait_settings_loaded();
      expect_read(STEP, step);
      burst(bursts + step - 5, $sformatf("burst with step %0d written after the core reset", step));
    end
    if (soft_dropped == 0) fail("no soft-bit word was dropped around the core resets");
    note($sformatf("%0d pass-through words passed, %0d dropped in reset", soft_passed, soft_dropped));
  endtask

  // Settings changes in mid-stream
  task automatic run_settings();
    logic [31:0] data;
    power_up();
    soft_enable = 1'b1;
    clear_boundaries();
    fork
      offer_stream(0, 0, word_count(0), 0);
    join_none
    wait_event_word(boundary_slot(0, 0, 1));
    if (boundary_slot(0, 0, 6) != slot(0, 5)) expect_write(RING_INNER, boundary_slot(0, 0, 6));
    else expect_write(RING_OUTER, boundary_slot(0, 0, 7) >> 16);
    mark_write(0);
    wait_settings_loaded();
    wait_event_word(boundary_slot(0, 1, 1));
    expect_write(STEP, boundary_slot(0, 1, 7) & 7);
    mark_write(1);
    wait_settings_loaded();
    expect_settings(boundary_slot(0, 1, 6), boundary_slot(0, 1, 7) >> 16, boundary_slot(0, 1, 7) & 7);
    wait (!stream_active);
    settle();
    require_resolved(0);
    expect_slips(slip_total(0), "after the stream");

    // Write and read with the stream stopped
    note("settings write and SLIP_COUNT read with the stream stopped");
    expect_write(RING_OUTER, DEFAULT_RING_OUTER);
    wait_settings_loaded();
    expect_slips(0, "with the stream stopped");
    expect_read(STATUS, STATUS_READY);
    if (pending.size() != INSIDE_WORDS) fail("words left while the stream was stopped");

    // Search corners at every legal step, each stream from a core reset
    for (int segment = 1; segment < vectors[0][63:32]; segment++) begin
      reset_core(core_reset_min(), 1'b0);
      wait_core_ready();
      expect_write(STEP, slot(segment, 7));
      wait_settings_loaded();
      burst_gaps(segment, $sformatf("search corners at step %0d", slot(segment, 7)), GAP_ONE_IN / 4);
      expect_slips(slip_total(segment), $sformatf("after the corners at step %0d", slot(segment, 7)));
    end
  endtask

  // Slip counting
  task automatic run_slips();
    int count;
    int total;
    power_up();
    soft_enable = 1'b1;
    clear_boundaries();
    offer_stream(0, 0, slot(0, 11), GAP_ONE_IN / 4);
    settle();
    expect_slips(slot(0, 12), "after the zero-phase and drifting words");
    total = 0;
    fork
      offer_stream(0, slot(0, 11), word_count(0), GAP_ONE_IN / 4);
      begin
        wait (stream_active);
        while (stream_active) begin
          repeat (12) @(posedge clk);
          read_slips(count);
          total += count;
          if (count != 0) note($sformatf("SLIP_COUNT %0d read while slips occur", count));
          if (total > 0 && total < 6) expect_error(1'b1, SLIP_COUNT, 32'hFFFF_FFFF);
        end
      end
    join
    settle();
    read_slips(count);
    total += count;
    if (total != slip_total(0))
      fail($sformatf("slips read in all %0d, expected %0d", total, slip_total(0)));
    else note($sformatf("slips read in all %0d, as the model counts", total));
    reset_core(core_reset_min(), 1'b0);
    wait_core_ready();
    burst(1, "first seed after the core reset");
    expect_slips(0, "after the first seed");
  endtask

  // Empty and zero windows, constructed seeds and saturation
  task automatic run_windows();
    power_up();
    soft_enable = 1'b1;
    burst(0, "empty and zero windows, empty word, all-zero words, saturation");
    expect_slips(slip_total(0), "after the constructed words");
    reset_core(core_reset_min(), 1'b0);
    wait_core_ready();
    burst(1, "carried seed 1000 over an empty tile 0");
    expect_slips(0, "after the carried seed case");
    reset_core(core_reset_min(), 1'b0);
    wait_core_ready();
    expect_write(STEP, slot(2, 7));
    wait_settings_loaded();
    burst(2, "phase 141 over seeds near 100 at step 5, judged against the transmitted symbols");
    expect_slips(0, "after the phase offset case");
  endtask

  // Register map
  task automatic run_registers();
    power_up();
    note("defaults after both resets");
    expect_settings(DEFAULT_RING_INNER, DEFAULT_RING_OUTER, DEFAULT_STEP);
    expect_read(SLIP_COUNT, 32'd0);
    expect_read(STATUS, STATUS_READY);
    expect_read(CONFIG, NUM_TEST_PHASES);

    note("writes and read-back, unused bits");
    expect_write(RING_INNER, 32'hFFFF_FFFF);
    expect_read(RING_INNER, 32'h0000_FFFF);
    expect_write(RING_INNER, 32'h1234_5678);
    expect_read(RING_INNER, 32'h0000_5678);
    expect_write(RING_OUTER, 32'hA5A5_A5A5);
    expect_read(RING_OUTER, 32'h0000_A5A5);
    expect_write(RING_OUTER, 32'h0000_0000);
    expect_read(RING_OUTER, 32'h0000_0000);
    for (int step = 5; step <= 7; step++) begin
      expect_write(STEP, step);
      expect_read(STEP, step);
    end

    note("illegal steps");
    for (int step = 0; step < 5; step++) begin
      expect_error(1'b1, STEP, step);
      expect_read(STEP, 32'd7);
    end
    expect_error(1'b1, STEP, 32'hFFFF_FFF8);
    expect_read(STEP, 32'd7);
    expect_write(STEP, 32'hFFFF_FFFD);
    expect_read(STEP, 32'd5);
    expect_write(STEP, 32'd7);

    note("read-only registers and unmapped addresses");
    expect_error(1'b1, SLIP_COUNT, 32'hFFFF_FFFF);
    expect_error(1'b1, STATUS, 32'hFFFF_FFFF);
    expect_error(1'b1, CONFIG, 32'h0000_0000);
    expect_read(CONFIG, NUM_TEST_PHASES);
    for (int address = 8'h18; address <= 8'hFC; address += 4) begin
      expect_error(1'b0, address[7:0], '0);
      expect_error(1'b1, address[7:0], 32'hFFFF_FFFF);
    end
    wait_settings_loaded();
    expect_settings(32'h0000_5678, 32'h0000_0000, 32'd7);
    expect_read(STATUS, STATUS_READY);

    note("core reset alone keeps the bus side");
    expect_write(RING_INNER, 32'd5000);
    expect_write(RING_OUTER, 32'd16000);
    expect_write(STEP, 32'd5);
    wait_settings_loaded();
    reset_core(core_reset_min(), 1'b0);
    expect_read(RING_OUTER, 32'd16000);
    wait_core_ready();
    wait_settings_loaded();
    expect_settings(32'd5000, 32'd16000, 32'd5);
    expect_read(SLIP_COUNT, 32'd0);
    expect_read(STATUS, STATUS_READY);

    note("APB reset alone returns the defaults");
    reset_apb_then_read(apb_reset_min(), RING_OUTER, DEFAULT_RING_OUTER);
    expect_settings(DEFAULT_RING_INNER, DEFAULT_RING_OUTER, DEFAULT_STEP);
    wait_settings_loaded();
    expect_read(STATUS, STATUS_READY);
    expect_read(CONFIG, NUM_TEST_PHASES);

    note("both resets return the defaults");
    expect_write(RING_OUTER, 32'd15000);
    fork
      reset_core(core_reset_min(), 1'b0);
      reset_apb(apb_reset_min());
    join
    wait_core_ready();
    wait_settings_loaded();
    expect_settings(DEFAULT_RING_INNER, DEFAULT_RING_OUTER, DEFAULT_STEP);
    expect_read(SLIP_COUNT, 32'd0);
    expect_read(STATUS, STATUS_READY);

    // Write back to back, so later writes land while a transfer runs
    note("settings written back to back reach the core");
    expect_write(STEP, 32'd7);
    expect_write(RING_INNER, slot(0, 5));
    expect_write(RING_OUTER, slot(0, 6));
    expect_write(STEP, slot(0, 7));
    wait_settings_loaded();
    expect_settings(slot(0, 5), slot(0, 6), slot(0, 7));
    burst(0, "burst with the last values written");
  endtask

  // Pass-through bus
  task automatic run_pass_through();
    power_up();
    soft_enable = 1'b1;
    soft_valid_percent = 100;
    note("pass-through words with the symbol stream idle");
    repeat (300) @(posedge clk);
    soft_valid_percent = 60;
    fork
      offer_stream(0, 0, 20, 3);
    join
    repeat (400) @(posedge clk);
    note("rst_n with pass-through words in every cycle");
    soft_valid_percent = 100;
    reset_core(core_reset_min() + 20, 1'b1);
    wait_core_ready();
    soft_valid_percent = 70;
    note("apb_presetn with pass-through words running");
    reset_apb(apb_reset_min());
    wait_settings_loaded();
    offer_segment(0, 5);
    settle();
    repeat (200) @(posedge clk);
    if (soft_passed < 500 || soft_dropped < 20)
      fail($sformatf("only %0d pass-through words passed and %0d were dropped", soft_passed, soft_dropped));
    else note($sformatf("%0d pass-through words passed, %0d dropped in reset", soft_passed, soft_dropped));
  endtask

  // Watchdog
  longint watchdog_cycles = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("[%t] ERROR watchdog: %s still running after %0d cycles", $realtime, test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Run the test named by +test
  initial begin
    string path;
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    path = {"tests/cases/", test_name, ".hex"};
    void'($value$plusargs("vectors=%s", path));
    $readmemh(path, vectors);
    if (vectors[0][31:0] !== VECTOR_MAGIC) begin
      $display("ERROR %s holds no vectors", path);
      $display("BENCH FAIL");
      $finish;
    end
    note($sformatf("%0d segments from %s, clk period %0.3f ns", vectors[0][63:32], path, period_ns));
    case (test_name)
      "workload": begin watchdog_cycles = 12000; run_workload(); end
      "core_reset": begin watchdog_cycles = 6000; run_core_reset(); end
      "apb_reset": begin watchdog_cycles = 3000; run_apb_reset(); end
      "reset_length": begin watchdog_cycles = 8000; run_reset_length(); end
      "reset_settings": begin watchdog_cycles = 80000; run_reset_settings(); end
      "reset_slip": begin watchdog_cycles = 110000; run_reset_slip(); end
      "reset_release": begin watchdog_cycles = 12000; run_reset_release(); end
      "settings": begin watchdog_cycles = 6000; run_settings(); end
      "slips": begin watchdog_cycles = 4000; run_slips(); end
      "windows": begin watchdog_cycles = 4000; run_windows(); end
      "registers": begin watchdog_cycles = 30000; run_registers(); end
      "pass_through": begin watchdog_cycles = 4000; run_pass_through(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (8) @(posedge clk);
    note($sformatf("%0d words checked, %0d errors", checked_words, errors));
    if (checked_words == 0 && test_name != "registers") fail("no word was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
