// Control and status registers

module ec_hub_registers #(
  parameter int TRAIN_COLUMNS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_side_alive,

  input  logic        access_toggle,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        answer_toggle,
  output logic        answer_error,
  output logic [31:0] answer_data,
  output logic        registers_alive,
  output logic        interrupt,

  output logic [3:0]  pair_up,
  output logic [3:0]  adapt,
  output logic [2:0]  delay,
  output logic [4:0]  mu_echo,
  output logic [4:0]  mu_next,
  output logic        settings_changed,
  output logic [3:0]  adapt_changed,

  output logic        train_start,
  output logic [1:0]  train_pair,
  output logic [9:0]  train_window,

  input  logic        link_running,
  input  logic        slip_event,
  input  logic        late_event,
  input  logic        train_busy,
  input  logic        train_done_event,
  input  logic        train_abort_event,
  input  logic [15:0] train_symbol_cycles,
  input  logic [9:0]  train_progress,

  output logic [3:0]  port_request_valid,
  output logic        port_request_write,
  output logic [11:0] port_request_addr,
  output logic [7:0]  port_request_wdata,
  input  logic [3:0]  port_accept,
  input  logic [3:0]  port_response_valid,
  input  logic [31:0] port_response_data,
  input  logic [3:0]  train_loaded
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CAPS = 10'h001;
  localparam logic [9:0] WORD_CTRL = 10'h002;
  localparam logic [9:0] WORD_DELAY = 10'h003;
  localparam logic [9:0] WORD_STEP = 10'h004;
  localparam logic [9:0] WORD_LINK_STATUS = 10'h005;
  localparam logic [9:0] WORD_SLIP_COUNT = 10'h006;
  localparam logic [9:0] WORD_LATE_COUNT = 10'h007;
  localparam logic [9:0] WORD_TRAIN_CTRL = 10'h008;
  localparam logic [9:0] WORD_TRAIN_STATUS = 10'h009;
  localparam logic [9:0] WORD_TRAIN_CYCLES = 10'h00a;
  localparam logic [9:0] WORD_TRAIN_PROGRESS = 10'h00b;
  localparam logic [9:0] WORD_SWEEP_CYCLES = 10'h00c;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h010;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h011;
  localparam logic [9:0] WORD_LD_ADDR = 10'h014;
  localparam logic [9:0] WORD_LD_DATA = 10'h015;

  localparam logic [31:0] ID_VALUE = 32'h45430001;
  localparam logic [31:0] CAPS_VALUE = {8'd8, 8'd24, 8'd168, 6'd0, 2'(TRAIN_COLUMNS)};
  localparam logic [11:0] ADDR_SWEEP_MAX = 12'h405;

  typedef enum logic [1:0] {
    ALIGN,
    IDLE,
    EXECUTE,
    PORT
  } state_t;

  state_t state;

  logic        toggle_seen;
  logic        toggle_settled;
  logic        answer_owed;
  logic [1:0]  align_count;
  logic        captured_write;
  // Byte-offset bits and unused fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] captured_address;
  logic [31:0] captured_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  word;
  logic        link_slip;
  logic [15:0] slip_count;
  logic [15:0] late_count;
  logic        train_done;
  logic        train_refused;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [11:0] ld_address;
  logic [1:0]  ld_pair;
  logic [3:0]  port_waiting;
  logic        port_sweep;
  logic [31:0] port_data;
  logic [31:0] port_data_next;
  logic        port_complete;
  logic [31:0] read_data;
  logic        write_refused;
  logic        do_write;
  logic        clear_slip_count;
  logic        clear_late_count;
  logic [1:0]  clear_irq;
  logic        clear_link_slip;
  logic [1:0]  clear_train_status;
  logic        start_refused;
  logic [2:0]  trainer_touched [4];
  logic        ld_byte3;
  logic        ld_write_refused;
  logic        execute_port;
  logic        answer_now;

  // Synchronize the access toggle
  ec_sync_bit u_sync_access (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_toggle),
    .q     (toggle_seen)
  );

  // Act on the toggle one cycle after its synchronizer. An APB reset clears
  // the toggle, and the reset's own synchronizer is one stage shorter, so
  // the reset is always seen here first and the cleared toggle is never
  // taken for an access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_settled <= 1'b0;
    end else begin
      toggle_settled <= toggle_seen;
    end
  end

  assign word = captured_address[11:2];

  // Read data of the simple registers
  always_comb begin
    read_data = 32'd0;
    case (word)
      WORD_ID: read_data = ID_VALUE;
      WORD_CAPS: read_data = CAPS_VALUE;
      WORD_CTRL: read_data = {24'd0, adapt, pair_up};
      WORD_DELAY: read_data = {29'd0, delay};
      WORD_STEP: read_data = {19'd0, mu_next, 3'd0, mu_echo};
      WORD_LINK_STATUS: read_data = {30'd0, link_slip, link_running};
      WORD_SLIP_COUNT: read_data = {16'd0, slip_count};
      WORD_LATE_COUNT: read_data = {16'd0, late_count};
      WORD_TRAIN_CTRL: read_data = {6'd0, train_window, 10'd0, train_pair, 3'd0, train_busy};
      WORD_TRAIN_STATUS: read_data = {29'd0, train_refused, train_done, train_busy};
      WORD_TRAIN_CYCLES: read_data = {16'd0, train_symbol_cycles};
      WORD_TRAIN_PROGRESS: read_data = {22'd0, train_progress};
      WORD_IRQ_ENABLE: read_data = {30'd0, irq_enable};
      WORD_IRQ_STATUS: read_data = {30'd0, irq_status};
      WORD_LD_ADDR: read_data = {14'd0, ld_pair, 4'd0, ld_address};
      default: read_data = 32'd0;
    endcase
  end

  // Refuse settings writes during training and D outside 2 to 4
  always_comb begin
    write_refused = 1'b0;
    if (captured_write && train_busy
        && (word == WORD_CTRL || word == WORD_DELAY || word == WORD_STEP)) begin
      write_refused = 1'b1;
    end
    if (captured_write && word == WORD_DELAY
        && (captured_wdata[2:0] < 3'd2 || captured_wdata[2:0] > 3'd4)) begin
      write_refused = 1'b1;
    end
  end

  assign do_write = (state == EXECUTE) && captured_write && !write_refused && apb_side_alive;

  // Refuse LD_DATA writes to the pair under training, and a byte 3 that
  // would store bytes that a training load left in the partition
  assign ld_byte3 = (ld_address < 12'h3c0) && (ld_address[1:0] == 2'd3);
  assign ld_write_refused = captured_write
                            && ((train_busy && ld_pair == train_pair)
                                || (ld_byte3 && trainer_touched[ld_pair] != 3'd0));

  // Decode the clearing writes
  assign clear_slip_count = do_write && word == WORD_SLIP_COUNT;
  assign clear_late_count = do_write && word == WORD_LATE_COUNT;
  assign clear_link_slip = do_write && word == WORD_LINK_STATUS && captured_wdata[1];
  assign clear_irq = (do_write && word == WORD_IRQ_STATUS) ? captured_wdata[1:0] : 2'd0;
  assign clear_train_status = (do_write && word == WORD_TRAIN_STATUS) ? captured_wdata[2:1] : 2'd0;

  // Refuse a training of a pair that is down, or while one runs
  assign start_refused = do_write && word == WORD_TRAIN_CTRL && captured_wdata[0]
                         && (train_busy || !pair_up[captured_wdata[5:4]]);

  // Collect the answers of the partitions, one byte per lane for SWEEP_CYCLES
  always_comb begin
    port_data_next = port_data;
    for (int q = 0; q < 4; q++) begin
      if (port_response_valid[q] && port_waiting[q]) begin
        if (port_sweep) begin
          port_data_next[8 * q +: 8] = port_response_data[8 * q +: 8];
        end else begin
          port_data_next[7:0] = port_response_data[8 * q +: 8];
        end
      end
    end
  end

  assign port_complete = (port_request_valid & ~port_accept) == 4'd0
                         && (port_waiting & ~port_response_valid) == 4'd0;

  // Pass an LD_DATA access or a SWEEP_CYCLES access to the partitions
  assign execute_port = (word == WORD_LD_DATA && pair_up[ld_pair] && !ld_write_refused)
                        || (word == WORD_SWEEP_CYCLES && pair_up != 4'd0);

  // Answer in EXECUTE, or once every partition has taken or answered
  assign answer_now = answer_owed && apb_side_alive
                      && ((state == EXECUTE && !execute_port) || (state == PORT && port_complete));

  // Take each access and align after reset without acting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ALIGN;
      align_count <= 2'd0;
      registers_alive <= 1'b0;
      answer_owed <= 1'b0;
      captured_write <= 1'b0;
      captured_address <= 12'd0;
      captured_wdata <= 32'd0;
      port_request_valid <= 4'd0;
      port_request_write <= 1'b0;
      port_request_addr <= 12'd0;
      port_request_wdata <= 8'd0;
      port_waiting <= 4'd0;
      port_sweep <= 1'b0;
      port_data <= 32'd0;
      ld_address <= 12'd0;
      ld_pair <= 2'd0;
    end else begin
      case (state)
        ALIGN: begin
          align_count <= align_count + 2'd1;
          if (align_count == 2'd3) begin
            registers_alive <= 1'b1;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (apb_side_alive && toggle_settled != answer_toggle) begin
            captured_write <= access_write;
            captured_address <= access_address;
            captured_wdata <= access_wdata;
            answer_owed <= 1'b1;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          // Drop an access that the APB reset overtook before it acted
          if (!apb_side_alive) begin
            state <= IDLE;
          end else if (!execute_port) begin
            state <= IDLE;
          end else if (word == WORD_LD_DATA) begin
            port_request_valid[ld_pair] <= 1'b1;
            port_waiting[ld_pair] <= !captured_write;
            port_request_write <= captured_write;
            port_request_addr <= ld_address;
            port_request_wdata <= captured_wdata[7:0];
            port_sweep <= 1'b0;
            port_data <= 32'd0;
            state <= PORT;
          end else begin
            port_request_valid <= pair_up;
            port_waiting <= captured_write ? 4'd0 : pair_up;
            port_request_write <= captured_write;
            port_request_addr <= ADDR_SWEEP_MAX;
            port_request_wdata <= 8'd0;
            port_sweep <= 1'b1;
            port_data <= 32'd0;
            state <= PORT;
          end
        end
        PORT: begin
          // A load-port access runs to its end even under an APB reset,
          // because the partition may already have taken it
          port_request_valid <= port_request_valid & ~port_accept;
          port_waiting <= port_waiting & ~port_response_valid;
          port_data <= port_data_next;
          if (port_complete) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (state == PORT && port_complete && !port_sweep) begin
        ld_address <= ld_address + 12'd1;
      end

      // Owe no answer to an access that an APB reset has overtaken
      if (!apb_side_alive || answer_now) begin
        answer_owed <= 1'b0;
      end

      // Write the load-port address
      if (do_write && word == WORD_LD_ADDR) begin
        ld_address <= captured_wdata[11:0];
        ld_pair <= captured_wdata[17:16];
      end
    end
  end

  // Answer each access
  // The answer is not reset by rst_dsp_n, so that it never changes while the
  // APB side may be copying it. Alignment after the reset answers an access
  // taken before it with an error, at the same edge as its toggle.
  always_ff @(posedge clk) begin
    if (state == ALIGN) begin
      if (align_count == 2'd3) begin
        if (toggle_settled == answer_toggle) begin
          answer_toggle <= apb_side_alive ? toggle_settled : 1'b0;
        end else begin
          answer_error <= 1'b1;
          answer_data <= 32'd0;
          answer_toggle <= apb_side_alive ? toggle_settled : 1'b0;
        end
      end
    end else if (!apb_side_alive) begin
      answer_toggle <= 1'b0;
    end else if (answer_now) begin
      if (state == PORT) begin
        answer_error <= 1'b0;
        answer_data <= port_request_write ? 32'd0 : port_data_next;
      end else begin
        answer_error <= write_refused || word == WORD_LD_DATA;
        answer_data <= captured_write ? 32'd0 : read_data;
      end
      answer_toggle <= !answer_toggle;
    end
  end

  // Note which held bytes of each partition a training load has written.
  // Byte b is the host's again once LD_DATA has written byte b.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        trainer_touched[q] <= 3'd0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (train_loaded[q]) begin
          trainer_touched[q] <= 3'b111;
        end else if (state == EXECUTE && apb_side_alive && word == WORD_LD_DATA && captured_write
                     && ld_pair == 2'(q) && pair_up[q] && !ld_write_refused
                     && ld_address < 12'h3c0 && ld_address[1:0] != 2'd3) begin
          trainer_touched[q][ld_address[1:0]] <= 1'b0;
        end
      end
    end
  end

  // Write the settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_up <= 4'd0;
      adapt <= 4'd0;
      delay <= 3'd2;
      mu_echo <= 5'h0c;
      mu_next <= 5'h0c;
      settings_changed <= 1'b0;
      adapt_changed <= 4'd0;
      irq_enable <= 2'd0;
      train_pair <= 2'd0;
      train_window <= 10'h200;
      train_start <= 1'b0;
    end else begin
      settings_changed <= 1'b0;
      adapt_changed <= 4'd0;
      train_start <= 1'b0;
      if (do_write && word == WORD_CTRL) begin
        pair_up <= captured_wdata[3:0];
        adapt <= captured_wdata[7:4];
        adapt_changed <= adapt ^ captured_wdata[7:4];
      end
      if (do_write && word == WORD_DELAY) begin
        delay <= captured_wdata[2:0];
        settings_changed <= 1'b1;
      end
      if (do_write && word == WORD_STEP) begin
        mu_echo <= captured_wdata[4:0];
        mu_next <= captured_wdata[12:8];
        settings_changed <= 1'b1;
      end
      if (do_write && word == WORD_IRQ_ENABLE) begin
        irq_enable <= captured_wdata[1:0];
      end
      if (do_write && word == WORD_TRAIN_CTRL && !train_busy) begin
        train_pair <= captured_wdata[5:4];
        train_window <= captured_wdata[25:16];
        train_start <= captured_wdata[0] && pair_up[captured_wdata[5:4]];
      end
    end
  end

  // Record events, set wins over a clearing write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_slip <= 1'b0;
      slip_count <= 16'd0;
      late_count <= 16'd0;
      train_done <= 1'b0;
      train_refused <= 1'b0;
      irq_status <= 2'd0;
      interrupt <= 1'b0;
    end else begin
      if (slip_event) begin
        link_slip <= 1'b1;
      end else if (clear_link_slip) begin
        link_slip <= 1'b0;
      end

      if (clear_slip_count) begin
        slip_count <= {15'd0, slip_event};
      end else if (slip_event && slip_count != 16'hffff) begin
        slip_count <= slip_count + 16'd1;
      end

      if (clear_late_count) begin
        late_count <= {15'd0, late_event};
      end else if (late_event && late_count != 16'hffff) begin
        late_count <= late_count + 16'd1;
      end

      if (train_done_event) begin
        train_done <= 1'b1;
      end else if (clear_train_status[0]) begin
        train_done <= 1'b0;
      end

      if (start_refused || train_abort_event) begin
        train_refused <= 1'b1;
      end else if (clear_train_status[1]) begin
        train_refused <= 1'b0;
      end

      if (train_done_event) begin
        irq_status[0] <= 1'b1;
      end else if (clear_irq[0]) begin
        irq_status[0] <= 1'b0;
      end

      if (slip_event) begin
        irq_status[1] <= 1'b1;
      end else if (clear_irq[1]) begin
        irq_status[1] <= 1'b0;
      end

      interrupt <= |(irq_enable & irq_status);
    end
  end

endmodule
