// Sine and cosine lookup

module cpr_sincos (
  input  logic              clk,
  input  logic       [11:0] angle,
  output logic signed [7:0] cosine,
  output logic signed [7:0] sine
);

  `include "cpr_sincos_table.svh"

  logic        [1:0]  quadrant;
  logic        [9:0]  fraction;
  logic               upper;
  logic        [9:0]  index;
  logic signed [7:0]  table_cosine;
  logic signed [7:0]  table_sine;
  logic signed [7:0]  octant_cosine;
  logic signed [7:0]  octant_sine;
  logic signed [7:0]  turned_cosine;
  logic signed [7:0]  turned_sine;

  assign quadrant = angle[11:10];
  assign fraction = angle[9:0];

  // Fold the upper half of the quadrant onto the table
  assign upper = fraction > 10'd512;
  assign index = upper ? 10'd0 - fraction : fraction;

  // Look up the table, taking index 512 from its own constant.
  // This keeps each table at 512 rows, within the flow's limit on inferred memories.
  assign table_cosine = index[9] ? {1'b0, COSINE_EIGHTH} : {1'b0, COSINE_TABLE[7*index[8:0] +: 7]};
  assign table_sine = index[9] ? {1'b0, SINE_EIGHTH} : {1'b0, SINE_TABLE[7*index[8:0] +: 7]};
  assign octant_cosine = upper ? table_sine : table_cosine;
  assign octant_sine = upper ? table_cosine : table_sine;

  // Turn by the quadrant
  always_comb begin
    case (quadrant)
      2'd0: turned_cosine = octant_cosine;
      2'd1: turned_cosine = -octant_sine;
      2'd2: turned_cosine = -octant_cosine;
      default: turned_cosine = octant_sine;
    endcase
  end

  always_comb begin
    case (quadrant)
      2'd0: turned_sine = octant_sine;
      2'd1: turned_sine = octant_cosine;
      2'd2: turned_sine = -octant_sine;
      default: turned_sine = -octant_cosine;
    endcase
  end

  always_ff @(posedge clk) begin
    cosine <= turned_cosine;
    sine <= turned_sine;
  end

endmodule
