// Partial sum adder

module cpr_window_add #(
  parameter int COUNT_WIDTH = 2,
  parameter int VALUE_WIDTH = 18
) (
  input  logic [COUNT_WIDTH+2*VALUE_WIDTH-1:0] first,
  input  logic [COUNT_WIDTH+2*VALUE_WIDTH-1:0] second,
  output logic [COUNT_WIDTH+2*VALUE_WIDTH+2:0] sum
);

  localparam int IM_LOW = 0;
  localparam int RE_LOW = VALUE_WIDTH;
  localparam int COUNT_LOW = 2 * VALUE_WIDTH;

  logic [COUNT_WIDTH-1:0] first_count;
  logic [VALUE_WIDTH-1:0] first_re;
  logic [VALUE_WIDTH-1:0] first_im;
  logic [COUNT_WIDTH-1:0] second_count;
  logic [VALUE_WIDTH-1:0] second_re;
  logic [VALUE_WIDTH-1:0] second_im;
  logic [COUNT_WIDTH:0]   sum_count;
  logic [VALUE_WIDTH:0]   sum_re;
  logic [VALUE_WIDTH:0]   sum_im;

  // Split the fields
  assign first_count  = first[COUNT_LOW +: COUNT_WIDTH];
  assign first_re     = first[RE_LOW +: VALUE_WIDTH];
  assign first_im     = first[IM_LOW +: VALUE_WIDTH];
  assign second_count = second[COUNT_LOW +: COUNT_WIDTH];
  assign second_re    = second[RE_LOW +: VALUE_WIDTH];
  assign second_im    = second[IM_LOW +: VALUE_WIDTH];

  // Add the counts, and the components with one sign bit more
  assign sum_count = {1'b0, first_count} + {1'b0, second_count};
  assign sum_re    = {first_re[VALUE_WIDTH-1], first_re} + {second_re[VALUE_WIDTH-1], second_re};
  assign sum_im    = {first_im[VALUE_WIDTH-1], first_im} + {second_im[VALUE_WIDTH-1], second_im};

  // Pack the sum as {count, re, im}
  assign sum = {sum_count, sum_re, sum_im};

endmodule
