// Window combiner

module cpr_combiner (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         pipeline_enable,
  input  logic         part_tag,
  input  logic [607:0] part_data,
  output logic [375:0] total_data
);

  // Records are {count, re, im}: a pair of lanes, a group of two pairs, a quad of
  // four pairs and a window of eight pairs.
  localparam int PAIR_WIDTH = 38;
  localparam int GROUP_WIDTH = 41;
  localparam int QUAD_WIDTH = 44;
  localparam int WINDOW_WIDTH = 47;

  logic                              capture_clk;
  logic                              group_clk;
  logic                              quad_clk;
  logic                              total_clk;
  logic [15:0][PAIR_WIDTH-1:0]       pair;
  logic [PAIR_WIDTH-1:0]             last_pair;
  logic [7:0][GROUP_WIDTH-1:0]       group_next;
  logic [7:0][GROUP_WIDTH-1:0]       group;
  logic [GROUP_WIDTH-1:0]            last_group;
  logic [6:0][QUAD_WIDTH-1:0]        quad_next;
  logic [QUAD_WIDTH-1:0]             quad_wrap;
  logic [6:0][QUAD_WIDTH-1:0]        quad;
  logic [QUAD_WIDTH-1:0]             quad_left;
  logic [9:0][QUAD_WIDTH-1:0]        quad_span;
  logic [7:0][WINDOW_WIDTH-1:0]      window;

  // Gate each rank
  cpr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  cpr_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (group_clk)
  );

  cpr_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (quad_clk)
  );

  cpr_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clk   (total_clk)
  );

  // Capture the pair partials, zero for a word without a valid tag (rank 6)
  always_ff @(posedge capture_clk) begin
    pair <= part_tag ? part_data : '0;
  end

  // Add pairs 2s-1 and 2s into group s, with pair 15 of the word before in group 0
  cpr_window_add #(
    .COUNT_WIDTH (2),
    .VALUE_WIDTH (18)
  ) u_group_wrap_add (
    .first  (last_pair),
    .second (pair[0]),
    .sum    (group_next[0])
  );

  for (genvar s = 1; s < 8; s++) begin : g_group
    cpr_window_add #(
      .COUNT_WIDTH (2),
      .VALUE_WIDTH (18)
    ) u_group_add (
      .first  (pair[2*s-1]),
      .second (pair[2*s]),
      .sum    (group_next[s])
    );
  end

  // Register the groups and keep pair 15 for the next word (rank 7)
  always_ff @(posedge group_clk) begin
    group     <= group_next;
    last_pair <= pair[15];
  end

  // Add groups s and s+1 into quad s
  for (genvar s = 0; s < 7; s++) begin : g_quad
    cpr_window_add #(
      .COUNT_WIDTH (3),
      .VALUE_WIDTH (19)
    ) u_quad_add (
      .first  (group[s]),
      .second (group[s+1]),
      .sum    (quad_next[s])
    );
  end

  // Close the last quad of the word before with group 0 of this word
  cpr_window_add #(
    .COUNT_WIDTH (3),
    .VALUE_WIDTH (19)
  ) u_quad_wrap_add (
    .first  (last_group),
    .second (group[0]),
    .sum    (quad_wrap)
  );

  // Register the quads and keep group 7 for the next word (rank 8)
  always_ff @(posedge quad_clk) begin
    quad       <= quad_next;
    quad_left  <= quad_wrap;
    last_group <= group[7];
  end

  // Line up quads -1 to 8 around the word
  // Quads 7 and 8 come from the following word, which is one rank behind, so
  // they are the same sums that are being registered for it as quad_left and quad 0.
  assign quad_span[0]   = quad_left;
  assign quad_span[7:1] = quad;
  assign quad_span[8]   = quad_wrap;
  assign quad_span[9]   = quad_next[0];

  // Add quads t-1 and t+1 into the window of tile t
  for (genvar t = 0; t < 8; t++) begin : g_window
    cpr_window_add #(
      .COUNT_WIDTH (4),
      .VALUE_WIDTH (20)
    ) u_window_add (
      .first  (quad_span[t]),
      .second (quad_span[t+2]),
      .sum    (window[t])
    );
  end

  // Register the window totals at the spine output (rank 9)
  always_ff @(posedge total_clk) begin
    total_data <= window;
  end

endmodule
