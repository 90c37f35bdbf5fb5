// Coefficient trainer

module ec_trainer #(
  parameter int COLUMNS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [9:0]  window,
  input  logic        cap_valid,
  input  logic [13:0] cap_data,
  output logic        cap_ready,
  output logic        busy,
  output logic        done,
  output logic [15:0] symbol_cycles,
  output logic [9:0]  progress,
  output logic        ld_valid,
  output logic [11:0] ld_addr,
  output logic [7:0]  ld_wdata,
  input  logic        ld_ready
);

  localparam int WORDS = 133;
  localparam int GROUPS = (WORDS + COLUMNS - 1) / COLUMNS;
  localparam int SPAN = 2 * COLUMNS + 1;
  localparam int PROLOGUE_LAST = 7;
  localparam int GROUP_LAST = (COLUMNS == 3) ? 30 : 29;
  localparam int EPILOGUE_LAST = 3;
  localparam int SCALAR_LAST = 127;
  localparam logic [7:0] W_BASE_LOW = 8'd133;
  localparam logic [7:0] W_BASE_HIGH = 8'd66;
  localparam logic [7:0] CAPTURE_BASE = 8'hc0;
  localparam int WRITE_START [5] = '{7, 18, 22, 23, 27};
  localparam int READ_START [4] = '{7 + COLUMNS, 18 + COLUMNS, 22 + COLUMNS, 23 + COLUMNS};

  // Scalar result tags
  localparam logic [4:0] T_EPS1 = 5'h10;
  localparam logic [4:0] T_EPS2 = 5'h11;
  localparam logic [4:0] T_LAST_A = 5'h12;
  localparam logic [4:0] T_ENERGY = 5'h13;
  localparam logic [4:0] T_KAPPA1 = 5'h14;
  localparam logic [4:0] T_KAPPA2 = 5'h15;
  localparam logic [4:0] T_DEN = 5'h16;
  localparam logic [4:0] T_SIGMA1 = 5'h17;
  localparam logic [4:0] T_SIGMA2 = 5'h18;

  typedef enum logic [3:0] {
    IDLE,
    SETUP_FORWARD,
    SETUP_BACKWARD,
    PROLOGUE,
    GROUP,
    EPILOGUE,
    WAIT_CAPTURE,
    SCALAR,
    LOAD_READ,
    LOAD_WAIT,
    LOAD_CONVERT,
    LOAD_SEND,
    FINISH
  } state_t;

  state_t state;

  // Window and first step of the recursion
  logic [9:0]         length;
  logic signed [11:0] first_time;
  logic signed [11:0] step;
  logic               step_in_window;
  logic               init_pass;
  logic [9:0]         count;
  logic [5:0]         cycle;
  logic [7:0]         group;
  logic [7:0]         scalar_cycle;
  logic [15:0]        step_count;

  logic [9:0] window_clamped;

  always_comb begin
    if (window == 10'd0 || window > 10'd512) begin
      window_clamped = 10'd512;
    end else if (window < 10'd64) begin
      window_clamped = 10'd64;
    end else begin
      window_clamped = window;
    end
  end

  assign step_in_window = step >= $signed(12'd512 - {2'd0, length});

  // Capture staging
  logic [13:0] stage [3];
  logic [1:0]  stage_slot;
  logic [9:0]  captured;
  logic        capture_pending;
  logic [6:0]  capture_word;
  logic [63:0] capture_data;
  logic [7:0]  written_words;
  logic        capture_granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        stage[i] <= '0;
      end
      stage_slot      <= '0;
      captured        <= '0;
      capture_pending <= 1'b0;
      capture_word    <= '0;
      capture_data    <= '0;
      written_words   <= '0;
    end else if (start && !busy) begin
      stage_slot      <= '0;
      captured        <= '0;
      capture_pending <= 1'b0;
      written_words   <= '0;
    end else begin
      if (capture_granted) begin
        capture_pending <= 1'b0;
        written_words   <= written_words + 8'd1;
      end
      if (busy && cap_valid && captured != 10'd512) begin
        captured   <= captured + 10'd1;
        stage_slot <= stage_slot + 2'd1;
        if (stage_slot == 2'd3) begin
          capture_pending <= 1'b1;
          capture_word    <= captured[8:2];
          capture_data    <= {2'b0, cap_data, 2'b0, stage[2], 2'b0, stage[1], 2'b0, stage[0]};
        end else begin
          stage[stage_slot] <= cap_data;
        end
      end
    end
  end

  // Take a sample only where no pending word can be replaced before its
  // write. The hub paces its zero samples after an abort by this.
  assign cap_ready = !(capture_pending && stage_slot == 2'd3);

  // Check that no capture word is replaced before its write
  assert property (@(posedge clk) disable iff (!rst_n)
    !(busy && cap_valid && captured != 10'd512 && !cap_ready && !capture_granted));

  // Regressor streams
  logic               head_restart;
  logic               head_forward;
  logic               old_head_backward;
  logic               walk_begin;
  logic               walk_step;
  logic [2:0]         walk_fill;
  logic               group_load;
  logic signed [5:0]  amplitude_new [SPAN];
  logic signed [5:0]  amplitude_old [SPAN];

  ec_trainer_regressor #(.COLUMNS(COLUMNS)) u_new_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (head_restart),
    .head_forward  (head_forward),
    .head_backward (1'b0),
    .first_time    (first_time),
    .walk_begin    (walk_begin),
    .walk_step     (walk_step),
    .fill          (walk_fill),
    .group_load    (group_load),
    .amplitude     (amplitude_new)
  );

  ec_trainer_regressor #(.COLUMNS(COLUMNS)) u_old_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (head_restart),
    .head_forward  (head_forward),
    .head_backward (old_head_backward),
    .first_time    (first_time),
    .walk_begin    (walk_begin),
    .walk_step     (walk_step),
    .fill          (walk_fill),
    .group_load    (group_load),
    .amplitude     (amplitude_old)
  );

  // Scalar registers
  logic signed [31:0] eta1;
  logic signed [31:0] eta2;
  logic signed [31:0] zeta1;
  logic signed [31:0] zeta2;
  logic signed [31:0] m11;
  logic signed [31:0] m12;
  logic signed [31:0] m22;
  logic signed [31:0] error1;
  logic signed [31:0] error2;
  logic signed [31:0] eps1;
  logic signed [31:0] eps2;
  logic signed [31:0] energy;
  logic signed [31:0] phi1;
  logic signed [31:0] phi2;
  logic signed [31:0] last_a;
  logic signed [31:0] last_k;
  logic signed [31:0] last_g;
  logic signed [31:0] next_a;
  logic signed [31:0] kappa1;
  logic signed [31:0] kappa2;
  logic signed [31:0] den;
  logic signed [31:0] rho;
  logic signed [31:0] sigma1;
  logic signed [31:0] sigma2;
  logic signed [13:0] sample1;

  // Columns
  logic               group_active;
  logic               sums_clear;
  logic [4:0]         fetch_valid;
  logic [1:0]         fetch_column [5];
  logic [63:0]        fetch_data [5];
  logic [63:0]        word_data [COLUMNS][5];
  logic signed [47:0] sums [COLUMNS][9];
  logic signed [31:0] k_old_high [COLUMNS];
  logic signed [31:0] g_old_high [COLUMNS];
  logic signed [31:0] k_carry;
  logic signed [31:0] g_carry;
  logic               scalar_issue;
  logic               scalar_first;
  logic               scalar_last;
  logic               scalar_negate;
  logic signed [31:0] scalar_init;
  logic [5:0]         scalar_init_shift;
  logic signed [31:0] scalar_a;
  logic signed [31:0] scalar_b;
  logic [4:0]         scalar_round;
  logic [4:0]         scalar_tag;
  logic               scalar_valid [COLUMNS];
  logic [4:0]         scalar_result_tag [COLUMNS];
  logic signed [31:0] scalar_result [COLUMNS];
  logic [3:0]         scalar_select [COLUMNS];
  logic signed [31:0] pass_scalar;

  for (genvar col = 0; col < COLUMNS; col++) begin : g_column
    logic signed [5:0] column_new [3];
    logic signed [5:0] column_old [3];
    logic signed [31:0] k_previous;
    logic signed [31:0] g_previous;

    for (genvar e = 0; e < 3; e++) begin : g_amplitude
      assign column_new[e] = amplitude_new[2 * col + e];
      assign column_old[e] = amplitude_old[2 * col + e];
    end

    if (col == 0) begin : g_first
      assign k_previous = k_carry;
      assign g_previous = g_carry;
    end else begin : g_next
      assign k_previous = k_old_high[col-1];
      assign g_previous = g_old_high[col-1];
    end

    ec_trainer_column #(.COLUMNS(COLUMNS), .INDEX(col)) u_column (
      .clk               (clk),
      .rst_n             (rst_n),
      .group_active      (group_active),
      .cycle             (cycle),
      .group             (group),
      .sums_clear        (sums_clear),
      .scalar_select     (scalar_select[col]),
      .pass_scalar       (pass_scalar),
      .k_previous        (k_previous),
      .g_previous        (g_previous),
      .k_old_high        (k_old_high[col]),
      .g_old_high        (g_old_high[col]),
      .amplitude_new     (column_new),
      .amplitude_old     (column_old),
      .fetch_valid       (fetch_valid),
      .fetch_column      (fetch_column),
      .fetch_data        (fetch_data),
      .word_data         (word_data[col]),
      .sums              (sums[col]),
      .scalar_issue      (col == 0 ? scalar_issue : 1'b0),
      .scalar_first      (scalar_first),
      .scalar_last       (scalar_last),
      .scalar_negate     (scalar_negate),
      .scalar_init       (scalar_init),
      .scalar_init_shift (scalar_init_shift),
      .scalar_a          (scalar_a),
      .scalar_b          (scalar_b),
      .scalar_round      (scalar_round),
      .scalar_tag        (scalar_tag),
      .scalar_valid      (scalar_valid[col]),
      .scalar_result_tag (scalar_result_tag[col]),
      .scalar_result     (scalar_result[col])
    );
  end

  // Scalar of the pass, chosen by the schedule of column 0
  always_comb begin
    case (scalar_select[0])
      4'd0:    pass_scalar = eta1;
      4'd1:    pass_scalar = eta2;
      4'd2:    pass_scalar = phi1;
      4'd3:    pass_scalar = phi2;
      4'd4:    pass_scalar = rho;
      4'd5:    pass_scalar = sigma1;
      4'd6:    pass_scalar = sigma2;
      4'd7:    pass_scalar = kappa1;
      4'd8:    pass_scalar = kappa2;
      4'd9:    pass_scalar = error1;
      default: pass_scalar = error2;
    endcase
  end

  // Convert one inner product per cycle at the start of the scalar phase. The
  // total over the columns is registered a cycle ahead, from the wait before
  // the phase on, to keep the column adder out of the rounding path.
  logic [3:0]         convert_next;
  logic [3:0]         convert_sum;
  logic signed [47:0] column_total;
  logic signed [47:0] convert_total;
  logic signed [63:0] convert_value;
  logic               convert_likelihood;
  logic signed [63:0] convert_rounded;
  logic signed [63:0] convert_shifted;
  logic signed [31:0] converted;

  always_comb begin
    convert_next = (state == SCALAR) ? scalar_cycle[3:0] + 4'd1 : 4'd0;
    case (convert_next)
      4'd0:    convert_sum = 4'd0;
      4'd1:    convert_sum = 4'd1;
      4'd2:    convert_sum = 4'd4;
      4'd3:    convert_sum = 4'd5;
      4'd4:    convert_sum = 4'd6;
      4'd5:    convert_sum = 4'd2;
      4'd6:    convert_sum = 4'd3;
      4'd7:    convert_sum = 4'd7;
      default: convert_sum = 4'd8;
    endcase
  end

  always_comb begin
    column_total = '0;
    for (int col = 0; col < COLUMNS; col++) begin
      column_total = column_total + sums[col][convert_sum];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_total <= '0;
    end else begin
      convert_total <= column_total;
    end
  end

  always_comb begin
    case (scalar_cycle[3:0])
      4'd7:    convert_value = (64'(sample1) <<< 24) - 64'(convert_total);
      4'd8:    convert_value = -64'(convert_total);
      default: convert_value = 64'(convert_total);
    endcase
    convert_likelihood = scalar_cycle[3:0] >= 4'd2 && scalar_cycle[3:0] <= 4'd4;
    convert_rounded    = convert_value + (convert_likelihood ? 64'sd1024 : 64'sd128);
    convert_shifted    = convert_likelihood ? (convert_rounded >>> 11) : (convert_rounded >>> 8);
    converted          = saturate(convert_shifted);
  end

  function automatic logic signed [31:0] saturate(input logic signed [63:0] value);
    if (value > 64'sh7fffffff) begin
      return 32'sh7fffffff;
    end else if (value < -64'sh80000000) begin
      return -32'sh80000000;
    end
    return value[31:0];
  endfunction

  function automatic logic [31:0] magnitude(input logic signed [31:0] value);
    return value[31] ? 32'(-value) : 32'(value);
  endfunction

  // Divider
  logic               divide_start;
  logic [63:0]        dividend;
  logic               divide_negative;
  logic [31:0]        divisor;
  logic               divide_done;
  logic signed [31:0] quotient;
  logic [1:0]         divide_target;

  ec_trainer_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend),
    .negative (divide_negative),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (quotient)
  );

  // Scalar program of a step. Each result is used four cycles after its last
  // product is issued and a quotient 33 cycles after its start.
  always_comb begin
    scalar_issue      = 1'b0;
    scalar_first      = 1'b0;
    scalar_last       = 1'b0;
    scalar_negate     = 1'b0;
    scalar_init       = '0;
    scalar_init_shift = '0;
    scalar_a          = '0;
    scalar_b          = '0;
    scalar_round      = 5'd24;
    scalar_tag        = T_EPS1;
    divide_start      = 1'b0;
    dividend          = '0;
    divide_negative   = 1'b0;
    divisor           = 32'd1;
    if (state == SCALAR) begin
      case (scalar_cycle)
        // Forward a posteriori errors
        8'd3: begin
          {scalar_issue, scalar_first, scalar_negate} = 3'b111;
          {scalar_init, scalar_init_shift, scalar_a, scalar_b, scalar_round} = {eta1, 6'd21, m11, eta1, 5'd21};
        end
        8'd4: begin
          {scalar_issue, scalar_last} = 2'b11;
          {scalar_a, scalar_b, scalar_round, scalar_tag} = {m12, eta2, 5'd21, T_EPS1};
        end
        8'd5: begin
          {scalar_issue, scalar_first} = 2'b11;
          {scalar_init, scalar_init_shift, scalar_a, scalar_b, scalar_round} = {eta2, 6'd21, m22, eta2, 5'd21};
        end
        8'd6: begin
          {scalar_issue, scalar_last, scalar_negate} = 3'b111;
          {scalar_a, scalar_b, scalar_round, scalar_tag} = {m12, eta1, 5'd21, T_EPS2};
        end
        // Last entry of the new forward predictor
        8'd7: begin
          {scalar_issue, scalar_first, scalar_negate} = 3'b111;
          {scalar_init, scalar_init_shift, scalar_a, scalar_b} = {last_a, 6'd24, last_k, eta1};
        end
        8'd8: begin
          {scalar_issue, scalar_last} = 2'b11;
          {scalar_a, scalar_b, scalar_round, scalar_tag} = {last_g, eta2, 5'd24, T_LAST_A};
        end
        // Forward error energy
        8'd10: begin
          {scalar_issue, scalar_first} = 2'b11;
          {scalar_init, scalar_init_shift, scalar_a, scalar_b, scalar_round} = {energy, 6'd31, eta1, eps1, 5'd31};
        end
        8'd11: begin
          {scalar_issue, scalar_last, scalar_negate} = 3'b111;
          {scalar_a, scalar_b, scalar_round, scalar_tag} = {eta2, eps2, 5'd31, T_ENERGY};
        end
        // Normalized forward errors and the last gain entries
        8'd15: begin
          divide_start    = 1'b1;
          dividend        = 64'(magnitude(eps1)) << 20;
          divide_negative = eps1[31];
          divisor         = energy;
        end
        8'd48: begin
          divide_start    = 1'b1;
          dividend        = 64'(magnitude(eps2)) << 20;
          divide_negative = eps2[31];
          divisor         = energy;
          {scalar_issue, scalar_first, scalar_last} = 3'b111;
          {scalar_init, scalar_init_shift, scalar_a, scalar_b} = {last_k, 6'd27, next_a, phi1};
          {scalar_round, scalar_tag} = {5'd27, T_KAPPA1};
        end
        8'd81: begin
          {scalar_issue, scalar_first, scalar_last} = 3'b111;
          {scalar_init, scalar_init_shift, scalar_a, scalar_b} = {last_g, 6'd27, next_a, phi2};
          {scalar_round, scalar_tag} = {5'd27, T_KAPPA2};
        end
        // Denominator of the backward step and its inverse
        8'd85: begin
          {scalar_issue, scalar_first, scalar_negate} = 3'b111;
          {scalar_init, scalar_init_shift, scalar_a, scalar_b} = {32'sd1, 6'd53, kappa1, zeta1};
        end
        8'd86: begin
          {scalar_issue, scalar_last} = 2'b11;
          {scalar_a, scalar_b, scalar_round, scalar_tag} = {kappa2, zeta2, 5'd24, T_DEN};
        end
        8'd90: begin
          divide_start = 1'b1;
          dividend     = 64'd1 << 53;
          divisor      = den;
        end
        // Scaled backward errors
        8'd123: begin
          {scalar_issue, scalar_first, scalar_last} = 3'b111;
          {scalar_a, scalar_b, scalar_round, scalar_tag} = {rho, zeta1, 5'd24, T_SIGMA1};
        end
        8'd124: begin
          {scalar_issue, scalar_first, scalar_last} = 3'b111;
          {scalar_a, scalar_b, scalar_round, scalar_tag} = {rho, zeta2, 5'd24, T_SIGMA2};
        end
        default: begin
        end
      endcase
    end
  end

  // SRAM ports
  logic        sram_enable [4];
  logic        sram_write [4];
  logic [7:0]  sram_addr [4];
  logic [63:0] sram_wdata [4];
  logic [63:0] sram_rdata [4];
  logic [63:0] read_word [4];
  logic        pass_enable [4];
  logic        pass_write [4];
  logic [7:0]  pass_addr [4];
  logic [63:0] pass_wdata [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_sram
    ec_sram_1p256x64 u_sram (
      .clk    (clk),
      .enable (sram_enable[bank]),
      .write  (sram_write[bank]),
      .addr   (sram_addr[bank]),
      .wdata  (sram_wdata[bank]),
      .rdata  (sram_rdata[bank])
    );

    // Register the read data at the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_word[bank] <= '0;
      end else begin
        read_word[bank] <= sram_rdata[bank];
      end
    end
  end

  // Give a capture write any cycle that the sequencer leaves free
  logic capture_bank;

  assign capture_bank    = capture_word[6];
  assign capture_granted = capture_pending & ~pass_enable[{1'b1, capture_bank}];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      sram_enable[bank] = pass_enable[bank];
      sram_write[bank]  = pass_write[bank];
      sram_addr[bank]   = pass_addr[bank];
      sram_wdata[bank]  = pass_wdata[bank];
    end
    if (capture_granted) begin
      sram_enable[{1'b1, capture_bank}] = 1'b1;
      sram_write[{1'b1, capture_bank}]  = 1'b1;
      sram_addr[{1'b1, capture_bank}]   = CAPTURE_BASE + 8'(capture_word[5:0]);
      sram_wdata[{1'b1, capture_bank}]  = capture_data;
    end
  end

  // Word of w in its SRAM, 0 or 1
  function automatic logic [8:0] w_location(input logic [7:0] word);
    if (word < 8'd67) begin
      return {1'b0, W_BASE_LOW + word};
    end
    return {1'b1, W_BASE_HIGH + word};
  endfunction

  // Pass accesses
  logic        read_hit;
  logic [7:0]  read_word_index;
  logic [8:0]  read_w_location;
  logic [7:0]  write_word;
  logic [8:0]  write_w_location;
  logic        snoop_a;
  logic        snoop_k;
  logic        snoop_g;
  logic signed [31:0] snoop_a_value;
  logic signed [31:0] snoop_k_value;
  logic signed [31:0] snoop_g_value;
  logic        load_fetch;
  logic [8:0]  load_location;
  logic [8:0]  composite;

  // Read tags, two cycles to the working registers
  logic [4:0]  read_valid;
  logic [1:0]  read_column [5];
  logic [4:0]  read_zero;
  logic        read_first_a;
  logic        read_w_high;
  logic [4:0]  tag_valid [2];
  logic [1:0]  tag_column [2][5];
  logic [4:0]  tag_zero [2];
  logic        tag_first_a [2];
  logic        tag_w_high [2];

  always_comb begin
    snoop_a       = 1'b0;
    snoop_k       = 1'b0;
    snoop_g       = 1'b0;
    snoop_a_value = '0;
    snoop_k_value = '0;
    snoop_g_value = '0;
    write_word       = '0;
    write_w_location = '0;
    read_hit         = 1'b0;
    read_word_index  = '0;
    read_w_location  = '0;
    read_valid       = '0;
    read_zero        = '0;
    read_first_a     = 1'b0;
    read_w_high      = 1'b0;
    for (int vec = 0; vec < 5; vec++) begin
      read_column[vec] = '0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      pass_enable[bank] = 1'b0;
      pass_write[bank]  = 1'b0;
      pass_addr[bank]   = '0;
      pass_wdata[bank]  = '0;
    end

    // Reads of the next group's A, B, k and g, once the current words are
    // written, and of the current group's w. The first pass reads nothing and
    // starts from fixed vectors.
    for (int vec = 0; vec < 4; vec++) begin
      for (int col = 0; col < COLUMNS; col++) begin
        read_hit = 1'b0;
        if (state == PROLOGUE && count == 10'(col)) begin
          read_hit        = 1'b1;
          read_word_index = 8'(col);
        end else if (state == GROUP && 32'(cycle) == READ_START[vec] + col && group != 8'(GROUPS - 1)) begin
          read_hit        = 1'b1;
          read_word_index = 8'(32'(group + 8'd1) * COLUMNS + col);
        end
        if (read_hit) begin
          read_valid[vec]  = 1'b1;
          read_column[vec] = 2'(col);
          read_zero[vec]   = init_pass || read_word_index >= 8'(WORDS);
          if (!read_zero[vec]) begin
            pass_enable[vec] = 1'b1;
            pass_addr[vec]   = read_word_index;
          end
          if (vec == 0 && read_word_index == 8'd0) begin
            read_first_a = init_pass;
          end
        end
      end
    end
    for (int col = 0; col < COLUMNS; col++) begin
      if (state == GROUP && cycle == 6'(col)) begin
        read_word_index = 8'(32'(group) * COLUMNS + col);
        read_w_location = w_location(read_word_index);
        read_valid[4]   = 1'b1;
        read_column[4]  = 2'(col);
        read_zero[4]    = init_pass || read_word_index >= 8'(WORDS);
        read_w_high     = read_w_location[8];
        if (!read_zero[4]) begin
          pass_enable[32'(read_w_location[8])] = 1'b1;
          pass_addr[32'(read_w_location[8])]   = read_w_location[7:0];
        end
      end
    end

    // Result writes, each vector from its own start cycle
    for (int vec = 0; vec < 5; vec++) begin
      for (int col = 0; col < COLUMNS; col++) begin
        write_word = 8'(32'(group) * COLUMNS + col);
        write_w_location = w_location(write_word);
        if (state == GROUP && 32'(cycle) == WRITE_START[vec] + col && write_word < 8'(WORDS)) begin
          if (vec < 4) begin
            pass_enable[vec] = 1'b1;
            pass_write[vec]  = 1'b1;
            pass_addr[vec]   = write_word;
            pass_wdata[vec]  = word_data[col][vec];
          end else begin
            pass_enable[32'(write_w_location[8])] = 1'b1;
            pass_write[32'(write_w_location[8])]  = 1'b1;
            pass_addr[32'(write_w_location[8])]   = write_w_location[7:0];
            pass_wdata[32'(write_w_location[8])]  = word_data[col][vec];
          end
          if (vec == 0 && write_word == 8'd132) begin
            snoop_a = 1'b1;
            snoop_a_value = word_data[col][0][31:0];
          end
          if (vec == 2 && write_word == 8'd131) begin
            snoop_k = 1'b1;
            snoop_k_value = word_data[col][2][63:32];
          end
          if (vec == 3 && write_word == 8'd131) begin
            snoop_g = 1'b1;
            snoop_g_value = word_data[col][3][63:32];
          end
        end
      end
    end

    // Capture reads in the scalar phase
    if (state == SCALAR && scalar_cycle == 8'd0 && step_in_window) begin
      pass_enable[32'(step[8]) + 2] = 1'b1;
      pass_addr[32'(step[8]) + 2]   = CAPTURE_BASE + 8'(step[7:2]);
    end

    // Weight reads of the load
    load_location = w_location(composite[8:1]);
    if (load_fetch) begin
      pass_enable[32'(load_location[8])] = 1'b1;
      pass_addr[32'(load_location[8])]   = load_location[7:0];
    end
  end

  // Route read words to the working registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        tag_valid[i]   <= '0;
        tag_zero[i]    <= '0;
        tag_first_a[i] <= 1'b0;
        tag_w_high[i]  <= 1'b0;
        for (int vec = 0; vec < 5; vec++) begin
          tag_column[i][vec] <= '0;
        end
      end
    end else begin
      tag_valid[0]   <= read_valid;
      tag_zero[0]    <= read_zero;
      tag_first_a[0] <= read_first_a;
      tag_w_high[0]  <= read_w_high;
      tag_column[0]  <= read_column;
      tag_valid[1]   <= tag_valid[0];
      tag_zero[1]    <= tag_zero[0];
      tag_first_a[1] <= tag_first_a[0];
      tag_w_high[1]  <= tag_w_high[0];
      tag_column[1]  <= tag_column[0];
    end
  end

  always_comb begin
    fetch_valid  = tag_valid[1];
    fetch_column = tag_column[1];
    for (int vec = 0; vec < 4; vec++) begin
      fetch_data[vec] = tag_zero[1][vec] ? '0 : read_word[vec];
    end
    fetch_data[4] = tag_zero[1][4] ? '0 : read_word[tag_w_high[1] ? 1 : 0];
    if (tag_first_a[1]) begin
      fetch_data[0] = 64'h0000_0000_2000_0000;
    end
  end

  // Last entries of the pass for the scalar unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_a <= '0;
      last_k <= '0;
      last_g <= '0;
    end else if (state == IDLE) begin
      last_a <= '0;
      last_k <= '0;
      last_g <= '0;
    end else begin
      if (snoop_a) begin
        last_a <= snoop_a_value;
      end
      if (snoop_k) begin
        last_k <= snoop_k_value;
      end
      if (snoop_g) begin
        last_g <= snoop_g_value;
      end
    end
  end

  // Shifted gains across groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_carry <= '0;
      g_carry <= '0;
    end else if (state == PROLOGUE) begin
      k_carry <= '0;
      g_carry <= '0;
    end else begin
      if (fetch_valid[2] && 32'(fetch_column[2]) == COLUMNS - 1) begin
        k_carry <= k_old_high[COLUMNS-1];
      end
      if (fetch_valid[3] && 32'(fetch_column[3]) == COLUMNS - 1) begin
        g_carry <= g_old_high[COLUMNS-1];
      end
    end
  end

  // Scalar results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eta1    <= '0;
      eta2    <= '0;
      zeta1   <= '0;
      zeta2   <= '0;
      m11     <= '0;
      m12     <= '0;
      m22     <= '0;
      error1  <= '0;
      error2  <= '0;
      eps1    <= '0;
      eps2    <= '0;
      energy  <= '0;
      phi1    <= '0;
      phi2    <= '0;
      next_a  <= '0;
      kappa1  <= '0;
      kappa2  <= '0;
      den     <= '0;
      rho     <= '0;
      sigma1  <= '0;
      sigma2  <= '0;
      sample1 <= '0;
      divide_target <= '0;
    end else if (state == IDLE) begin
      eta1   <= '0;
      eta2   <= '0;
      phi1   <= '0;
      phi2   <= '0;
      rho    <= 32'sd1 <<< 24;
      sigma1 <= '0;
      sigma2 <= '0;
      kappa1 <= '0;
      kappa2 <= '0;
      error1 <= '0;
      error2 <= '0;
      energy <= 32'sd256 <<< 11;
    end else begin
      if (state == SCALAR && scalar_cycle < 8'd9) begin
        case (scalar_cycle[3:0])
          4'd0:    eta1 <= converted;
          4'd1:    eta2 <= converted;
          4'd2:    m11 <= converted;
          4'd3:    m12 <= converted;
          4'd4:    m22 <= converted;
          4'd5:    zeta1 <= converted;
          4'd6:    zeta2 <= converted;
          4'd7:    error1 <= converted;
          default: error2 <= converted;
        endcase
      end
      if (state == SCALAR && scalar_cycle == 8'd2) begin
        sample1 <= step_in_window ? capture_sample(read_word[32'(step[8]) + 2], step[1:0]) : 14'sd0;
      end
      if (divide_start) begin
        divide_target <= (scalar_cycle == 8'd15) ? 2'd0 : (scalar_cycle == 8'd48) ? 2'd1 : 2'd2;
      end
      if (divide_done) begin
        case (divide_target)
          2'd0:    phi1 <= quotient;
          2'd1:    phi2 <= quotient;
          default: rho <= quotient;
        endcase
      end
      if (scalar_valid[0]) begin
        case (scalar_result_tag[0])
          T_EPS1:   eps1 <= scalar_result[0];
          T_EPS2:   eps2 <= scalar_result[0];
          T_LAST_A: next_a <= scalar_result[0];
          T_ENERGY: energy <= (scalar_result[0] < 32'sd1) ? 32'sd1 : scalar_result[0];
          T_KAPPA1: kappa1 <= scalar_result[0];
          T_KAPPA2: kappa2 <= scalar_result[0];
          T_DEN:    den <= (scalar_result[0] < 32'sd1) ? 32'sd1 : scalar_result[0];
          T_SIGMA1: sigma1 <= scalar_result[0];
          T_SIGMA2: sigma2 <= scalar_result[0];
          default: begin
          end
        endcase
      end
    end
  end

  function automatic logic signed [13:0] capture_sample(input logic [63:0] word, input logic [1:0] slot);
    return word[16 * slot +: 14];
  endfunction

  // Sequencer
  logic        step_ready;
  logic [7:0]  tap;
  logic [4:0]  next_k;
  logic [1:0]  byte_index;
  logic [31:0] coefficient;
  logic signed [31:0] load_weight;

  // Coefficient from the weight, rounded; it cannot overflow
  assign load_weight = composite[0] ? read_word[32'(load_location[8])][63:32]
                                    : read_word[32'(load_location[8])][31:0];

  assign step_ready   = !step_in_window || (32'(written_words) > 32'(step[10:2]));
  assign group_active = state == GROUP;
  assign group_load   = (state == PROLOGUE && count == 10'(PROLOGUE_LAST))
                        || (state == GROUP && cycle == 6'(GROUP_LAST) && group != 8'(GROUPS - 1));
  assign sums_clear   = state == PROLOGUE && count == 10'd0;
  assign walk_begin   = state == PROLOGUE && count == 10'd0;
  assign walk_step    = (state == PROLOGUE && count >= 10'd1 && count <= 10'(2 * COLUMNS))
                        || (state == GROUP && cycle < 6'(2 * COLUMNS));
  assign walk_fill    = (state == PROLOGUE) ? 3'(count) : 3'(cycle + 6'd1);
  assign head_restart = state == IDLE;
  assign head_forward = (state == SETUP_FORWARD) || (state == EPILOGUE && count == 10'(EPILOGUE_LAST));
  assign old_head_backward = state == SETUP_BACKWARD;
  assign load_fetch   = state == LOAD_READ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      length        <= 10'd512;
      first_time    <= '0;
      step          <= '0;
      init_pass     <= 1'b0;
      count         <= '0;
      cycle         <= '0;
      group         <= '0;
      scalar_cycle  <= '0;
      step_count    <= '0;
      busy          <= 1'b0;
      done          <= 1'b0;
      symbol_cycles <= '0;
      progress      <= '0;
      tap           <= '0;
      composite     <= '0;
      next_k        <= '0;
      byte_index    <= '0;
      coefficient   <= '0;
      ld_valid      <= 1'b0;
      ld_addr       <= '0;
      ld_wdata      <= '0;
    end else begin
      done       <= 1'b0;
      step_count <= step_count + 16'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state         <= SETUP_FORWARD;
            busy          <= 1'b1;
            length        <= window_clamped;
            first_time    <= 12'sd249 - 12'(window_clamped);
            count         <= 10'd569 - window_clamped;
            symbol_cycles <= '0;
            progress      <= '0;
          end
        end

        SETUP_FORWARD: begin
          count <= count - 10'd1;
          if (count == 10'd0) begin
            state <= SETUP_BACKWARD;
            count <= length - 10'd1;
          end
        end

        SETUP_BACKWARD: begin
          count <= count - 10'd1;
          if (count == 10'd0) begin
            state     <= PROLOGUE;
            count     <= '0;
            init_pass <= 1'b1;
            step      <= first_time - 12'sd1;
          end
        end

        PROLOGUE: begin
          count <= count + 10'd1;
          if (count == 10'(PROLOGUE_LAST)) begin
            state <= GROUP;
            group <= '0;
            cycle <= '0;
          end
        end

        GROUP: begin
          cycle <= cycle + 6'd1;
          if (cycle == 6'(GROUP_LAST)) begin
            cycle <= '0;
            group <= group + 8'd1;
            if (group == 8'(GROUPS - 1)) begin
              state <= EPILOGUE;
              count <= '0;
            end
          end
        end

        EPILOGUE: begin
          count <= count + 10'd1;
          if (count == 10'(EPILOGUE_LAST)) begin
            init_pass <= 1'b0;
            if (!init_pass) begin
              if (step_count + 16'd1 > symbol_cycles) begin
                symbol_cycles <= step_count + 16'd1;
              end
              if (step >= 0) begin
                progress <= 10'(step + 12'sd1);
              end
            end
            if (step == 12'sd511) begin
              state     <= LOAD_READ;
              tap       <= '0;
              composite <= '0;
              next_k    <= '0;
            end else begin
              state <= WAIT_CAPTURE;
              step  <= step + 12'sd1;
            end
          end
        end

        WAIT_CAPTURE: begin
          if (step_ready) begin
            state        <= SCALAR;
            scalar_cycle <= '0;
            step_count   <= '0;
          end
        end

        SCALAR: begin
          scalar_cycle <= scalar_cycle + 8'd1;
          if (scalar_cycle == 8'(SCALAR_LAST)) begin
            state <= PROLOGUE;
            count <= '0;
          end
        end

        LOAD_READ: begin
          state <= LOAD_WAIT;
        end

        LOAD_WAIT: begin
          state <= LOAD_CONVERT;
        end

        LOAD_CONVERT: begin
          coefficient <= 32'((33'(load_weight) + 33'sd2) >>> 2);
          state <= LOAD_SEND;
        end

        LOAD_SEND: begin
          if (!ld_valid) begin
            ld_valid   <= 1'b1;
            ld_addr    <= {2'b0, tap, 2'b00};
            ld_wdata   <= coefficient[7:0];
            byte_index <= 2'd0;
          end else if (ld_ready) begin
            if (byte_index != 2'd3) begin
              byte_index <= byte_index + 2'd1;
              ld_addr    <= ld_addr + 12'd1;
              ld_wdata   <= 8'(coefficient >> (8 * (32'(byte_index) + 1)));
            end else begin
              ld_valid <= 1'b0;
              if (tap == 8'd239) begin
                state <= FINISH;
              end else begin
                tap   <= tap + 8'd1;
                state <= LOAD_READ;
                if (tap == 8'd167 || (tap >= 8'd168 && next_k == 5'd23)) begin
                  composite <= composite + 9'd9;
                  next_k    <= '0;
                end else begin
                  composite <= composite + 9'd1;
                  if (tap >= 8'd168) begin
                    next_k <= next_k + 5'd1;
                  end
                end
              end
            end
          end
        end

        FINISH: begin
          state <= IDLE;
          busy  <= 1'b0;
          done  <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
