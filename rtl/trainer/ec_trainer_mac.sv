// Trainer multiply-accumulate

module ec_trainer_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic               first,
  input  logic               last,
  input  logic               negate,
  input  logic signed [31:0] init_value,
  input  logic [5:0]         init_shift,
  input  logic signed [31:0] operand_a,
  input  logic signed [31:0] operand_b,
  input  logic [4:0]         round_shift,
  input  logic [4:0]         tag,
  output logic               result_valid,
  output logic [4:0]         result_tag,
  output logic signed [31:0] result
);

  localparam int ACCUMULATOR = 68;

  // Operand registers
  logic               issue_0;
  logic               first_0;
  logic               last_0;
  logic               negate_0;
  logic signed [31:0] a_0;
  logic signed [31:0] b_0;
  logic signed [31:0] init_0;
  logic [5:0]         init_shift_0;
  logic [4:0]         round_0;
  logic [4:0]         tag_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_0      <= 1'b0;
      first_0      <= 1'b0;
      last_0       <= 1'b0;
      negate_0     <= 1'b0;
      a_0          <= '0;
      b_0          <= '0;
      init_0       <= '0;
      init_shift_0 <= '0;
      round_0      <= '0;
      tag_0        <= '0;
    end else begin
      issue_0      <= issue;
      first_0      <= first;
      last_0       <= last;
      negate_0     <= negate;
      a_0          <= operand_a;
      b_0          <= operand_b;
      init_0       <= init_value;
      init_shift_0 <= init_shift;
      round_0      <= round_shift;
      tag_0        <= tag;
    end
  end

  // Multiply
  logic               issue_1;
  logic               first_1;
  logic               last_1;
  logic               negate_1;
  logic signed [63:0] product_1;
  logic signed [31:0] init_1;
  logic [5:0]         init_shift_1;
  logic [4:0]         round_1;
  logic [4:0]         tag_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_1  <= 1'b0;
      first_1  <= 1'b0;
      last_1   <= 1'b0;
      negate_1 <= 1'b0;
      product_1 <= '0;
      init_1   <= '0;
      init_shift_1 <= '0;
      round_1  <= '0;
      tag_1    <= '0;
    end else begin
      issue_1  <= issue_0;
      first_1  <= first_0;
      last_1   <= last_0;
      negate_1 <= negate_0;
      product_1 <= 64'(a_0) * 64'(b_0);
      init_1   <= init_0;
      init_shift_1 <= init_shift_0;
      round_1  <= round_0;
      tag_1    <= tag_0;
    end
  end

  // Accumulate, subtracting by inverting with a carry in. The first product
  // of a chain also adds half an output LSB, so the result needs no rounding
  // adder. The bit is free because every start value is shifted at least as
  // far as the result.
  logic signed [ACCUMULATOR-1:0] acc_2;
  logic signed [ACCUMULATOR-1:0] base;
  logic signed [ACCUMULATOR-1:0] addend;

  always_comb begin
    if (first_1) begin
      base = (ACCUMULATOR'(init_1) <<< init_shift_1) | (ACCUMULATOR'(1) << (round_1 - 5'd1));
    end else begin
      base = acc_2;
    end
    addend = ACCUMULATOR'(product_1) ^ {ACCUMULATOR{negate_1}};
  end

  logic                  last_2;
  logic [4:0]            round_2;
  logic [4:0]            tag_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_2  <= 1'b0;
      acc_2   <= '0;
      round_2 <= '0;
      tag_2   <= '0;
    end else begin
      last_2 <= issue_1 & last_1;
      if (issue_1) begin
        acc_2 <= base + addend + ACCUMULATOR'(negate_1);
      end
      round_2 <= round_1;
      tag_2   <= tag_1;
    end
  end

  // Shift to the result format
  logic signed [ACCUMULATOR-1:0] shifted;

  always_comb begin
    case (round_2)
      5'd21:   shifted = acc_2 >>> 21;
      5'd24:   shifted = acc_2 >>> 24;
      5'd27:   shifted = acc_2 >>> 27;
      5'd29:   shifted = acc_2 >>> 29;
      default: shifted = acc_2 >>> 31;
    endcase
  end

  // Saturate into the destination register of the caller
  assign result_valid = last_2;
  assign result_tag   = tag_2;

  always_comb begin
    if (shifted > ACCUMULATOR'(32'sh7fffffff)) begin
      result = 32'sh7fffffff;
    end else if (shifted < -ACCUMULATOR'(33'sh80000000)) begin
      result = -32'sh80000000;
    end else begin
      result = shifted[31:0];
    end
  end

endmodule
