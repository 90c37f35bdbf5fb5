// Trainer update column

module ec_trainer_column #(
  parameter int COLUMNS = 2,
  parameter int INDEX   = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  // Group sequencing
  input  logic               group_active,
  input  logic [5:0]         cycle,
  input  logic [7:0]         group,
  input  logic               sums_clear,

  // Scalar of the step that this cycle's update uses
  output logic [3:0]         scalar_select,
  input  logic signed [31:0] pass_scalar,

  // Neighbour entries and regressor
  input  logic signed [31:0] k_previous,
  input  logic signed [31:0] g_previous,
  output logic signed [31:0] k_old_high,
  output logic signed [31:0] g_old_high,
  input  logic signed [5:0]  amplitude_new [3],
  input  logic signed [5:0]  amplitude_old [3],

  // Read words from the SRAMs, per vector
  input  logic [4:0]         fetch_valid,
  input  logic [1:0]         fetch_column [5],
  input  logic [63:0]        fetch_data [5],

  // Words for the SRAMs
  output logic [63:0]        word_data [5],

  // Inner products
  output logic signed [47:0] sums [9],

  // Scalar operations, used in column 0 only
  input  logic               scalar_issue,
  input  logic               scalar_first,
  input  logic               scalar_last,
  input  logic               scalar_negate,
  input  logic signed [31:0] scalar_init,
  input  logic [5:0]         scalar_init_shift,
  input  logic signed [31:0] scalar_a,
  input  logic signed [31:0] scalar_b,
  input  logic [4:0]         scalar_round,
  input  logic [4:0]         scalar_tag,
  output logic               scalar_valid,
  output logic [4:0]         scalar_result_tag,
  output logic signed [31:0] scalar_result
);

  localparam logic signed [31:0] ONE = 32'sh2000_0000;

  // Vector kinds
  localparam logic [2:0] V_A = 3'd0;
  localparam logic [2:0] V_B = 3'd1;
  localparam logic [2:0] V_K = 3'd2;
  localparam logic [2:0] V_G = 3'd3;
  localparam logic [2:0] V_W = 3'd4;
  localparam logic [2:0] V_EXTENDED_K = 3'd5;
  localparam logic [2:0] V_EXTENDED_G = 3'd6;
  localparam logic [2:0] V_NONE = 3'd7;

  // Operand kinds for the first factor
  localparam logic [2:0] F_KS = 3'd0;
  localparam logic [2:0] F_GS = 3'd1;
  localparam logic [2:0] F_A = 3'd2;
  localparam logic [2:0] F_B = 3'd3;
  localparam logic [2:0] F_EXTENDED_K = 3'd4;
  localparam logic [2:0] F_EXTENDED_G = 3'd5;
  localparam logic [2:0] F_K = 3'd6;
  localparam logic [2:0] F_G = 3'd7;

  // Scalar selects, decoded by the caller
  localparam logic [3:0] S_ETA1 = 4'd0;
  localparam logic [3:0] S_ETA2 = 4'd1;
  localparam logic [3:0] S_PHI1 = 4'd2;
  localparam logic [3:0] S_PHI2 = 4'd3;
  localparam logic [3:0] S_RHO = 4'd4;
  localparam logic [3:0] S_SIGMA1 = 4'd5;
  localparam logic [3:0] S_SIGMA2 = 4'd6;
  localparam logic [3:0] S_KAPPA1 = 4'd7;
  localparam logic [3:0] S_KAPPA2 = 4'd8;
  localparam logic [3:0] S_E1 = 4'd9;
  localparam logic [3:0] S_E2 = 4'd10;

  // Operation kinds, which fix both shifts
  localparam logic [2:0] OP_A = 3'd0;
  localparam logic [2:0] OP_GAIN = 3'd1;
  localparam logic [2:0] OP_B = 3'd2;
  localparam logic [2:0] OP_SPLIT = 3'd3;
  localparam logic [2:0] OP_W = 3'd4;

  // Working entries, low and high half of each word
  logic signed [31:0] a_reg [2];
  logic signed [31:0] b_reg [2];
  logic signed [31:0] k_reg [2];
  logic signed [31:0] g_reg [2];
  logic signed [31:0] w_reg [2];
  logic signed [31:0] extended_k [2];
  logic signed [31:0] extended_g [2];

  // Decoded operation of this cycle
  logic       mac_issue;
  logic       mac_first;
  logic       mac_last;
  logic       mac_negate;
  logic [2:0] factor;
  logic [2:0] init_kind;
  logic [2:0] op_kind;
  logic [2:0] dest;
  logic       half;
  logic       inner_issue;
  logic [2:0] inner_kind;
  logic       inner_half;
  logic       inner_old;
  logic       inner_offset;
  logic [3:0] inner_sum;

  always_comb begin
    mac_issue     = 1'b0;
    mac_first     = 1'b0;
    mac_last      = 1'b0;
    mac_negate    = 1'b0;
    factor        = F_KS;
    scalar_select = S_ETA1;
    init_kind     = V_NONE;
    op_kind       = OP_A;
    dest          = V_NONE;
    half          = 1'b0;
    inner_issue      = 1'b0;
    inner_kind       = V_A;
    inner_half       = 1'b0;
    inner_old        = 1'b0;
    inner_offset     = 1'b0;
    inner_sum        = 4'd0;

    // Update schedule of one group. A result can be used four cycles after
    // its last product is issued.
    case (cycle)
      6'd0, 6'd2: begin
        {mac_issue, mac_first, mac_negate} = 3'b111;
        {factor, scalar_select, init_kind, op_kind} = {F_KS, S_ETA1, V_A, OP_A};
        half = cycle == 6'd2;
      end
      6'd1, 6'd3: begin
        {mac_issue, mac_last} = 2'b11;
        {factor, scalar_select, op_kind, dest} = {F_GS, S_ETA2, OP_A, V_A};
        half = cycle == 6'd3;
      end
      6'd5, 6'd7: begin
        {mac_issue, mac_first, mac_last} = 3'b111;
        {factor, scalar_select, init_kind, op_kind, dest} = {F_A, S_PHI1, V_EXTENDED_K, OP_GAIN, V_EXTENDED_K};
        half = cycle == 6'd7;
      end
      6'd6, 6'd8: begin
        {mac_issue, mac_first, mac_last} = 3'b111;
        {factor, scalar_select, init_kind, op_kind, dest} = {F_A, S_PHI2, V_EXTENDED_G, OP_GAIN, V_EXTENDED_G};
        half = cycle == 6'd8;
      end
      6'd9, 6'd12: begin
        {mac_issue, mac_first} = 2'b11;
        {factor, scalar_select, op_kind} = {F_B, S_RHO, OP_B};
        half = cycle == 6'd12;
      end
      6'd10, 6'd13: begin
        {mac_issue, mac_negate} = 2'b11;
        {factor, scalar_select, op_kind} = {F_EXTENDED_K, S_SIGMA1, OP_B};
        half = cycle == 6'd13;
      end
      6'd11, 6'd14: begin
        {mac_issue, mac_last} = 2'b11;
        {factor, scalar_select, op_kind, dest} = {F_EXTENDED_G, S_SIGMA2, OP_B, V_B};
        half = cycle == 6'd14;
      end
      6'd15, 6'd18: begin
        {mac_issue, mac_first, mac_last, mac_negate} = 4'b1111;
        {factor, scalar_select, init_kind, op_kind, dest} = {F_B, S_KAPPA1, V_EXTENDED_K, OP_SPLIT, V_K};
        half = cycle == 6'd18;
      end
      6'd16, 6'd19: begin
        {mac_issue, mac_first, mac_last, mac_negate} = 4'b1111;
        {factor, scalar_select, init_kind, op_kind, dest} = {F_B, S_KAPPA2, V_EXTENDED_G, OP_SPLIT, V_G};
        half = cycle == 6'd19;
      end
      6'd20, 6'd22: begin
        {mac_issue, mac_first} = 2'b11;
        {factor, scalar_select, init_kind, op_kind} = {F_K, S_E1, V_W, OP_W};
        half = cycle == 6'd22;
      end
      6'd21, 6'd23: begin
        {mac_issue, mac_last, mac_negate} = 3'b111;
        {factor, scalar_select, op_kind, dest} = {F_G, S_E2, OP_W, V_W};
        half = cycle == 6'd23;
      end
      default: begin
      end
    endcase

    // Inner product schedule of one group
    case (cycle)
      6'd5, 6'd6, 6'd7, 6'd8: begin
        inner_issue = 1'b1;
        inner_kind  = V_A;
        inner_half  = cycle >= 6'd7;
        inner_old   = cycle == 6'd6 || cycle == 6'd8;
        inner_sum   = inner_old ? 4'd1 : 4'd0;
      end
      6'd15, 6'd16, 6'd18, 6'd19: begin
        inner_issue = 1'b1;
        inner_kind  = V_B;
        inner_half  = cycle >= 6'd18;
        inner_old   = cycle == 6'd16 || cycle == 6'd19;
        inner_sum   = inner_old ? 4'd3 : 4'd2;
      end
      6'd20, 6'd23: begin
        inner_issue  = 1'b1;
        inner_kind   = V_K;
        inner_half   = cycle == 6'd23;
        inner_offset = 1'b1;
        inner_sum    = 4'd4;
      end
      6'd21, 6'd24: begin
        inner_issue  = 1'b1;
        inner_kind   = V_G;
        inner_half   = cycle == 6'd24;
        inner_offset = 1'b1;
        inner_sum    = 4'd5;
      end
      6'd22, 6'd25: begin
        inner_issue  = 1'b1;
        inner_kind   = V_G;
        inner_half   = cycle == 6'd25;
        inner_old    = 1'b1;
        inner_offset = 1'b1;
        inner_sum    = 4'd6;
      end
      6'd26, 6'd27, 6'd28, 6'd29: begin
        inner_issue = 1'b1;
        inner_kind  = V_W;
        inner_half  = cycle >= 6'd28;
        inner_old   = cycle == 6'd27 || cycle == 6'd29;
        inner_sum   = inner_old ? 4'd8 : 4'd7;
      end
      default: begin
      end
    endcase

    if (!group_active) begin
      mac_issue   = 1'b0;
      inner_issue = 1'b0;
    end
  end

  // Select the operands
  logic signed [31:0] k_shifted [2];
  logic signed [31:0] g_shifted [2];

  assign k_shifted[0] = k_previous;
  assign k_shifted[1] = k_reg[0];
  assign g_shifted[0] = g_previous;
  assign g_shifted[1] = g_reg[0];

  logic signed [31:0] operand_a;
  logic signed [31:0] operand_b;
  logic signed [31:0] init_value;
  logic [5:0]         init_shift;
  logic [4:0]         round_shift;

  always_comb begin
    case (factor)
      F_KS:         operand_a = k_shifted[half];
      F_GS:         operand_a = g_shifted[half];
      F_A:          operand_a = a_reg[half];
      F_B:          operand_a = b_reg[half];
      F_EXTENDED_K: operand_a = extended_k[half];
      F_EXTENDED_G: operand_a = extended_g[half];
      F_K:          operand_a = k_reg[half];
      default:      operand_a = g_reg[half];
    endcase

    operand_b = pass_scalar;

    // The gain steps start from the shifted gains, the split from K and G
    case (init_kind)
      V_A:          init_value = a_reg[half];
      V_W:          init_value = w_reg[half];
      V_EXTENDED_K: init_value = (op_kind == OP_GAIN) ? k_shifted[half] : extended_k[half];
      V_EXTENDED_G: init_value = (op_kind == OP_GAIN) ? g_shifted[half] : extended_g[half];
      default:      init_value = '0;
    endcase

    case (op_kind)
      OP_A: begin
        init_shift  = 6'd24;
        round_shift = 5'd24;
      end
      OP_GAIN: begin
        init_shift  = 6'd27;
        round_shift = 5'd27;
      end
      OP_B: begin
        init_shift  = 6'd0;
        round_shift = 5'd24;
      end
      OP_SPLIT: begin
        init_shift  = 6'd29;
        round_shift = 5'd29;
      end
      default: begin
        init_shift  = 6'd24;
        round_shift = 5'd24;
      end
    endcase
  end

  // Multiply-accumulate, shared with the scalar unit in column 0
  logic               result_valid;
  logic [4:0]         result_tag;
  logic signed [31:0] result;

  ec_trainer_mac u_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (scalar_issue | mac_issue),
    .first        (scalar_issue ? scalar_first : mac_first),
    .last         (scalar_issue ? scalar_last : mac_last),
    .negate       (scalar_issue ? scalar_negate : mac_negate),
    .init_value   (scalar_issue ? scalar_init : init_value),
    .init_shift   (scalar_issue ? scalar_init_shift : init_shift),
    .operand_a    (scalar_issue ? scalar_a : operand_a),
    .operand_b    (scalar_issue ? scalar_b : operand_b),
    .round_shift  (scalar_issue ? scalar_round : round_shift),
    .tag          (scalar_issue ? scalar_tag : {1'b0, dest, half}),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result       (result)
  );

  assign scalar_valid      = result_valid & result_tag[4];
  assign scalar_result_tag = result_tag;
  assign scalar_result     = result;

  // Entries at and past the order are held fixed
  logic [7:0] word;
  logic       last_word;
  logic       past_last;
  logic       result_half;

  assign word        = 8'(32'(group) * COLUMNS + INDEX);
  assign last_word   = word == 8'd132;
  assign past_last   = word > 8'd132;
  assign result_half = result_tag[0];

  logic signed [31:0] b_result;
  logic               zero_result;

  always_comb begin
    zero_result = last_word | past_last;
    if (past_last || (last_word && result_half)) begin
      b_result = '0;
    end else if (last_word) begin
      b_result = ONE;
    end else begin
      b_result = result;
    end
  end

  // Load the next words once the current ones are written and dead
  logic [4:0] load;

  always_comb begin
    for (int vec = 0; vec < 5; vec++) begin
      load[vec] = fetch_valid[vec] && 32'(fetch_column[vec]) == INDEX;
    end
  end

  // Write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        a_reg[h]      <= '0;
        b_reg[h]      <= '0;
        k_reg[h]      <= '0;
        g_reg[h]      <= '0;
        w_reg[h]      <= '0;
        extended_k[h] <= '0;
        extended_g[h] <= '0;
      end
      k_old_high <= '0;
      g_old_high <= '0;
    end else begin
      if (result_valid && !result_tag[4]) begin
        case (result_tag[3:1])
          V_A:          a_reg[result_half] <= result;
          V_B:          b_reg[result_half] <= b_result;
          V_K:          k_reg[result_half] <= zero_result ? '0 : result;
          V_G:          g_reg[result_half] <= zero_result ? '0 : result;
          V_W:          w_reg[result_half] <= zero_result ? '0 : result;
          V_EXTENDED_K: extended_k[result_half] <= result;
          V_EXTENDED_G: extended_g[result_half] <= result;
          default: begin
          end
        endcase
      end
      if (load[0]) begin
        a_reg <= '{fetch_data[0][31:0], fetch_data[0][63:32]};
      end
      if (load[1]) begin
        b_reg <= '{fetch_data[1][31:0], fetch_data[1][63:32]};
      end
      if (load[2]) begin
        k_reg      <= '{fetch_data[2][31:0], fetch_data[2][63:32]};
        k_old_high <= fetch_data[2][63:32];
      end
      if (load[3]) begin
        g_reg      <= '{fetch_data[3][31:0], fetch_data[3][63:32]};
        g_old_high <= fetch_data[3][63:32];
      end
      if (load[4]) begin
        w_reg <= '{fetch_data[4][31:0], fetch_data[4][63:32]};
      end
    end
  end

  assign word_data[0] = {a_reg[1], a_reg[0]};
  assign word_data[1] = {b_reg[1], b_reg[0]};
  assign word_data[2] = {k_reg[1], k_reg[0]};
  assign word_data[3] = {g_reg[1], g_reg[0]};
  assign word_data[4] = {w_reg[1], w_reg[0]};

  // Regressor products
  logic signed [31:0] inner_value;
  logic signed [5:0]  inner_amplitude;

  always_comb begin
    case (inner_kind)
      V_A:     inner_value = a_reg[inner_half];
      V_B:     inner_value = b_reg[inner_half];
      V_K:     inner_value = k_reg[inner_half];
      V_G:     inner_value = g_reg[inner_half];
      default: inner_value = w_reg[inner_half];
    endcase
    if (inner_old) begin
      inner_amplitude = amplitude_old[32'(inner_half) + 32'(inner_offset)];
    end else begin
      inner_amplitude = amplitude_new[32'(inner_half) + 32'(inner_offset)];
    end
  end

  logic               inner_valid_0;
  logic [3:0]         inner_sum_0;
  logic signed [31:0] inner_value_0;
  logic signed [5:0]  inner_amplitude_0;
  logic               inner_valid_1;
  logic [3:0]         inner_sum_1;
  logic signed [37:0] inner_product_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_valid_0     <= 1'b0;
      inner_sum_0       <= '0;
      inner_value_0     <= '0;
      inner_amplitude_0 <= '0;
      inner_valid_1     <= 1'b0;
      inner_sum_1       <= '0;
      inner_product_1   <= '0;
    end else begin
      inner_valid_0     <= inner_issue;
      inner_sum_0       <= inner_sum;
      inner_value_0     <= inner_value;
      inner_amplitude_0 <= inner_amplitude;
      inner_valid_1     <= inner_valid_0;
      inner_sum_1       <= inner_sum_0;
      inner_product_1   <= 38'(inner_value_0) * 38'(inner_amplitude_0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 9; s++) begin
        sums[s] <= '0;
      end
    end else if (sums_clear) begin
      for (int s = 0; s < 9; s++) begin
        sums[s] <= '0;
      end
    end else if (inner_valid_1) begin
      for (int s = 0; s < 9; s++) begin
        if (inner_sum_1 == 4'(s)) begin
          sums[s] <= sums[s] + 48'(inner_product_1);
        end
      end
    end
  end

endmodule
