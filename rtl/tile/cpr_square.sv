// Square of a signed byte

module cpr_square (
  input  logic signed [7:0]  value,
  output logic        [14:0] square
);

  logic       negative;
  logic [6:0] magnitude;

  // Take the one's complement of negative values
  assign negative = value[7];
  assign magnitude = negative ? ~value[6:0] : value[6:0];

  // Add each diagonal term once and each cross term once, doubled.
  // A negative value is one more than its magnitude, so 2m + 1 completes its square.
  always_comb begin
    square = 15'(negative);
    square = square + (15'(magnitude & {7{negative}}) << 1);
    for (int i = 0; i < 7; i++) begin
      square = square + (15'(magnitude[i]) << (2 * i));
      for (int j = 0; j < 7; j++)
        if (j > i)
          square = square + (15'(magnitude[i] & magnitude[j]) << (i + j + 1));
    end
  end

endmodule
