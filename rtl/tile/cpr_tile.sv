// Carrier phase recovery tile

module cpr_tile #(
  parameter int NUM_TEST_PHASES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic [63:0] raw_data,
  input  logic [63:0] dl1_data,
  input  logic [63:0] dl2_data,
  input  logic [15:0] cfg_ring_inner,
  input  logic [15:0] cfg_ring_outer,
  input  logic [2:0]  cfg_step,
  input  logic [46:0] total_data,
  input  logic [11:0] seed_data,
  output logic [75:0] part_data,
  output logic [10:0] seedraw_data,
  output logic [63:0] out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int LOWEST_PHASE = -(NUM_TEST_PHASES / 2);

  // Clock gate of each register group
  localparam int GATE_RING_INPUT = 0;
  localparam int GATE_DELAY_INPUT = 1;
  localparam int GATE_RING_PAIR = 2;
  localparam int GATE_SEED_ANGLE = 4;
  localparam int GATE_SEED_SINCOS = 5;
  localparam int GATE_SEED_DEROTATION = 6;
  localparam int GATE_SEARCH_CARRY = 7;
  localparam int GATE_REFINEMENT = 8;
  localparam int GATE_REFINEMENT_CORDIC = 9;
  localparam int GATE_FINAL_SINCOS = 10;
  localparam int GATE_FINAL_DEROTATION = 11;
  localparam int GATE_TEST_PHASE = 12;
  localparam int NUM_GATES = GATE_TEST_PHASE + NUM_TEST_PHASES;

  // Register the refinement CORDIC after steps 1, 3, 5, 7, 10 and 13
  localparam logic [13:0] REFINEMENT_STAGE_END = 14'b10_0100_1010_1010;

  logic [NUM_GATES-1:0]          gated_clk;
  logic                          tile_reset_n;
  logic [63:0]                   raw_symbols;
  logic [15:0]                   ring_inner;
  logic [15:0]                   ring_outer;
  logic [4:0]                    total_count;
  logic signed [20:0]            total_real;
  logic signed [20:0]            total_imag;
  logic [11:0]                   seed;
  logic [63:0]                   seed_symbols;
  logic [2:0]                    step;
  logic [63:0]                   final_symbols;
  logic [1:0]                    step_shift;
  logic [11:0]                   seed_late;
  logic [63:0]                   seed_symbols_late;
  logic signed [7:0]             seed_cosine;
  logic signed [7:0]             seed_sine;
  logic [63:0]                   searched_symbols;
  logic [18*NUM_TEST_PHASES-1:0] distances;
  logic [63:0]                   chosen_symbols;
  logic [1:0]                    chosen_step_shift;
  logic signed [2:0]             best_phase;
  logic signed [12:0]            sum_real;
  logic signed [12:0]            sum_imag;
  logic [11:0]                   start_angle;
  logic [11:0]                   total_angle;
  logic [63:0]                   final_symbols_late;
  logic signed [7:0]             final_cosine;
  logic signed [7:0]             final_sine;

  // Gate the clock at the root
  for (genvar g = 0; g < NUM_GATES; g++) begin : g_gate
    cpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (en),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk[g])
    );
  end

  // Register the reset on the free clock
  always_ff @(posedge clk) begin
    tile_reset_n <= rst_n;
  end

  // Capture the word and the ring settings
  always_ff @(posedge gated_clk[GATE_RING_INPUT]) begin
    raw_symbols <= raw_data;
    ring_inner <= cfg_ring_inner;
    ring_outer <= cfg_ring_outer;
    total_real <= total_data[41:21];
    total_imag <= total_data[20:0];
  end

  always_ff @(posedge gated_clk[GATE_RING_INPUT]) begin
    if (!tile_reset_n)
      total_count <= '0;
    else
      total_count <= total_data[46:42];
  end

  // Capture the seed, the delayed words and the step
  always_ff @(posedge gated_clk[GATE_DELAY_INPUT]) begin
    seed <= seed_data;
    seed_symbols <= dl1_data;
    step <= cfg_step;
    final_symbols <= dl2_data;
  end

  // Form the pair partials
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    cpr_pair_partial u_pair (
      .clk        (gated_clk[GATE_RING_PAIR+pair]),
      .reset_n    (tile_reset_n),
      .symbols    (raw_symbols[32*pair +: 32]),
      .ring_inner (ring_inner),
      .ring_outer (ring_outer),
      .partial    (part_data[38*pair +: 38])
    );
  end

  // Take the raw seed angle
  cpr_seed_angle u_seed_angle (
    .clk         (gated_clk[GATE_SEED_ANGLE]),
    .reset_n     (tile_reset_n),
    .total_count (total_count),
    .total_real  (total_real),
    .total_imag  (total_imag),
    .seed_raw    (seedraw_data)
  );

  // Derotate by the seed
  cpr_sincos u_seed_sincos (
    .clk    (gated_clk[GATE_SEED_SINCOS]),
    .angle  (seed),
    .cosine (seed_cosine),
    .sine   (seed_sine)
  );

  cpr_delay #(
    .WIDTH  (64),
    .STAGES (1)
  ) u_seed_symbol_delay (
    .clk      (gated_clk[GATE_SEED_SINCOS]),
    .data_in  (seed_symbols),
    .data_out (seed_symbols_late)
  );

  cpr_delay #(
    .WIDTH  (12),
    .STAGES (8)
  ) u_seed_delay (
    .clk      (gated_clk[GATE_SEED_SINCOS]),
    .data_in  (seed),
    .data_out (seed_late)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_seed_lane
    cpr_derotator u_derotator (
      .clk       (gated_clk[GATE_SEED_DEROTATION]),
      .symbol    (seed_symbols_late[16*lane +: 16]),
      .cosine    (seed_cosine),
      .sine      (seed_sine),
      .derotated (searched_symbols[16*lane +: 16])
    );
  end

  // Scale the turn by 2^(7-step), taking an illegal step as 7
  always_comb begin
    case (step)
      3'd5: step_shift = 2'd2;
      3'd6: step_shift = 2'd1;
      default: step_shift = 2'd0;
    endcase
  end

  // Search the test phases
  for (genvar m = 0; m < NUM_TEST_PHASES; m++) begin : g_phase
    cpr_test_phase #(
      .M (LOWEST_PHASE + m)
    ) u_test_phase (
      .clk        (gated_clk[GATE_TEST_PHASE+m]),
      .lanes      (searched_symbols),
      .step_shift (step_shift),
      .distance   (distances[18*m +: 18])
    );
  end

  cpr_phase_select #(
    .NUM_TEST_PHASES (NUM_TEST_PHASES)
  ) u_phase_select (
    .clk        (gated_clk[GATE_SEARCH_CARRY]),
    .distances  (distances),
    .best_phase (best_phase)
  );

  cpr_delay #(
    .WIDTH  (66),
    .STAGES (5)
  ) u_search_delay (
    .clk      (gated_clk[GATE_SEARCH_CARRY]),
    .data_in  ({step_shift, searched_symbols}),
    .data_out ({chosen_step_shift, chosen_symbols})
  );

  // Refine and total the angle
  cpr_refinement u_refinement (
    .clk         (gated_clk[GATE_REFINEMENT]),
    .best_phase  (best_phase),
    .lanes       (chosen_symbols),
    .step_shift  (chosen_step_shift),
    .seed        (seed_late),
    .sum_real    (sum_real),
    .sum_imag    (sum_imag),
    .start_angle (start_angle)
  );

  cpr_vector_cordic #(
    .WIDTH     (13),
    .NEGATE    (1'b0),
    .STAGE_END (REFINEMENT_STAGE_END)
  ) u_refinement_cordic (
    .clk    (gated_clk[GATE_REFINEMENT_CORDIC]),
    .x_in   (sum_real),
    .y_in   (sum_imag),
    .offset (start_angle),
    .angle  (total_angle)
  );

  // Derotate by the total angle
  cpr_sincos u_final_sincos (
    .clk    (gated_clk[GATE_FINAL_SINCOS]),
    .angle  (total_angle),
    .cosine (final_cosine),
    .sine   (final_sine)
  );

  cpr_delay #(
    .WIDTH  (64),
    .STAGES (1)
  ) u_final_symbol_delay (
    .clk      (gated_clk[GATE_FINAL_SINCOS]),
    .data_in  (final_symbols),
    .data_out (final_symbols_late)
  );

  // Register the products apart from their sum, which the placed tile needs to meet the period
  for (genvar lane = 0; lane < 4; lane++) begin : g_final_lane
    cpr_derotator #(
      .REGISTER_PRODUCTS (1'b1)
    ) u_derotator (
      .clk       (gated_clk[GATE_FINAL_DEROTATION]),
      .symbol    (final_symbols_late[16*lane +: 16]),
      .cosine    (final_cosine),
      .sine      (final_sine),
      .derotated (out_data[16*lane +: 16])
    );
  end

  // Leave the scan chains to the flow
  assign scan_out = '0;

endmodule
