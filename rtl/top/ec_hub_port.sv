// Hub port of one partition

module ec_hub_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pair_up,
  input  logic        adapt,
  input  logic [2:0]  delay,
  input  logic [4:0]  mu_echo,
  input  logic [4:0]  mu_next,
  input  logic        settings_changed,
  input  logic        adapt_changed,
  input  logic        history_restart,

  input  logic        frame_start,
  input  logic [19:0] frame_symbols,
  input  logic [13:0] frame_error,
  input  logic        frame_error_ok,

  input  logic        rx_read,
  output logic [15:0] lane_replica,
  output logic        lane_up,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [11:0] request_addr,
  input  logic [7:0]  request_wdata,
  output logic        request_accept,
  output logic        response_valid,
  output logic [7:0]  response_data,

  input  logic        train_grant,
  input  logic        train_valid,
  input  logic [11:0] train_addr,
  input  logic [7:0]  train_wdata,
  output logic        train_ready,

  output logic        settings_idle,
  output logic        read_outstanding,
  output logic        clock_request,

  output logic        bc_valid,
  output logic [19:0] bc_sym,
  output logic [13:0] bc_err,
  output logic        bc_err_ok,
  output logic        ld_sel,
  output logic        ld_valid,
  output logic        ld_write,
  output logic [11:0] ld_addr,
  output logic [7:0]  ld_wdata,
  input  logic        ld_rvalid,
  input  logic [7:0]  ld_rdata,
  input  logic        pair_ready,
  input  logic        rep_valid,
  input  logic [15:0] rep_data
);

  localparam logic [11:0] ADDR_CTRL = 12'h400;
  localparam logic [11:0] ADDR_DELAY = 12'h401;
  localparam logic [11:0] ADDR_MU_ECHO = 12'h402;
  localparam logic [11:0] ADDR_MU_NEXT = 12'h403;

  typedef enum logic [2:0] {
    DOWN,
    WAKE,
    SETUP,
    ACTIVE,
    STOP,
    DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  logic        ld_rvalid_in;
  logic [7:0]  ld_rdata_in;
  logic        pair_ready_in;
  logic        rep_valid_in;
  logic [15:0] rep_data_in;
  logic [1:0]  wait_count;
  logic        pending_delay;
  logic        pending_mu_echo;
  logic        pending_mu_next;
  logic        pending_ctrl;
  logic        pending_restart;
  logic        active;
  logic        loads_open;
  logic        send_system;
  logic        send_request;
  logic        send_train;
  logic        send;
  logic        send_write;
  logic [11:0] send_addr;
  logic [7:0]  send_wdata;
  logic        send_ctrl;
  logic        request_coefficient;
  logic        coefficient_hold;
  logic [2:0]  hold_count;
  logic [15:0] replica_value;
  logic        replica_fresh;

  // Register the partition outputs next to the hub edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_rvalid_in <= 1'b0;
      ld_rdata_in <= 8'd0;
      pair_ready_in <= 1'b0;
      rep_valid_in <= 1'b0;
      rep_data_in <= 16'd0;
    end else begin
      ld_rvalid_in <= ld_rvalid;
      ld_rdata_in <= ld_rdata;
      pair_ready_in <= pair_ready;
      rep_valid_in <= rep_valid;
      rep_data_in <= rep_data;
    end
  end

  // Bring the pair up and down
  always_comb begin
    state_next = state;
    case (state)
      DOWN: begin
        if (pair_up) begin
          state_next = WAKE;
        end
      end
      WAKE: begin
        if (!pair_up) begin
          state_next = STOP;
        end else if (wait_count == 2'd3 && pair_ready_in) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        if (!pair_up) begin
          state_next = STOP;
        end else if (settings_idle) begin
          state_next = ACTIVE;
        end
      end
      ACTIVE: begin
        if (!pair_up) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (wait_count == 2'd3) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pair_ready_in) begin
          state_next = DOWN;
        end
      end
      default: begin
        state_next = DOWN;
      end
    endcase
  end

  // Count the wake-up and the 4-cycle stop, so that the gate is open before
  // the first load and every transfer in flight has reached pair_ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DOWN;
      wait_count <= 2'd0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        wait_count <= 2'd0;
      end else if (wait_count != 2'd3) begin
        wait_count <= wait_count + 2'd1;
      end
    end
  end

  assign active = state == ACTIVE;
  assign clock_request = state != DOWN;
  assign loads_open = (state == SETUP) || (state == ACTIVE);

  // Queue settings writes, all of them on the way up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_delay <= 1'b0;
      pending_mu_echo <= 1'b0;
      pending_mu_next <= 1'b0;
      pending_ctrl <= 1'b0;
      pending_restart <= 1'b0;
    end else if (state == WAKE && state_next == SETUP) begin
      pending_delay <= 1'b1;
      pending_mu_echo <= 1'b1;
      pending_mu_next <= 1'b1;
      pending_ctrl <= 1'b1;
      pending_restart <= 1'b1;
    end else if (!loads_open) begin
      pending_delay <= 1'b0;
      pending_mu_echo <= 1'b0;
      pending_mu_next <= 1'b0;
      pending_ctrl <= 1'b0;
      pending_restart <= 1'b0;
    end else begin
      if (settings_changed) begin
        pending_delay <= 1'b1;
        pending_mu_echo <= 1'b1;
        pending_mu_next <= 1'b1;
      end else if (send_system && pending_delay) begin
        pending_delay <= 1'b0;
      end else if (send_system && pending_mu_echo) begin
        pending_mu_echo <= 1'b0;
      end else if (send_system && pending_mu_next) begin
        pending_mu_next <= 1'b0;
      end
      if (adapt_changed || history_restart) begin
        pending_ctrl <= 1'b1;
      end else if (send_system && !pending_delay && !pending_mu_echo && !pending_mu_next) begin
        pending_ctrl <= 1'b0;
      end
      if (history_restart) begin
        pending_restart <= 1'b1;
      end else if (send_system && !pending_delay && !pending_mu_echo && !pending_mu_next) begin
        pending_restart <= 1'b0;
      end
    end
  end

  assign settings_idle = !pending_delay && !pending_mu_echo && !pending_mu_next && !pending_ctrl;

  // Arbitrate the load port: settings, then register access, then trainer
  assign send_system = loads_open && !read_outstanding && !settings_idle
                       && !settings_changed && !adapt_changed && !history_restart;
  assign send_ctrl = send_system && !pending_delay && !pending_mu_echo && !pending_mu_next;
  assign request_coefficient = request_write && (request_addr[11:10] == 2'b00);
  assign send_request = active && !read_outstanding && settings_idle && request_valid
                        && !settings_changed && !adapt_changed && !history_restart
                        && !(coefficient_hold && request_coefficient);
  assign send_train = active && !read_outstanding && settings_idle && !request_valid
                      && train_grant && train_valid && !coefficient_hold;

  // Hold coefficient writes after every CTRL write until the partition is
  // idle. A frame that started with adapt on still writes its updates, and
  // words sent behind it would queue in the partition.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_hold <= 1'b0;
      hold_count <= 3'd0;
    end else if (send_ctrl) begin
      coefficient_hold <= 1'b1;
      hold_count <= 3'd0;
    end else if (coefficient_hold) begin
      if (hold_count != 3'd7) begin
        hold_count <= hold_count + 3'd1;
      end else if (pair_ready_in) begin
        coefficient_hold <= 1'b0;
      end
    end
  end
  assign send = send_system || send_request || send_train;
  assign request_accept = send_request;
  assign train_ready = send_train;

  always_comb begin
    send_write = 1'b1;
    send_addr = train_addr;
    send_wdata = train_wdata;
    if (send_system) begin
      if (pending_delay) begin
        send_addr = ADDR_DELAY;
        send_wdata = {5'd0, delay};
      end else if (pending_mu_echo) begin
        send_addr = ADDR_MU_ECHO;
        send_wdata = {3'd0, mu_echo};
      end else if (pending_mu_next) begin
        send_addr = ADDR_MU_NEXT;
        send_wdata = {3'd0, mu_next};
      end else begin
        send_addr = ADDR_CTRL;
        send_wdata = {6'd0, pending_restart, adapt};
      end
    end else if (send_request) begin
      send_write = request_write;
      send_addr = request_addr;
      send_wdata = request_wdata;
    end
  end

  // Drive the load port from registers next to the hub edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_sel <= 1'b0;
      ld_valid <= 1'b0;
      ld_write <= 1'b0;
      ld_addr <= 12'd0;
      ld_wdata <= 8'd0;
    end else begin
      ld_sel <= loads_open && pair_up;
      ld_valid <= send;
      if (send) begin
        ld_write <= send_write;
        ld_addr <= send_addr;
        ld_wdata <= send_wdata;
      end
    end
  end

  // Keep one read outstanding at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
    end else if (send_request && !request_write) begin
      read_outstanding <= 1'b1;
    end else if (ld_rvalid_in) begin
      read_outstanding <= 1'b0;
    end
  end

  assign response_valid = ld_rvalid_in && read_outstanding;
  assign response_data = ld_rdata_in;

  // Drive the broadcast from registers next to the hub edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_sym <= 20'd0;
      bc_err <= 14'd0;
      bc_err_ok <= 1'b0;
    end else begin
      bc_valid <= frame_start && active;
      if (frame_start && active) begin
        bc_sym <= frame_symbols;
        bc_err <= frame_error;
        bc_err_ok <= frame_error_ok;
      end
    end
  end

  // Keep the replica of the last frame for the next receive vector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_value <= 16'd0;
      replica_fresh <= 1'b0;
    end else if (!active) begin
      replica_fresh <= 1'b0;
    end else begin
      if (rep_valid_in) begin
        replica_value <= rep_data_in;
      end
      if (rx_read) begin
        replica_fresh <= 1'b0;
      end else if (rep_valid_in) begin
        replica_fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_replica <= 16'd0;
      lane_up <= 1'b0;
    end else if (rx_read) begin
      if (rep_valid_in && active) begin
        lane_replica <= rep_data_in;
      end else if (replica_fresh) begin
        lane_replica <= replica_value;
      end else begin
        lane_replica <= 16'd0;
      end
      lane_up <= pair_up;
    end
  end

endmodule
