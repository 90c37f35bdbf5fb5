// Training sequence generator

module ec_train_sequence (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       advance,
  output logic [4:0] code
);

  logic [14:0] state;
  logic [14:0] next_state;

  // Step the LFSR five times per symbol
  always_comb begin
    next_state = state;
    for (int step = 0; step < 5; step++) begin
      next_state = {next_state[13:0], next_state[14] ^ next_state[13]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 15'h7fff;
    end else if (restart) begin
      state <= 15'h7fff;
    end else if (advance) begin
      state <= next_state;
    end
  end

  // Code of the symbol that the next advance produces
  assign code = next_state[4:0];

endmodule
