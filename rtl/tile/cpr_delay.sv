// Pipeline delay

module cpr_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int i = 1; i < STAGES; i++)
      stage[i] <= stage[i-1];
  end

  assign data_out = stage[STAGES-1];

endmodule
