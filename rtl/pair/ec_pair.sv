// Canceller partition of one pair

module ec_pair (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        test_mode,
  // Unread until the flow inserts scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        bc_valid,
  input  logic [19:0] bc_sym,
  input  logic [13:0] bc_err,
  input  logic        bc_err_ok,
  input  logic        ld_sel,
  input  logic        ld_valid,
  input  logic        ld_write,
  input  logic [11:0] ld_addr,
  input  logic [7:0]  ld_wdata,
  output logic        ld_rvalid,
  output logic [7:0]  ld_rdata,
  output logic        pair_ready,
  output logic        rep_valid,
  output logic [15:0] rep_data
);

  // Coefficient words that can arrive while a frame that updates holds
  // the write ports (one word per four transfers over about 94 cycles),
  // and how many of them are read back ahead of their lane to cover the
  // six-cycle round trip through the history memory
  localparam int unsigned QUEUE_DEPTH = 24;
  localparam int unsigned FILL_SPACE  = 6;

  logic rst_n;

  // Input pin registers
  logic        bc_valid_q;
  logic [19:0] bc_sym_q;
  logic [13:0] bc_err_q;
  logic        bc_err_ok_q;
  logic        ld_sel_q;
  logic        ld_valid_q;
  logic        ld_write_q;
  logic [11:0] ld_addr_q;
  logic [7:0]  ld_wdata_q;

  // Configuration and status
  logic       cfg_adapt;
  logic [2:0] cfg_delay;
  logic [4:0] cfg_mu_echo;
  logic [4:0] cfg_mu_next;
  logic       history_restart;
  logic       history_complete;
  logic       overrun;
  logic       sweep_done;
  logic [7:0] sweep_length;
  logic       load_idle;
  logic       read_done;
  logic [7:0] read_data;

  // Frame of the running symbol
  logic        frame_accept;
  logic        frame_start;
  logic        frame_busy;
  logic [7:0]  frame_cycle;
  logic [2:0]  frame_delay;
  logic [4:0]  frame_mu_echo;
  logic [4:0]  frame_mu_next;
  logic        frame_update;
  logic        frame_replica_on;
  logic [13:0] frame_error;

  // Load-port words held in the history memory
  logic        queue_push;
  logic [31:0] queue_push_data;
  logic        queue_pop;
  logic        probe;
  logic [4:0]  probe_entry;
  logic        queue_fill;
  logic        probe_done;
  logic [31:0] queue_fill_data;

  // Symbol streams
  logic [4:0] stream_symbol [3];
  logic       streams_primed;

  // Lane traffic
  logic [2:0]  lane_write_valid;
  logic [7:0]  lane_write_addr;
  logic [31:0] lane_write_data;
  logic [2:0]  lane_read_valid;
  logic [7:0]  lane_read_addr;
  logic [2:0]  lane_read_done;
  logic [31:0] lane_read_data [3];
  logic [2:0]  lane_last_write;
  logic [2:0]  lane_sum_done;
  logic [44:0] lane_sum [3];

  // Replica
  logic        replica_busy;
  logic        replica_valid;
  logic [15:0] replica_data;

  // Tie the chain outputs low. The flow swaps in scan flops and stitches
  // the two chains after placement.
  assign scan_out = 2'b00;

  ec_reset_sync u_reset_sync (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Register the inputs at the pins
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid_q  <= 1'b0;
      bc_sym_q    <= '0;
      bc_err_q    <= '0;
      bc_err_ok_q <= 1'b0;
      ld_sel_q    <= 1'b0;
      ld_valid_q  <= 1'b0;
      ld_write_q  <= 1'b0;
      ld_addr_q   <= '0;
      ld_wdata_q  <= '0;
    end else begin
      bc_valid_q  <= bc_valid;
      bc_sym_q    <= bc_sym;
      bc_err_q    <= bc_err;
      bc_err_ok_q <= bc_err_ok;
      ld_sel_q    <= ld_sel;
      ld_valid_q  <= ld_valid;
      ld_write_q  <= ld_write;
      ld_addr_q   <= ld_addr;
      ld_wdata_q  <= ld_wdata;
    end
  end

  ec_pair_load_port #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .FILL_SPACE  (FILL_SPACE)
  ) u_load_port (
    .clk              (clk_dsp),
    .rst_n            (rst_n),
    .take             (ld_sel_q & ld_valid_q),
    .write            (ld_write_q),
    .addr             (ld_addr_q),
    .wdata            (ld_wdata_q),
    .read_done        (read_done),
    .read_data        (read_data),
    .cfg_adapt        (cfg_adapt),
    .cfg_delay        (cfg_delay),
    .cfg_mu_echo      (cfg_mu_echo),
    .cfg_mu_next      (cfg_mu_next),
    .history_restart  (history_restart),
    .history_complete (history_complete),
    .overrun          (overrun),
    .sweep_done       (sweep_done),
    .sweep_length     (sweep_length),
    .frame_accept     (frame_accept),
    .frame_busy       (frame_busy),
    .frame_update     (frame_update),
    .frame_delay      (frame_delay),
    .frame_cycle      (frame_cycle),
    .idle             (load_idle),
    .queue_push       (queue_push),
    .queue_push_data  (queue_push_data),
    .queue_pop        (queue_pop),
    .probe            (probe),
    .probe_entry      (probe_entry),
    .queue_fill       (queue_fill),
    .probe_done       (probe_done),
    .queue_fill_data  (queue_fill_data),
    .lane_write_valid (lane_write_valid),
    .lane_write_addr  (lane_write_addr),
    .lane_write_data  (lane_write_data),
    .lane_read_valid  (lane_read_valid),
    .lane_read_addr   (lane_read_addr),
    .lane_read_done   (lane_read_done),
    .lane_read_data   (lane_read_data)
  );

  ec_pair_frame_control u_frame_control (
    .clk              (clk_dsp),
    .rst_n            (rst_n),
    .bc_valid         (bc_valid_q),
    .bc_err           (bc_err_q),
    .bc_err_ok        (bc_err_ok_q),
    .cfg_adapt        (cfg_adapt),
    .cfg_delay        (cfg_delay),
    .cfg_mu_echo      (cfg_mu_echo),
    .cfg_mu_next      (cfg_mu_next),
    .history_restart  (history_restart),
    .lane_last_write  (lane_last_write),
    .accept           (frame_accept),
    .start            (frame_start),
    .busy             (frame_busy),
    .cycle            (frame_cycle),
    .delay            (frame_delay),
    .mu_echo          (frame_mu_echo),
    .mu_next          (frame_mu_next),
    .update           (frame_update),
    .replica_on       (frame_replica_on),
    .error            (frame_error),
    .history_complete (history_complete),
    .overrun          (overrun),
    .sweep_done       (sweep_done),
    .sweep_length     (sweep_length)
  );

  ec_pair_history #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .FILL_SPACE  (FILL_SPACE)
  ) u_history (
    .clk             (clk_dsp),
    .rst_n           (rst_n),
    .accept          (frame_accept),
    .symbols         (bc_sym_q),
    .start           (frame_start),
    .delay           (frame_delay),
    .queue_push      (queue_push),
    .queue_push_data (queue_push_data),
    .queue_pop       (queue_pop),
    .probe           (probe),
    .probe_entry     (probe_entry),
    .queue_fill      (queue_fill),
    .probe_done      (probe_done),
    .queue_fill_data (queue_fill_data),
    .stream          (stream_symbol),
    .primed          (streams_primed)
  );

  // Echo taps 0 to 83
  ec_pair_lane #(
    .TAPS     (84),
    .SEGMENTS (1)
  ) u_lane0 (
    .clk         (clk_dsp),
    .rst_n       (rst_n),
    .rst_async_n (rst_dsp_n),
    .start       (frame_start),
    .delay       (frame_delay),
    .mu          (frame_mu_echo),
    .update      (frame_update),
    .error       (frame_error),
    .symbol      (stream_symbol[0]),
    .write_valid (lane_write_valid[0]),
    .write_addr  (lane_write_addr),
    .write_data  (lane_write_data),
    .read_valid  (lane_read_valid[0]),
    .read_addr   (lane_read_addr),
    .read_done   (lane_read_done[0]),
    .read_data   (lane_read_data[0]),
    .last_write  (lane_last_write[0]),
    .sum_done    (lane_sum_done[0]),
    .sum         (lane_sum[0])
  );

  // Echo taps 84 to 167
  ec_pair_lane #(
    .TAPS     (84),
    .SEGMENTS (1)
  ) u_lane1 (
    .clk         (clk_dsp),
    .rst_n       (rst_n),
    .rst_async_n (rst_dsp_n),
    .start       (frame_start),
    .delay       (frame_delay),
    .mu          (frame_mu_echo),
    .update      (frame_update),
    .error       (frame_error),
    .symbol      (stream_symbol[1]),
    .write_valid (lane_write_valid[1]),
    .write_addr  (lane_write_addr),
    .write_data  (lane_write_data),
    .read_valid  (lane_read_valid[1]),
    .read_addr   (lane_read_addr),
    .read_done   (lane_read_done[1]),
    .read_data   (lane_read_data[1]),
    .last_write  (lane_last_write[1]),
    .sum_done    (lane_sum_done[1]),
    .sum         (lane_sum[1])
  );

  // NEXT taps 168 to 239, three segments of 24
  ec_pair_lane #(
    .TAPS     (24),
    .SEGMENTS (3)
  ) u_lane2 (
    .clk         (clk_dsp),
    .rst_n       (rst_n),
    .rst_async_n (rst_dsp_n),
    .start       (frame_start),
    .delay       (frame_delay),
    .mu          (frame_mu_next),
    .update      (frame_update),
    .error       (frame_error),
    .symbol      (stream_symbol[2]),
    .write_valid (lane_write_valid[2]),
    .write_addr  (lane_write_addr),
    .write_data  (lane_write_data),
    .read_valid  (lane_read_valid[2]),
    .read_addr   (lane_read_addr),
    .read_done   (lane_read_done[2]),
    .read_data   (lane_read_data[2]),
    .last_write  (lane_last_write[2]),
    .sum_done    (lane_sum_done[2]),
    .sum         (lane_sum[2])
  );

  ec_pair_replica u_replica (
    .clk        (clk_dsp),
    .rst_n      (rst_n),
    .start      (frame_start),
    .replica_on (frame_replica_on),
    .sum_done   (lane_sum_done),
    .sum        (lane_sum),
    .busy       (replica_busy),
    .valid      (replica_valid),
    .data       (replica_data)
  );

  // Register the outputs at the pins
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      ld_rvalid  <= 1'b0;
      ld_rdata   <= '0;
      pair_ready <= 1'b0;
      rep_valid  <= 1'b0;
      rep_data   <= '0;
    end else begin
      ld_rvalid  <= read_done;
      ld_rdata   <= read_data;
      pair_ready <= ~frame_busy & ~replica_busy & load_idle & streams_primed;
      rep_valid  <= replica_valid;
      rep_data   <= replica_data;
    end
  end

endmodule
