// Training control

module ec_hub_train (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  pair,

  input  logic        restart_event,
  input  logic        pattern_taken,
  output logic        hold_symbols,
  output logic        pattern_active,
  output logic [19:0] pattern_data,

  input  logic        rx_read,
  input  logic        rx_valid,
  input  logic [55:0] rx_data,
  input  logic [11:0] write_count,
  input  logic [11:0] read_count,

  input  logic [3:0]  settings_idle,
  output logic [3:0]  adapt_hold,
  output logic [3:0]  adapt_changed,
  output logic [3:0]  load_grant,
  output logic        load_discard,

  output logic        trainer_start,
  output logic        cap_valid,
  output logic [13:0] cap_data,
  input  logic        cap_ready,
  input  logic        trainer_busy,
  input  logic        trainer_done,

  output logic        busy,
  output logic        done_event,
  output logic        abort_event,
  output logic        clock_request
);

  localparam logic [9:0]  PATTERN_LAST = 10'd831;
  localparam logic [11:0] CAPTURE_FIRST = 12'd320;
  localparam logic [11:0] CAPTURE_LAST = 12'd831;
  localparam logic [9:0]  CAPTURE_COUNT = 10'd512;

  typedef enum logic [3:0] {
    IDLE,
    WAKE,
    PATTERN,
    CAPTURE,
    ADAPT_OFF,
    LOAD,
    ADAPT_ON,
    FLUSH,
    DISCARD,
    STOP
  } state_t;

  state_t state;
  state_t state_next;

  logic [1:0]  wait_count;
  logic [1:0]  train_pair;
  logic [9:0]  pattern_count;
  logic        pattern_started;
  logic [11:0] pattern_base;
  logic [11:0] read_index;
  logic        read_in_pattern;
  logic        capture_hit;
  logic        flush_feed;
  logic        start_queued;
  logic [9:0]  captured;
  logic        capture_done;
  logic        aborting;
  logic [4:0]  code [4];
  logic [3:0]  lane_on;
  logic [3:0]  advance;
  logic        sequence_restart;

  // Generate the pattern, pair p first and the other three delayed
  assign sequence_restart = state == WAKE;

  for (genvar k = 0; k < 4; k++) begin : gen_sequence
    localparam logic [9:0] START = (k == 0) ? 10'd0 : 10'(144 + 32 * k);

    if (k == 0) begin : gen_own
      assign lane_on[k] = 1'b1;
    end else begin : gen_delayed
      assign lane_on[k] = pattern_count >= START;
    end
    assign advance[k] = pattern_taken && lane_on[k];

    ec_train_sequence u_sequence (
      .clk     (clk),
      .rst_n   (rst_n),
      .restart (sequence_restart),
      .advance (advance[k]),
      .code    (code[k])
    );
  end

  // Route each sequence to its lane through constant part-selects
  always_comb begin
    pattern_data = '0;
    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_on[k] && (train_pair + 2'(k) == 2'(lane))) begin
          pattern_data[5 * lane +: 5] = code[k];
        end
      end
    end
  end

  // Pick out samples 320 to 831 of the pair under training
  assign capture_hit = rx_valid && pattern_started && read_in_pattern
                       && (read_index >= CAPTURE_FIRST) && (read_index <= CAPTURE_LAST)
                       && (state == PATTERN || state == CAPTURE);
  assign capture_done = captured == CAPTURE_COUNT;

  // Feed a zero after an abort only when the trainer can store it, and one
  // at a time. A pass can hold the capture SRAM for longer than four
  // samples take, and a word replaced before its write would never be
  // counted, so the trainer would never finish.
  assign flush_feed = state == FLUSH && !capture_done && cap_ready && !cap_valid;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = WAKE;
        end
      end
      WAKE: begin
        if (wait_count == 2'd3) begin
          state_next = PATTERN;
        end
      end
      PATTERN: begin
        if (aborting) begin
          state_next = FLUSH;
        end else if (pattern_taken && pattern_count == PATTERN_LAST) begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (aborting) begin
          state_next = FLUSH;
        end else if (capture_done) begin
          state_next = ADAPT_OFF;
        end
      end
      ADAPT_OFF: begin
        if (wait_count == 2'd3 && settings_idle[train_pair]) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (trainer_done) begin
          state_next = ADAPT_ON;
        end
      end
      ADAPT_ON: begin
        if (wait_count == 2'd3 && settings_idle[train_pair]) begin
          state_next = STOP;
        end
      end
      FLUSH: begin
        if (capture_done) begin
          state_next = DISCARD;
        end
      end
      DISCARD: begin
        if (trainer_done) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (wait_count == 2'd3 && !trainer_busy) begin
          state_next = (start_queued || start) ? WAKE : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // A restart after the first pattern vector breaks the count pairing
  assign aborting = restart_event && pattern_started;

  // Keep a start that comes while the last training stops, since the
  // registers already show busy at 0 then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 2'd0;
      train_pair <= 2'd0;
      start_queued <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        wait_count <= 2'd0;
      end else if (wait_count != 2'd3) begin
        wait_count <= wait_count + 2'd1;
      end
      if ((state == IDLE || state == STOP) && start) begin
        train_pair <= pair;
      end
      if (state_next == WAKE) begin
        start_queued <= 1'b0;
      end else if (state == STOP && start) begin
        start_queued <= 1'b1;
      end
    end
  end

  // Count pattern vectors and note where the first one went
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_count <= 10'd0;
      pattern_started <= 1'b0;
      pattern_base <= 12'd0;
    end else if (state == WAKE) begin
      pattern_count <= 10'd0;
      pattern_started <= 1'b0;
    end else if (pattern_taken) begin
      pattern_count <= pattern_count + 10'd1;
      if (!pattern_started) begin
        pattern_started <= 1'b1;
        pattern_base <= write_count;
      end
    end
  end

  // Feed the capture, or zeros after an abort so that the trainer finishes.
  // A read in the cycle of the first pattern vector still comes before the
  // pattern, and pattern_base changes only at the end of that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 12'd0;
      read_in_pattern <= 1'b0;
      captured <= 10'd0;
      cap_valid <= 1'b0;
      cap_data <= 14'd0;
    end else begin
      if (rx_read) begin
        read_index <= read_count - pattern_base;
        read_in_pattern <= pattern_started;
      end
      if (state == WAKE) begin
        captured <= 10'd0;
      end else if (capture_hit || flush_feed) begin
        captured <= captured + 10'd1;
      end
      cap_valid <= capture_hit || flush_feed;
      if (capture_hit) begin
        cap_data <= rx_data[14 * train_pair +: 14];
      end else begin
        cap_data <= 14'd0;
      end
    end
  end

  // Drive the transmit source, the trainer and the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_symbols <= 1'b0;
      pattern_active <= 1'b0;
      trainer_start <= 1'b0;
      adapt_hold <= 4'd0;
      adapt_changed <= 4'd0;
    end else begin
      hold_symbols <= state_next == WAKE || state_next == PATTERN;
      pattern_active <= state_next == PATTERN && state == PATTERN;
      trainer_start <= state == WAKE && state_next == PATTERN;
      adapt_changed <= 4'd0;
      if (state != ADAPT_OFF && state_next == ADAPT_OFF) begin
        adapt_hold[train_pair] <= 1'b1;
        adapt_changed[train_pair] <= 1'b1;
      end
      if (state != ADAPT_ON && state_next == ADAPT_ON) begin
        adapt_hold[train_pair] <= 1'b0;
        adapt_changed[train_pair] <= 1'b1;
      end
    end
  end

  always_comb begin
    load_grant = 4'd0;
    if (state == LOAD) begin
      load_grant[train_pair] = 1'b1;
    end
  end

  assign load_discard = state == DISCARD;
  assign busy = ((state != IDLE) && (state != STOP)) || start_queued;
  assign done_event = (state == ADAPT_ON) && (state_next == STOP);
  assign abort_event = (state == DISCARD) && (state_next == STOP);
  assign clock_request = state != IDLE;

endmodule
