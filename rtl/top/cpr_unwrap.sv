// Seed unwrap and slip count

module cpr_unwrap (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        pipeline_enable,
  input  logic        core_reset,
  input  logic        en,
  input  logic        seed_tag,
  input  logic [87:0] seedraw_data,
  output logic [95:0] seed_data,
  output logic [2:0]  later_slips,
  output logic        first_slip
);

  logic                  capture_clk;
  logic                  select_clk;
  logic                  seed_clk;
  logic [7:0][10:0]      seedraw;
  logic [7:0]            raw_valid;
  logic [7:0][9:0]       raw_seed;
  logic [7:0]            prefix_seen [4];
  logic [7:0][9:0]       prefix_raw [4];
  logic [7:0][1:0]       prefix_jump [4];
  logic [7:0]            first_tile;
  logic [7:0][9:0]       first_candidate;
  logic [7:1]            slip_next;
  logic [9:0]            first_raw_next;
  logic [7:0]            seen;
  logic [7:0][9:0]       last_raw;
  logic [7:0][1:0]       jump_sum;
  logic [9:0]            first_raw;
  logic [7:1]            tile_slip;
  logic [2:0]            word_slips;
  logic [11:0]           carried_seed;
  logic                  carried_valid;
  logic [10:0]           first_difference;
  logic [1:0]            first_jump;
  logic [1:0]            first_quarter;
  logic                  first_residual_slip;
  logic [7:0][11:0]      seed_next;

  // Round a seed difference to whole quarter turns, ties toward zero
  function automatic logic [1:0] quarter_jump(input logic [10:0] difference);
    logic signed [10:0] value;
    value = signed'(difference);
    if (value > 11'sd512) begin
      return 2'b01;
    end
    if (value < -11'sd512) begin
      return 2'b11;
    end
    return 2'b00;
  endfunction

  // Flag a residual beyond a quarter of a quarter turn after the jump
  // After the rounding this is a difference between 256 and 768 in size, which
  // is compared directly, so that the flag does not wait for the jump.
  function automatic logic residual_slip(input logic [10:0] difference);
    logic signed [10:0] value;
    value = signed'(difference);
    return ((value > 11'sd256) && (value < 11'sd768)) || ((value < -11'sd256) && (value > -11'sd768));
  endfunction

  // Gate each rank
  cpr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  cpr_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (select_clk)
  );

  cpr_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (seed_clk)
  );

  // Capture the raw seeds (rank 19)
  always_ff @(posedge capture_clk) begin
    seedraw <= seedraw_data;
  end

  for (genvar t = 0; t < 8; t++) begin : g_field
    assign raw_valid[t] = seedraw[t][10];
    assign raw_seed[t]  = seedraw[t][9:0];
  end

  // Find the last valid raw seed at or left of each tile by a prefix tree
  assign prefix_seen[0] = raw_valid;
  assign prefix_raw[0]  = raw_seed;

  for (genvar level = 0; level < 3; level++) begin : g_last
    for (genvar t = 0; t < 8; t++) begin : g_tile
      if (t >= (1 << level)) begin : g_merge
        assign prefix_seen[level+1][t] = prefix_seen[level][t] || prefix_seen[level][t-(1<<level)];
        assign prefix_raw[level+1][t]  = prefix_seen[level][t] ? prefix_raw[level][t] : prefix_raw[level][t-(1<<level)];
      end else begin : g_pass
        assign prefix_seen[level+1][t] = prefix_seen[level][t];
        assign prefix_raw[level+1][t]  = prefix_raw[level][t];
      end
    end
  end

  // Compare each valid tile with the last valid tile to its left
  assign prefix_jump[0][0] = 2'd0;

  for (genvar t = 1; t < 8; t++) begin : g_in_word
    logic [10:0] difference;
    logic        counted;

    assign difference        = {1'b0, prefix_raw[3][t-1]} - {1'b0, raw_seed[t]};
    assign counted           = raw_valid[t] && prefix_seen[3][t-1];
    assign prefix_jump[0][t] = counted ? quarter_jump(difference) : 2'd0;
    assign slip_next[t]      = counted && residual_slip(difference);
  end

  // Sum the jumps modulo four from the left by a prefix tree
  for (genvar level = 0; level < 3; level++) begin : g_jump
    for (genvar t = 0; t < 8; t++) begin : g_tile
      if (t >= (1 << level)) begin : g_merge
        assign prefix_jump[level+1][t] = prefix_jump[level][t] + prefix_jump[level][t-(1<<level)];
      end else begin : g_pass
        assign prefix_jump[level+1][t] = prefix_jump[level][t];
      end
    end
  end

  // Select the raw seed of the first valid tile
  assign first_tile[0] = raw_valid[0];

  for (genvar t = 1; t < 8; t++) begin : g_first
    assign first_tile[t] = raw_valid[t] && !prefix_seen[3][t-1];
  end

  for (genvar t = 0; t < 8; t++) begin : g_candidate
    assign first_candidate[t] = first_tile[t] ? raw_seed[t] : 10'd0;
  end

  always_comb begin
    first_raw_next = 10'd0;
    for (int t = 0; t < 8; t++) begin
      first_raw_next = first_raw_next | first_candidate[t];
    end
  end

  // Register the in-word results (rank 20)
  always_ff @(posedge select_clk) begin
    seen      <= prefix_seen[3];
    last_raw  <= prefix_raw[3];
    jump_sum  <= prefix_jump[3];
    first_raw <= first_raw_next;
    tile_slip <= slip_next[7:1];
  end

  // Count the slips of the tiles after the first valid one
  always_comb begin
    word_slips = 3'd0;
    for (int t = 1; t < 8; t++) begin
      word_slips = word_slips + {2'd0, tile_slip[t]};
    end
  end

  // Compare the first valid tile with the carried seed
  // The first valid seed after a core reset has no reference, so it takes no
  // jump and counts no slip.
  assign first_difference    = {1'b0, carried_seed[9:0]} - {1'b0, first_raw};
  assign first_jump          = carried_valid ? quarter_jump(first_difference) : 2'd0;
  assign first_quarter       = carried_seed[11:10] + first_jump;
  assign first_residual_slip = carried_valid && seen[7] && residual_slip(first_difference);

  // Apply the jump to the first valid tile and every tile to its right
  for (genvar t = 0; t < 8; t++) begin : g_seed
    assign seed_next[t] = seen[t] ? {first_quarter + jump_sum[t], last_raw[t]} : carried_seed;
  end

  // Register the unwrapped seeds at the spine output (rank 21)
  always_ff @(posedge seed_clk) begin
    seed_data <= seed_next;
  end

  // Carry the seed of the last valid tile to the next tagged word
  always_ff @(posedge seed_clk) begin
    if (core_reset) begin
      carried_seed  <= '0;
      carried_valid <= 1'b0;
    end else if (seed_tag) begin
      carried_seed  <= seed_next[7];
      carried_valid <= carried_valid || seen[7];
    end
  end

  // Offer the word's slips to the counter on the enabled edge that moves it into rank 21
  assign later_slips = (en && seed_tag) ? word_slips : 3'd0;
  assign first_slip  = en && seed_tag && first_residual_slip;

endmodule
