// Vectoring CORDIC

module cpr_vector_cordic #(
  parameter int          WIDTH = 21,
  parameter bit          NEGATE = 1'b0,
  parameter logic [13:0] STAGE_END = 14'b10_0000_0000_0000
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  input  logic        [11:0]      offset,
  output logic        [11:0]      angle
);

  `include "cpr_atan_table.svh"

  localparam int STEPS = 14;
  localparam int INNER = WIDTH + 2;
  localparam int Y_FLOOR = 8;

  logic signed [INNER-1:0] x_wide;
  logic signed [INNER-1:0] y_wide;
  logic                    zero;
  logic                    flip;
  logic                    invert;
  logic                    down_first;
  logic signed [INNER-1:0] sum;
  logic signed [INNER-1:0] difference;
  logic signed [INNER-1:0] negated_sum;
  logic signed [INNER-1:0] negated_difference;
  logic signed [INNER-1:0] x_first;
  logic signed [INNER-1:0] y_first;
  logic        [15:0]      start;
  logic        [15:0]      phase_first;
  logic signed [INNER-1:0] x_after_first;
  logic signed [INNER-1:0] y_after_first;
  logic        [15:0]      phase_after_first;

  assign x_wide = x_in;
  assign y_wide = y_in;

  // Turn the vector into the right half plane, negated when it lies in the left half
  assign zero = x_in == '0 && y_in == '0;
  assign flip = NEGATE ? x_in > 0 : x_in < 0;
  assign invert = NEGATE ? !flip : flip;

  // Start at the offset plus half an output step, and half a turn further when flipped.
  // A zero vector starts at minus the sum of the step angles, so that it leaves with the offset.
  assign start = zero ? {offset, 4'd8} - ATAN_SUM : {offset[11] ^ flip, offset[10:0], 4'd8};

  // Rotate by the first step together with the half-plane turn, from all four sums
  assign down_first = invert ? y_in <= 0 : y_in >= 0;
  assign sum = x_wide + y_wide;
  assign difference = x_wide - y_wide;
  assign negated_sum = -x_wide - y_wide;
  assign negated_difference = y_wide - x_wide;

  always_comb begin
    case ({invert, down_first})
      2'b01: begin
        x_first = sum;
        y_first = negated_difference;
      end
      2'b00: begin
        x_first = difference;
        y_first = sum;
      end
      2'b11: begin
        x_first = negated_sum;
        y_first = difference;
      end
      default: begin
        x_first = negated_difference;
        y_first = negated_sum;
      end
    endcase
  end

  assign phase_first = down_first ? start + ATAN_TABLE[15:0] : start - ATAN_TABLE[15:0];

  if (STAGE_END[0]) begin : g_first_register
    always_ff @(posedge clk) begin
      x_after_first <= x_first;
      y_after_first <= y_first;
      phase_after_first <= phase_first;
    end
  end else begin : g_first_wire
    assign x_after_first = x_first;
    assign y_after_first = y_first;
    assign phase_after_first = phase_first;
  end

  // Form both rotations of each later step and let the sign pick one.
  // This keeps the adders off the path from one sign to the next.
  for (genvar i = 1; i < STEPS; i++) begin : g_step
    localparam logic [15:0] STEP_ANGLE = ATAN_TABLE[16*i +: 16];
    localparam int Y_WIDTH = WIDTH + 3 - i > INNER ? INNER : WIDTH + 3 - i < Y_FLOOR ? Y_FLOOR : WIDTH + 3 - i;
    localparam int Y_SPARE = INNER - Y_WIDTH;

    logic signed [INNER-1:0] x;
    logic signed [INNER-1:0] y;
    logic        [15:0]      phase;
    logic                    down;
    logic signed [INNER-1:0] x_after;
    logic signed [INNER-1:0] y_after;
    logic        [15:0]      phase_next;
    logic        [15:0]      phase_after;

    if (i == 1) begin : g_from_first
      assign x = x_after_first;
      assign y = y_after_first;
      assign phase = phase_after_first;
    end else begin : g_from_step
      assign x = g_step[i-1].x_after;
      assign y = g_step[i-1].y_after;
      assign phase = g_step[i-1].phase_after;
    end

    assign down = !y[INNER-1];
    assign phase_next = down ? phase + STEP_ANGLE : phase - STEP_ANGLE;

    // Rotate x and y only while a later step reads them
    if (i < STEPS - 1) begin : g_rotate
      logic signed [INNER-1:0] x_shifted;
      logic signed [INNER-1:0] y_shifted;
      logic signed [INNER-1:0] x_next;
      logic signed [INNER-1:0] y_sum;
      logic signed [INNER-1:0] y_next;

      assign x_shifted = x >>> i;
      assign y_shifted = y >>> i;
      assign x_next = down ? x + y_shifted : x - y_shifted;
      assign y_sum = down ? y - x_shifted : y + x_shifted;

      // Keep y to Y_WIDTH bits. After step i the vector lies within atan(2^-i) of the x axis,
      // so |y| stays below 2^(WIDTH+1-i) plus a few units of truncation, which leaves one spare bit.
      assign y_next = (y_sum <<< Y_SPARE) >>> Y_SPARE;

      if (STAGE_END[i]) begin : g_register
        always_ff @(posedge clk) begin
          x_after <= x_next;
          y_after <= y_next;
        end
      end else begin : g_wire
        assign x_after = x_next;
        assign y_after = y_next;
      end
    end else begin : g_hold
      assign x_after = x;
      assign y_after = y;
    end

    if (STAGE_END[i] && i < STEPS - 1) begin : g_phase_register
      always_ff @(posedge clk) begin
        phase_after <= phase_next;
      end
    end else begin : g_phase_wire
      assign phase_after = phase_next;
    end
  end

  if (STAGE_END[STEPS-1]) begin : g_output_register
    always_ff @(posedge clk) begin
      angle <= g_step[STEPS-1].phase_after[15:4];
    end
  end else begin : g_output_wire
    assign angle = g_step[STEPS-1].phase_after[15:4];
  end

endmodule
