// Test phase of the blind phase search

module cpr_test_phase #(
  parameter int M = 0
) (
  input  logic        clk,
  input  logic [63:0] lanes,
  input  logic [1:0]  step_shift,
  output logic [17:0] distance
);

  logic signed [7:0]  error_real [4];
  logic signed [7:0]  error_imag [4];
  logic        [15:0] lane_distance [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [7:0]  in_phase;
    logic signed [7:0]  quadrature;
    logic signed [15:0] turn_real;
    logic signed [15:0] turn_imag;
    logic signed [15:0] rotated_real;
    logic signed [15:0] rotated_imag;
    logic signed [2:0]  decision_real;
    logic signed [2:0]  decision_imag;
    logic signed [15:0] offset_real;
    logic signed [15:0] offset_imag;
    logic signed [7:0]  rounded_real;
    logic signed [7:0]  rounded_imag;
    logic        [14:0] square_real;
    logic        [14:0] square_imag;

    assign in_phase = lanes[16*lane +: 8];
    assign quadrature = lanes[16*lane+8 +: 8];

    // Rotate by 1 + jm/2^step, scaled to 2^7
    assign turn_real = (M * quadrature) <<< step_shift;
    assign turn_imag = (M * in_phase) <<< step_shift;
    always_ff @(posedge clk) begin
      rotated_real <= (in_phase <<< 7) - turn_real;
      rotated_imag <= (quadrature <<< 7) + turn_imag;
    end

    // Slice each component
    cpr_slicer u_slice_real (
      .value    (rotated_real),
      .decision (decision_real)
    );

    cpr_slicer u_slice_imag (
      .value    (rotated_imag),
      .decision (decision_imag)
    );

    // Take the errors in quarter steps
    assign offset_real = rotated_real - (decision_real <<< 12);
    assign offset_imag = rotated_imag - (decision_imag <<< 12);

    cpr_round_even #(
      .WIDTH (16),
      .SHIFT (5)
    ) u_round_real (
      .value   (offset_real),
      .rounded (rounded_real)
    );

    cpr_round_even #(
      .WIDTH (16),
      .SHIFT (5)
    ) u_round_imag (
      .value   (offset_imag),
      .rounded (rounded_imag)
    );

    always_ff @(posedge clk) begin
      error_real[lane] <= rounded_real;
      error_imag[lane] <= rounded_imag;
    end

    // Square the distance
    cpr_square u_square_real (
      .value  (error_real[lane]),
      .square (square_real)
    );

    cpr_square u_square_imag (
      .value  (error_imag[lane]),
      .square (square_imag)
    );

    always_ff @(posedge clk) begin
      lane_distance[lane] <= square_real + square_imag;
    end
  end

  // Sum over the lanes
  always_ff @(posedge clk) begin
    distance <= lane_distance[0] + lane_distance[1] + lane_distance[2] + lane_distance[3];
  end

endmodule
