// Raw seed angle

module cpr_seed_angle (
  input  logic               clk,
  input  logic               reset_n,
  input  logic        [4:0]  total_count,
  input  logic signed [20:0] total_real,
  input  logic signed [20:0] total_imag,
  output logic        [10:0] seed_raw
);

  // Register the CORDIC after every second step
  localparam int CORDIC_LATENCY = 7;
  localparam logic [13:0] STAGE_END = 14'b10_1010_1010_1010;

  logic                      total_valid;
  logic [CORDIC_LATENCY-1:0] valid_pipe;
  logic [11:0]               angle;
  logic                      seed_valid;
  logic [9:0]                seed;

  // Accept windows with a ring symbol and a nonzero sum
  assign total_valid = total_count != '0 && (total_real != '0 || total_imag != '0);

  // Take the angle of minus the total
  cpr_vector_cordic #(
    .WIDTH     (21),
    .NEGATE    (1'b1),
    .STAGE_END (STAGE_END)
  ) u_cordic (
    .clk    (clk),
    .x_in   (total_real),
    .y_in   (total_imag),
    .offset (12'd0),
    .angle  (angle)
  );

  // Carry the valid along the CORDIC
  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[CORDIC_LATENCY-2:0], total_valid};
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      seed_valid <= 1'b0;
    else
      seed_valid <= valid_pipe[CORDIC_LATENCY-1];
  end

  // Divide by four
  always_ff @(posedge clk) begin
    seed <= valid_pipe[CORDIC_LATENCY-1] ? angle[11:2] : '0;
  end

  assign seed_raw = {seed_valid, seed};

endmodule
