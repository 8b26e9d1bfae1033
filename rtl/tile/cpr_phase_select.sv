// Least distance of the test phases

module cpr_phase_select #(
  parameter int NUM_TEST_PHASES = 4
) (
  input  logic                          clk,
  input  logic [18*NUM_TEST_PHASES-1:0] distances,
  output logic signed [2:0]             best_phase
);

  localparam int LOWEST = -(NUM_TEST_PHASES / 2);

  logic [17:0]                distance [NUM_TEST_PHASES];
  logic [NUM_TEST_PHASES-1:0] wins;
  logic signed [2:0]          winner;

  // Compare every pair, ties going to the lower phase
  for (genvar i = 0; i < NUM_TEST_PHASES; i++) begin : g_phase
    logic [NUM_TEST_PHASES-1:0] beats;

    assign distance[i] = distances[18*i +: 18];

    for (genvar j = 0; j < NUM_TEST_PHASES; j++) begin : g_rival
      if (j < i) begin : g_lower
        assign beats[j] = distance[i] < distance[j];
      end else begin : g_upper
        assign beats[j] = distance[i] <= distance[j];
      end
    end

    assign wins[i] = &beats;
  end

  // Encode the winner as m
  always_comb begin
    winner = '0;
    for (int i = 0; i < NUM_TEST_PHASES; i++)
      if (wins[i])
        winner = 3'(LOWEST + i);
  end

  always_ff @(posedge clk) begin
    best_phase <= winner;
  end

endmodule
