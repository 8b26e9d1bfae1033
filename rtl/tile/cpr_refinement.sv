// Decision-aided refinement

module cpr_refinement (
  input  logic               clk,
  input  logic signed [2:0]  best_phase,
  input  logic        [63:0] lanes,
  input  logic        [1:0]  step_shift,
  input  logic        [11:0] seed,
  output logic signed [12:0] sum_real,
  output logic signed [12:0] sum_imag,
  output logic        [11:0] start_angle
);

  `include "cpr_search_angle_table.svh"

  logic        [2:0]  phase_column;
  logic        [4:0]  search_index;
  logic        [11:0] search_angle;
  logic        [11:0] seed_less_search [2];
  logic signed [7:0]  symbol_real [4];
  logic signed [7:0]  symbol_imag [4];
  logic signed [2:0]  decision_real [4];
  logic signed [2:0]  decision_imag [4];
  logic signed [10:0] term_real [4];
  logic signed [10:0] term_imag [4];

  // Take the applied search angle from the seed
  assign phase_column = best_phase + 3'sd3;
  assign search_index = 5'd7 * step_shift + phase_column;
  assign search_angle = SEARCH_ANGLE_TABLE[12*search_index +: 12];

  always_ff @(posedge clk) begin
    seed_less_search[0] <= seed - search_angle;
    seed_less_search[1] <= seed_less_search[0];
  end

  assign start_angle = seed_less_search[1];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [7:0]  in_phase;
    logic signed [7:0]  quadrature;
    logic signed [15:0] turn_real;
    logic signed [15:0] turn_imag;
    logic signed [15:0] rotated_real;
    logic signed [15:0] rotated_imag;
    logic signed [7:0]  rounded_real;
    logic signed [7:0]  rounded_imag;
    logic signed [2:0]  slice_real;
    logic signed [2:0]  slice_imag;

    assign in_phase = lanes[16*lane +: 8];
    assign quadrature = lanes[16*lane+8 +: 8];

    // Rotate again by the chosen test phase
    assign turn_real = (best_phase * quadrature) <<< step_shift;
    assign turn_imag = (best_phase * in_phase) <<< step_shift;

    assign rotated_real = (in_phase <<< 7) - turn_real;
    assign rotated_imag = (quadrature <<< 7) + turn_imag;

    // Round to 8 bits and slice
    cpr_round_even #(
      .WIDTH (16),
      .SHIFT (7)
    ) u_round_real (
      .value   (rotated_real),
      .rounded (rounded_real)
    );

    cpr_round_even #(
      .WIDTH (16),
      .SHIFT (7)
    ) u_round_imag (
      .value   (rotated_imag),
      .rounded (rounded_imag)
    );

    cpr_slicer u_slice_real (
      .value    (rotated_real),
      .decision (slice_real)
    );

    cpr_slicer u_slice_imag (
      .value    (rotated_imag),
      .decision (slice_imag)
    );

    always_ff @(posedge clk) begin
      symbol_real[lane] <= rounded_real;
      symbol_imag[lane] <= rounded_imag;
      decision_real[lane] <= slice_real;
      decision_imag[lane] <= slice_imag;
    end

    // Multiply by the conjugate decision
    assign term_real[lane] = symbol_real[lane] * decision_real[lane] + symbol_imag[lane] * decision_imag[lane];
    assign term_imag[lane] = symbol_imag[lane] * decision_real[lane] - symbol_real[lane] * decision_imag[lane];
  end

  // Sum over the lanes
  always_ff @(posedge clk) begin
    sum_real <= term_real[0] + term_real[1] + term_real[2] + term_real[3];
    sum_imag <= term_imag[0] + term_imag[1] + term_imag[2] + term_imag[3];
  end

endmodule
