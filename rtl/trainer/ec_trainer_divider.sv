// Trainer divider

module ec_trainer_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [63:0]        dividend,
  input  logic               negative,
  input  logic [31:0]        divisor,
  output logic               done,
  output logic signed [31:0] quotient
);

  logic [31:0] remainder;
  logic [30:0] remaining_bits;
  logic [30:0] quotient_bits;
  logic [31:0] divisor_held;
  logic        negative_held;
  logic        overflow;
  logic [4:0]  count;
  logic        running;
  logic [32:0] trial;

  // Restoring division, one quotient bit a cycle. A dividend whose top 33 bits
  // reach the divisor would need more than 31 bits, so it saturates at once.
  assign trial = {remainder, remaining_bits[30]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder      <= '0;
      remaining_bits <= '0;
      quotient_bits  <= '0;
      divisor_held   <= '0;
      negative_held  <= 1'b0;
      overflow       <= 1'b0;
      count          <= '0;
      running        <= 1'b0;
    end else begin
      if (start) begin
        overflow       <= dividend[63:31] >= {1'b0, divisor};
        remainder      <= dividend[62:31];
        remaining_bits <= dividend[30:0];
        divisor_held   <= divisor;
        negative_held  <= negative;
        quotient_bits  <= '0;
        count          <= 5'd31;
        running        <= 1'b1;
      end else if (running && count != 5'd0) begin
        if (trial >= {1'b0, divisor_held}) begin
          remainder     <= 32'(trial - {1'b0, divisor_held});
          quotient_bits <= {quotient_bits[29:0], 1'b1};
        end else begin
          remainder     <= trial[31:0];
          quotient_bits <= {quotient_bits[29:0], 1'b0};
        end
        remaining_bits <= {remaining_bits[29:0], 1'b0};
        count          <= count - 5'd1;
      end else if (running) begin
        running <= 1'b0;
      end
    end
  end

  // Quotient in the last cycle, registered by the caller
  assign done = running && count == 5'd0;

  always_comb begin
    if (overflow) begin
      quotient = negative_held ? -32'sh7fffffff : 32'sh7fffffff;
    end else begin
      quotient = negative_held ? -$signed({1'b0, quotient_bits}) : $signed({1'b0, quotient_bits});
    end
  end

endmodule
