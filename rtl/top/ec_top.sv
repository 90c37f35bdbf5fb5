// Echo and NEXT canceller top

module ec_top #(
  parameter int TRAIN_COLUMNS = 1
) (
  input  logic        clk_dsp,
  input  logic        clk_afe,
  input  logic        pclk,
  input  logic        rst_dsp_n,
  input  logic        rst_afe_n,
  input  logic        rst_apb_n,

  input  logic        dsp_sym_valid,
  output logic        dsp_sym_ready,
  input  logic [19:0] dsp_sym_data,
  output logic        dsp_out_valid,
  output logic [63:0] dsp_out_data,
  input  logic        dsp_err_valid,
  input  logic [55:0] dsp_err_data,

  input  logic        afe_strobe,
  input  logic [55:0] afe_rx_data,
  output logic [19:0] afe_tx_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  // Chains 0 to 3 are connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // Domain resets
  logic dsp_rst_n;
  logic afe_rst_n;
  logic apb_rst_n;
  logic apb_side_rst_n;
  logic apb_side_alive;

  // Link between the domains
  logic         link_request;
  logic         link_go;
  logic         link_acknowledge;
  logic         link_restart;
  logic [3:0]   tx_write_gray;
  logic [3:0]   tx_read_gray;
  logic [159:0] tx_storage;
  logic [3:0]   rx_write_gray;
  logic [3:0]   rx_read_gray;
  logic [447:0] rx_storage;

  // Link state and frames
  logic        link_live;
  logic        link_running;
  logic        receive_flush;
  logic        restart_event;
  logic [11:0] write_count;
  logic [11:0] read_count;
  logic        rx_read;
  logic        rx_valid;
  logic [55:0] rx_data;
  logic        frame_start;
  logic [19:0] frame_symbols;
  logic [55:0] frame_error;
  logic        frame_error_ok;
  logic        late_event;
  logic        output_load;
  logic [63:0] lane_replica;
  logic [3:0]  lane_up;

  // Register handshake
  logic        access_toggle;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic        answer_toggle;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        registers_alive;
  logic        interrupt;

  // Settings
  logic [3:0]  pair_up;
  logic [3:0]  adapt;
  logic [2:0]  delay;
  logic [4:0]  mu_echo;
  logic [4:0]  mu_next;
  logic        settings_changed;
  logic [3:0]  register_adapt_changed;
  logic [2:0]  frame_delay;
  logic [4:0]  frame_mu_echo;
  logic [4:0]  frame_mu_next;
  logic [3:0]  frame_adapt;
  logic        frame_settings_changed;
  logic [3:0]  frame_adapt_changed;
  logic        settings_waiting;
  logic [3:0]  read_outstanding;

  // Register access to the load ports
  logic [3:0]  port_request_valid;
  logic        port_request_write;
  logic [11:0] port_request_addr;
  logic [7:0]  port_request_wdata;
  logic [3:0]  port_accept;
  logic [3:0]  port_response_valid;
  logic [31:0] port_response_data;

  // Training
  logic        train_start;
  logic [1:0]  train_pair;
  logic [9:0]  train_window;
  logic        train_busy;
  logic        train_done_event;
  logic        train_abort_event;
  logic        hold_symbols;
  logic        pattern_active;
  logic [19:0] pattern_data;
  logic        pattern_taken;
  logic [3:0]  adapt_hold;
  logic [3:0]  train_adapt_changed;
  logic [3:0]  load_grant;
  logic        load_discard;
  logic        train_clock_request;
  logic        trainer_start;
  logic        cap_valid;
  logic [13:0] cap_data;
  logic        cap_ready;
  logic        trainer_busy;
  logic        trainer_done;
  logic [15:0] trainer_symbol_cycles;
  logic [9:0]  trainer_progress;
  logic        trainer_ld_valid;
  logic [11:0] trainer_ld_addr;
  logic [7:0]  trainer_ld_wdata;
  logic [3:0]  train_ready;

  // Partition ports
  logic [3:0]  settings_idle;
  logic [4:0]  clock_request;
  logic [4:0]  gated_clk;
  logic [3:0]  bc_valid;
  logic [19:0] bc_sym [4];
  logic [13:0] bc_err [4];
  logic [3:0]  bc_err_ok;
  logic [3:0]  ld_sel;
  logic [3:0]  ld_valid;
  logic [3:0]  ld_write;
  logic [11:0] ld_addr [4];
  logic [7:0]  ld_wdata [4];
  logic [3:0]  ld_rvalid;
  logic [7:0]  ld_rdata [4];
  logic [3:0]  pair_ready;
  logic [3:0]  rep_valid;
  logic [15:0] rep_data [4];
  logic [1:0]  pair_scan_out [4];

  // Synchronize each reset in its own domain
  ec_reset_sync u_reset_dsp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_n)
  );

  ec_reset_sync u_reset_afe (
    .clk       (clk_afe),
    .rst_in_n  (rst_afe_n),
    .test_mode (test_mode),
    .rst_out_n (afe_rst_n)
  );

  ec_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Tell the register side when the APB side is in reset, so that the two
  // ends of the access handshake restart from the same toggle value. The
  // reset synchronizer holds even a short pulse for two clk_dsp edges, and
  // two more flops synchronize its asynchronous assertion, because the
  // register side uses it as a synchronous condition.
  ec_reset_sync u_reset_apb_seen (
    .clk       (clk_dsp),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_side_rst_n)
  );

  ec_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_apb_reset (
    .clk   (clk_dsp),
    .rst_n (dsp_rst_n),
    .d     (apb_side_rst_n),
    .q     (apb_side_alive)
  );

  // Converter side
  ec_hub_converter u_converter (
    .clk_afe          (clk_afe),
    .rst_afe_n        (afe_rst_n),
    .afe_strobe       (afe_strobe),
    .afe_rx_data      (afe_rx_data),
    .afe_tx_data      (afe_tx_data),
    .link_request     (link_request),
    .link_go          (link_go),
    .link_acknowledge (link_acknowledge),
    .link_restart     (link_restart),
    .tx_write_gray    (tx_write_gray),
    .tx_storage       (tx_storage),
    .tx_read_gray     (tx_read_gray),
    .rx_read_gray     (rx_read_gray),
    .rx_storage       (rx_storage),
    .rx_write_gray    (rx_write_gray)
  );

  // Link control, symbol queue and receive read
  ec_hub_link u_link (
    .clk              (clk_dsp),
    .rst_n            (dsp_rst_n),
    .dsp_sym_valid    (dsp_sym_valid),
    .dsp_sym_data     (dsp_sym_data),
    .dsp_sym_ready    (dsp_sym_ready),
    .hold_symbols     (hold_symbols),
    .pattern_active   (pattern_active),
    .pattern_data     (pattern_data),
    .pattern_taken    (pattern_taken),
    .link_request     (link_request),
    .link_go          (link_go),
    .link_acknowledge (link_acknowledge),
    .link_restart     (link_restart),
    .tx_write_gray    (tx_write_gray),
    .tx_storage       (tx_storage),
    .tx_read_gray     (tx_read_gray),
    .rx_write_gray    (rx_write_gray),
    .rx_storage       (rx_storage),
    .rx_read_gray     (rx_read_gray),
    .link_live        (link_live),
    .link_running     (link_running),
    .receive_flush    (receive_flush),
    .restart_event    (restart_event),
    .write_count      (write_count),
    .read_count       (read_count),
    .rx_read          (rx_read),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .frame_start      (frame_start),
    .frame_symbols    (frame_symbols)
  );

  // Error pairing
  ec_hub_error u_error (
    .clk            (clk_dsp),
    .rst_n          (dsp_rst_n),
    .link_live      (link_live),
    .delay          (frame_delay),
    .rx_read        (rx_read),
    .output_load    (output_load),
    .dsp_err_valid  (dsp_err_valid),
    .dsp_err_data   (dsp_err_data),
    .frame_error    (frame_error),
    .frame_error_ok (frame_error_ok),
    .late_event     (late_event)
  );

  // Receive path
  ec_hub_receive u_receive (
    .clk           (clk_dsp),
    .rst_n         (dsp_rst_n),
    .flush         (receive_flush),
    .rx_read       (rx_read),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .lane_replica  (lane_replica),
    .lane_up       (lane_up),
    .output_load   (output_load),
    .dsp_out_valid (dsp_out_valid),
    .dsp_out_data  (dsp_out_data)
  );

  // APB side and registers
  ec_hub_apb u_apb (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .access_toggle   (access_toggle),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .answer_toggle   (answer_toggle),
    .answer_error    (answer_error),
    .answer_data     (answer_data),
    .registers_alive (registers_alive),
    .interrupt       (interrupt)
  );

  ec_hub_registers #(
    .TRAIN_COLUMNS (TRAIN_COLUMNS)
  ) u_registers (
    .clk                 (clk_dsp),
    .rst_n               (dsp_rst_n),
    .apb_side_alive      (apb_side_alive),
    .access_toggle       (access_toggle),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .answer_toggle       (answer_toggle),
    .answer_error        (answer_error),
    .answer_data         (answer_data),
    .registers_alive     (registers_alive),
    .interrupt           (interrupt),
    .pair_up             (pair_up),
    .adapt               (adapt),
    .delay               (delay),
    .mu_echo             (mu_echo),
    .mu_next             (mu_next),
    .settings_changed    (settings_changed),
    .adapt_changed       (register_adapt_changed),
    .train_start         (train_start),
    .train_pair          (train_pair),
    .train_window        (train_window),
    .link_running        (link_running),
    .slip_event          (restart_event),
    .late_event          (late_event),
    .train_busy          (train_busy),
    .train_done_event    (train_done_event),
    .train_abort_event   (train_abort_event),
    .train_symbol_cycles (trainer_symbol_cycles),
    .train_progress      (trainer_progress),
    .port_request_valid  (port_request_valid),
    .port_request_write  (port_request_write),
    .port_request_addr   (port_request_addr),
    .port_request_wdata  (port_request_wdata),
    .port_accept         (port_accept),
    .port_response_valid (port_response_valid),
    .port_response_data  (port_response_data),
    .train_loaded        (train_ready)
  );

  // Settings of each frame, applied to every partition and the error
  // pairing at once
  ec_hub_settings u_settings (
    .clk                    (clk_dsp),
    .rst_n                  (dsp_rst_n),
    .delay                  (delay),
    .mu_echo                (mu_echo),
    .mu_next                (mu_next),
    .adapt                  (adapt),
    .settings_changed       (settings_changed),
    .adapt_changed          (register_adapt_changed),
    .link_running           (link_running),
    .frame_start            (frame_start),
    .reads_outstanding      (read_outstanding),
    .frame_delay            (frame_delay),
    .frame_mu_echo          (frame_mu_echo),
    .frame_mu_next          (frame_mu_next),
    .frame_adapt            (frame_adapt),
    .frame_settings_changed (frame_settings_changed),
    .frame_adapt_changed    (frame_adapt_changed),
    .settings_waiting       (settings_waiting)
  );

  // Training control
  ec_hub_train u_train (
    .clk            (clk_dsp),
    .rst_n          (dsp_rst_n),
    .start          (train_start),
    .pair           (train_pair),
    .restart_event  (restart_event),
    .pattern_taken  (pattern_taken),
    .hold_symbols   (hold_symbols),
    .pattern_active (pattern_active),
    .pattern_data   (pattern_data),
    .rx_read        (rx_read),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .write_count    (write_count),
    .read_count     (read_count),
    .settings_idle  (settings_idle & ~{4{settings_waiting}}),
    .adapt_hold     (adapt_hold),
    .adapt_changed  (train_adapt_changed),
    .load_grant     (load_grant),
    .load_discard   (load_discard),
    .trainer_start  (trainer_start),
    .cap_valid      (cap_valid),
    .cap_data       (cap_data),
    .cap_ready      (cap_ready),
    .trainer_busy   (trainer_busy),
    .trainer_done   (trainer_done),
    .busy           (train_busy),
    .done_event     (train_done_event),
    .abort_event    (train_abort_event),
    .clock_request  (train_clock_request)
  );

  ec_trainer #(
    .COLUMNS (TRAIN_COLUMNS)
  ) u_trainer (
    .clk           (gated_clk[4]),
    .rst_n         (dsp_rst_n),
    .start         (trainer_start),
    .window        (train_window),
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .cap_ready     (cap_ready),
    .busy          (trainer_busy),
    .done          (trainer_done),
    .symbol_cycles (trainer_symbol_cycles),
    .progress      (trainer_progress),
    .ld_valid      (trainer_ld_valid),
    .ld_addr       (trainer_ld_addr),
    .ld_wdata      (trainer_ld_wdata),
    .ld_ready      (load_discard || (train_ready != 4'd0))
  );

  // Regional clock gates
  assign clock_request[4] = train_clock_request;

  ec_hub_gates u_gates (
    .clk           (clk_dsp),
    .rst_n         (dsp_rst_n),
    .test_mode     (test_mode),
    .clock_request (clock_request),
    .gated_clk     (gated_clk)
  );

  // Hub port of each partition
  for (genvar q = 0; q < 4; q++) begin : gen_port
    logic [19:0] rotated_symbols;

    // Put the own pair in bits [4:0] and pairs q+1 to q+3 above it
    for (genvar j = 0; j < 4; j++) begin : gen_rotate
      assign rotated_symbols[5 * j +: 5] = frame_symbols[5 * ((q + j) % 4) +: 5];
    end

    ec_hub_port u_port (
      .clk              (clk_dsp),
      .rst_n            (dsp_rst_n),
      .pair_up          (pair_up[q]),
      .adapt            (frame_adapt[q] && !adapt_hold[q]),
      .delay            (frame_delay),
      .mu_echo          (frame_mu_echo),
      .mu_next          (frame_mu_next),
      .settings_changed (frame_settings_changed),
      .adapt_changed    (frame_adapt_changed[q] || train_adapt_changed[q]),
      .history_restart  (restart_event),
      .frame_start      (frame_start),
      .frame_symbols    (rotated_symbols),
      .frame_error      (frame_error[14 * q +: 14]),
      .frame_error_ok   (frame_error_ok),
      .rx_read          (rx_read),
      .lane_replica     (lane_replica[16 * q +: 16]),
      .lane_up          (lane_up[q]),
      .request_valid    (port_request_valid[q] && !settings_waiting),
      .request_write    (port_request_write),
      .request_addr     (port_request_addr),
      .request_wdata    (port_request_wdata),
      .request_accept   (port_accept[q]),
      .response_valid   (port_response_valid[q]),
      .response_data    (port_response_data[8 * q +: 8]),
      .train_grant      (load_grant[q]),
      .train_valid      (trainer_ld_valid),
      .train_addr       (trainer_ld_addr),
      .train_wdata      (trainer_ld_wdata),
      .train_ready      (train_ready[q]),
      .settings_idle    (settings_idle[q]),
      .read_outstanding (read_outstanding[q]),
      .clock_request    (clock_request[q]),
      .bc_valid         (bc_valid[q]),
      .bc_sym           (bc_sym[q]),
      .bc_err           (bc_err[q]),
      .bc_err_ok        (bc_err_ok[q]),
      .ld_sel           (ld_sel[q]),
      .ld_valid         (ld_valid[q]),
      .ld_write         (ld_write[q]),
      .ld_addr          (ld_addr[q]),
      .ld_wdata         (ld_wdata[q]),
      .ld_rvalid        (ld_rvalid[q]),
      .ld_rdata         (ld_rdata[q]),
      .pair_ready       (pair_ready[q]),
      .rep_valid        (rep_valid[q]),
      .rep_data         (rep_data[q])
    );
  end

  // Partitions
  ec_pair u_pair0 (
    .clk_dsp    (gated_clk[0]),
    .rst_dsp_n  (rst_dsp_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (pair_scan_out[0]),
    .bc_valid   (bc_valid[0]),
    .bc_sym     (bc_sym[0]),
    .bc_err     (bc_err[0]),
    .bc_err_ok  (bc_err_ok[0]),
    .ld_sel     (ld_sel[0]),
    .ld_valid   (ld_valid[0]),
    .ld_write   (ld_write[0]),
    .ld_addr    (ld_addr[0]),
    .ld_wdata   (ld_wdata[0]),
    .ld_rvalid  (ld_rvalid[0]),
    .ld_rdata   (ld_rdata[0]),
    .pair_ready (pair_ready[0]),
    .rep_valid  (rep_valid[0]),
    .rep_data   (rep_data[0])
  );

  ec_pair u_pair1 (
    .clk_dsp    (gated_clk[1]),
    .rst_dsp_n  (rst_dsp_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (pair_scan_out[1]),
    .bc_valid   (bc_valid[1]),
    .bc_sym     (bc_sym[1]),
    .bc_err     (bc_err[1]),
    .bc_err_ok  (bc_err_ok[1]),
    .ld_sel     (ld_sel[1]),
    .ld_valid   (ld_valid[1]),
    .ld_write   (ld_write[1]),
    .ld_addr    (ld_addr[1]),
    .ld_wdata   (ld_wdata[1]),
    .ld_rvalid  (ld_rvalid[1]),
    .ld_rdata   (ld_rdata[1]),
    .pair_ready (pair_ready[1]),
    .rep_valid  (rep_valid[1]),
    .rep_data   (rep_data[1])
  );

  ec_pair u_pair2 (
    .clk_dsp    (gated_clk[2]),
    .rst_dsp_n  (rst_dsp_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (pair_scan_out[2]),
    .bc_valid   (bc_valid[2]),
    .bc_sym     (bc_sym[2]),
    .bc_err     (bc_err[2]),
    .bc_err_ok  (bc_err_ok[2]),
    .ld_sel     (ld_sel[2]),
    .ld_valid   (ld_valid[2]),
    .ld_write   (ld_write[2]),
    .ld_addr    (ld_addr[2]),
    .ld_wdata   (ld_wdata[2]),
    .ld_rvalid  (ld_rvalid[2]),
    .ld_rdata   (ld_rdata[2]),
    .pair_ready (pair_ready[2]),
    .rep_valid  (rep_valid[2]),
    .rep_data   (rep_data[2])
  );

  ec_pair u_pair3 (
    .clk_dsp    (gated_clk[3]),
    .rst_dsp_n  (rst_dsp_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (pair_scan_out[3]),
    .bc_valid   (bc_valid[3]),
    .bc_sym     (bc_sym[3]),
    .bc_err     (bc_err[3]),
    .bc_err_ok  (bc_err_ok[3]),
    .ld_sel     (ld_sel[3]),
    .ld_valid   (ld_valid[3]),
    .ld_write   (ld_write[3]),
    .ld_addr    (ld_addr[3]),
    .ld_wdata   (ld_wdata[3]),
    .ld_rvalid  (ld_rvalid[3]),
    .ld_rdata   (ld_rdata[3]),
    .pair_ready (pair_ready[3]),
    .rep_valid  (rep_valid[3]),
    .rep_data   (rep_data[3])
  );

  // Bring the partition chains out and tie the top's own chains until they
  // are stitched after placement
  assign scan_out[3:0] = 4'd0;
  assign scan_out[5:4] = pair_scan_out[0];
  assign scan_out[7:6] = pair_scan_out[1];
  assign scan_out[9:8] = pair_scan_out[2];
  assign scan_out[11:10] = pair_scan_out[3];

endmodule
