// Round to nearest even and saturate

module cpr_round_even #(
  parameter int WIDTH = 16,
  parameter int SHIFT = 7
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [7:0]       rounded
);

  logic signed [WIDTH-SHIFT-1:0] quotient;
  logic        [SHIFT-1:0]       remainder;
  logic                          round_up;
  logic signed [1:0]             increment;
  logic signed [WIDTH-SHIFT:0]   sum;
  logic                          overflow;

  // Split at the rounding point
  assign quotient = value[WIDTH-1:SHIFT];
  assign remainder = value[SHIFT-1:0];

  // Round up above one half, and at one half toward even
  assign round_up = remainder[SHIFT-1] && (|remainder[SHIFT-2:0] || quotient[0]);
  assign increment = {1'b0, round_up};
  assign sum = quotient + increment;

  // Saturate to 8 bits
  assign overflow = sum[WIDTH-SHIFT:7] != {(WIDTH-SHIFT-6){sum[WIDTH-SHIFT]}};
  assign rounded = overflow ? {sum[WIDTH-SHIFT], {7{!sum[WIDTH-SHIFT]}}} : sum[7:0];

endmodule
