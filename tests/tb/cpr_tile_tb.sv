// FRANCOLIN-CPR tile testbench

`timescale 1ns/1ps

module cpr_tile_tb;

  // Ranks of the tile's ports
  localparam int RANK_RAW = 1;
  localparam int RANK_RING = 2;
  localparam int RANK_PART = 5;
  localparam int RANK_TOTAL = 10;
  localparam int RANK_SEEDRAW = 18;
  localparam int RANK_SEED = 22;
  localparam int RANK_STEP = 25;
  localparam int RANK_DL2 = 38;
  localparam int RANK_OUT = 42;

  // Rank contents other than a word number
  localparam int CLEARED = -1;
  localparam int UNKNOWN = -2;

  // Check modes of an output
  localparam int FREE = 0;
  localparam int EXACT = 1;

  // Vector file layout
  localparam logic [31:0] VECTOR_MAGIC = 32'h43505254;
  localparam int VECTOR_DEPTH = 16384;
  localparam int HEADER_ENTRIES = 2;
  localparam int WORD_ENTRIES = 7;
  localparam int OP_WORDS = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_RESET = 3;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int REPORT_LIMIT = 20;

  real period_ns = 0.941;
  string test_name = "stream";
  string vector_file;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic en = 1'b1;
  logic [63:0] raw_data = '0;
  logic [63:0] dl1_data = '0;
  logic [63:0] dl2_data = '0;
  logic [15:0] cfg_ring_inner = '0;
  logic [15:0] cfg_ring_outer = '0;
  logic [2:0] cfg_step = 3'd6;
  logic [46:0] total_data = '0;
  logic [11:0] seed_data = '0;
  logic [1:0] scan_in = '0;
  logic [75:0] part_data;
  logic [10:0] seedraw_data;
  logic [63:0] out_data;
  logic [1:0] scan_out;

  cpr_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .en             (en),
    .raw_data       (raw_data),
    .dl1_data       (dl1_data),
    .dl2_data       (dl2_data),
    .cfg_ring_inner (cfg_ring_inner),
    .cfg_ring_outer (cfg_ring_outer),
    .cfg_step       (cfg_step),
    .total_data     (total_data),
    .seed_data      (seed_data),
    .part_data      (part_data),
    .seedraw_data   (seedraw_data),
    .out_data       (out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, WATCHDOG_CYCLES);
    $finish;
  end

  logic [127:0] vectors [VECTOR_DEPTH];
  int word_count;
  int op_count;
  int expected_checks [3];
  int expected_reset_checks;
  int word_base;

  // Bench state: the word held by each rank, and the tile's reset register as the
  // specification times it (rst_n registered once on the free clock). The register is
  // taken as high before the first edge, so that nothing is judged before a reset has acted.
  int rank [RANK_OUT + 1];
  logic tile_reset_n = 1'b1;
  logic last_rst_n = 1'b1;
  int reset_enabled_edges = 0;
  logic in_reset_window = 1'b0;
  int next_word = 0;
  longint cycle = 0;
  longint reset_cycle = 0;
  int errors = 0;
  int checks [3];
  int reset_checks = 0;

  // Expected outputs after the last edge
  int part_mode = FREE;
  int seedraw_mode = FREE;
  int out_mode = FREE;
  int part_word;
  int seedraw_word;
  int out_word;
  logic [75:0] part_expected;
  logic [10:0] seedraw_expected;
  logic [63:0] out_expected;

  function automatic logic [127:0] word_field(int word, int index);
    return vectors[word_base + WORD_ENTRIES * word + index];
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  task automatic mismatch(string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("cycle %0d: %s", cycle, text);
    if (errors == REPORT_LIMIT) $display("further mismatches are counted, not printed");
  endtask

  // Inputs for the next edge, and the outputs that the edge must give
  task automatic step_cycle(int kind);
    int incoming;
    logic [127:0] fields;

    // Drive random values, then the word that each input rank takes next
    rst_n = kind != OP_RESET;
    en = kind != OP_IDLE;
    raw_data = random64();
    dl1_data = random64();
    dl2_data = random64();
    cfg_ring_inner = 16'($urandom);
    cfg_ring_outer = 16'($urandom);
    cfg_step = 3'(5 + $urandom_range(0, 2));
    total_data = 47'(random64());
    seed_data = 12'($urandom);
    scan_in = 2'($urandom);
    incoming = UNKNOWN;

    if (kind == OP_WORDS) begin
      if (next_word >= word_count) $fatal(1, "vector file: schedule asks for word %0d of %0d", next_word, word_count);
      incoming = next_word;
      next_word++;
      raw_data = 64'(word_field(incoming, 0));
    end
    if (en) begin
      if (rank[RANK_RING - 1] >= 0) begin
        fields = word_field(rank[RANK_RING - 1], 1);
        cfg_ring_inner = fields[15:0];
        cfg_ring_outer = fields[31:16];
      end
      if (rank[RANK_TOTAL - 1] >= 0) begin
        fields = word_field(rank[RANK_TOTAL - 1], 1);
        if (!fields[35])
          $fatal(1, "vector file: word %0d reaches rank %0d without a window total", rank[RANK_TOTAL - 1], RANK_TOTAL);
        total_data = 47'(word_field(rank[RANK_TOTAL - 1], 2));
      end else if (rank[RANK_TOTAL - 1] == CLEARED && rst_n) begin
        // Give an emptied rank the empty window that the combiner forms for an untagged word
        total_data = '0;
      end
      if (rank[RANK_SEED - 1] >= 0) begin
        seed_data = 12'(word_field(rank[RANK_SEED - 1], 3));
        dl1_data = 64'(word_field(rank[RANK_SEED - 1], 0));
      end
      if (rank[RANK_STEP - 1] >= 0) begin
        fields = word_field(rank[RANK_STEP - 1], 1);
        cfg_step = fields[34:32];
      end
      if (rank[RANK_DL2 - 1] >= 0) dl2_data = 64'(word_field(rank[RANK_DL2 - 1], 0));

      // Move every rank on, and clear them all while the reset register is low
      for (int r = RANK_OUT; r > RANK_RAW; r--) rank[r] = rank[r - 1];
      rank[RANK_RAW] = incoming;
      if (!tile_reset_n) for (int r = RANK_RAW; r <= RANK_OUT; r++) rank[r] = CLEARED;

      part_word = rank[RANK_PART];
      part_mode = part_word >= 0 ? EXACT : FREE;
      if (part_word >= 0) begin
        part_expected = 76'(word_field(part_word, 4));
        checks[0]++;
      end
      seedraw_word = rank[RANK_SEEDRAW];
      seedraw_mode = seedraw_word >= 0 ? EXACT : FREE;
      if (seedraw_word >= 0) begin
        seedraw_expected = 11'(word_field(seedraw_word, 5));
        checks[1]++;
      end
      out_word = rank[RANK_OUT];
      out_mode = out_word >= 0 ? EXACT : FREE;
      if (out_word >= 0) begin
        out_expected = 64'(word_field(out_word, 6));
        checks[2]++;
      end
    end

    // Open the reset window at the second enabled edge after rst_n falls, and close it
    // at the edge at which the tile's reset register rises
    if (!rst_n) begin
      if (last_rst_n) reset_enabled_edges = 0;
      if (en) reset_enabled_edges++;
    end
    last_rst_n = rst_n;
    tile_reset_n = rst_n;
    in_reset_window = !tile_reset_n && reset_enabled_edges >= 2;
  endtask

  // Outputs after the last edge, held through idle cycles
  task automatic check_outputs();
    if (part_mode == EXACT && part_data !== part_expected)
      mismatch($sformatf("part_data of word %0d is %h, expected %h", part_word, part_data, part_expected));
    if (seedraw_mode == EXACT && seedraw_data !== seedraw_expected)
      mismatch($sformatf("seedraw_data of word %0d is %h, expected %h", seedraw_word, seedraw_data,
                         seedraw_expected));

    // Judge only the ring counts and the seed valid bit inside a reset
    if (in_reset_window) begin
      reset_checks++;
      if (part_data[37:36] !== 2'd0 || part_data[75:74] !== 2'd0)
        mismatch($sformatf("part_data ring counts are %0d and %0d in the reset of cycle %0d, expected 0",
                           part_data[37:36], part_data[75:74], reset_cycle));
      if (seedraw_data[10] !== 1'b0)
        mismatch($sformatf("seedraw_data is %h in the reset of cycle %0d, expected its valid bit low",
                           seedraw_data, reset_cycle));
    end
    if (out_mode == EXACT && out_data !== out_expected)
      mismatch($sformatf("out_data of word %0d is %h, expected %h", out_word, out_data, out_expected));
  endtask

  initial begin
    int kind;
    int cycles;

    void'($value$plusargs("test=%s", test_name));
    vector_file = {"tests/cases/tile_", test_name, ".hex"};
    void'($value$plusargs("vectors=%s", vector_file));
    for (int r = 0; r <= RANK_OUT; r++) rank[r] = UNKNOWN;

    // Read the vectors
    for (int i = 0; i < VECTOR_DEPTH; i++) vectors[i] = '0;
    $readmemh(vector_file, vectors);
    if (vectors[0][31:0] != VECTOR_MAGIC) begin
      $display("BENCH FAIL %s: %s is not a tile vector file", test_name, vector_file);
      $finish;
    end
    word_count = int'(vectors[0][63:32]);
    op_count = int'(vectors[0][95:64]);
    for (int p = 0; p < 3; p++) expected_checks[p] = int'(vectors[1][32 * p +: 32]);
    expected_reset_checks = int'(vectors[1][127:96]);
    word_base = HEADER_ENTRIES + op_count;
    $display("%s: %0d words in %0d operations from %s, clock %0.3f ns", test_name, word_count, op_count,
             vector_file, period_ns);

    // Run the schedule, checking every output after every edge
    for (int op = 0; op < op_count; op++) begin
      kind = int'(vectors[HEADER_ENTRIES + op][31:0]);
      cycles = int'(vectors[HEADER_ENTRIES + op][63:32]);
      if (kind == OP_RESET) begin
        reset_cycle = cycle;
        $display("cycle %0d: reset of %0d cycles, word %0d next", cycle, cycles, next_word);
      end else if (kind != OP_WORDS && kind != OP_IDLE)
        $fatal(1, "vector file: operation %0d has kind %0d", op, kind);
      for (int c = 0; c < cycles; c++) begin
        step_cycle(kind);
        @(negedge clk);
        cycle++;
        check_outputs();
      end
    end

    // Summary
    $display("%s: %0d cycles, words checked at part_data %0d, seedraw_data %0d, out_data %0d, reset checked in %0d cycles",
             test_name, cycle, checks[0], checks[1], checks[2], reset_checks);
    if (next_word != word_count) mismatch($sformatf("%0d of %0d words driven", next_word, word_count));
    for (int p = 0; p < 3; p++)
      if (checks[p] != expected_checks[p])
        mismatch($sformatf("%0d words checked at output %0d, the vector file expects %0d", checks[p], p,
                           expected_checks[p]));
    if (reset_checks != expected_reset_checks)
      mismatch($sformatf("reset checked in %0d cycles, the vector file expects %0d", reset_checks,
                         expected_reset_checks));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  end

endmodule
