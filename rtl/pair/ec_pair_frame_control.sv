// Frame controller

module ec_pair_frame_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [13:0] bc_err,
  input  logic        bc_err_ok,
  input  logic        cfg_adapt,
  input  logic [2:0]  cfg_delay,
  input  logic [4:0]  cfg_mu_echo,
  input  logic [4:0]  cfg_mu_next,
  input  logic        history_restart,
  input  logic [2:0]  lane_last_write,
  output logic        accept,
  output logic        start,
  output logic        busy,
  output logic [7:0]  cycle,
  output logic [2:0]  delay,
  output logic [4:0]  mu_echo,
  output logic [4:0]  mu_next,
  output logic        update,
  output logic        replica_on,
  output logic [13:0] error,
  output logic        history_complete,
  output logic        overrun,
  output logic        sweep_done,
  output logic [7:0]  sweep_length
);

  localparam int unsigned HISTORY_FRAMES = 256;

  logic [8:0] frames_seen;
  logic [2:0] lanes_done;
  logic [2:0] lanes_done_next;
  logic       frame_end;

  assign accept = bc_valid & ~busy;
  assign overrun = bc_valid & busy;
  assign history_complete = (frames_seen == 9'(HISTORY_FRAMES));

  assign lanes_done_next = lanes_done | lane_last_write;
  assign frame_end = busy & (&lanes_done_next);

  // Latch the settings of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start      <= 1'b0;
      delay      <= 3'd2;
      mu_echo    <= '0;
      mu_next    <= '0;
      update     <= 1'b0;
      replica_on <= 1'b0;
      error      <= '0;
    end else begin
      start <= accept;
      if (accept) begin
        delay      <= cfg_delay;
        mu_echo    <= cfg_mu_echo;
        mu_next    <= cfg_mu_next;
        update     <= cfg_adapt & bc_err_ok & history_complete;
        replica_on <= history_complete;
        error      <= bc_err;
      end
    end
  end

  // Count frames of history since reset or restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_seen <= '0;
    end else if (history_restart) begin
      frames_seen <= '0;
    end else if (accept && !history_complete) begin
      frames_seen <= frames_seen + 9'd1;
    end
  end

  // Measure the frame from the pin edge of bc_valid to the last write.
  // Each lane flags the edge that writes its last coefficient, and the
  // count in the cycle after that edge is the frame length.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      cycle        <= '0;
      lanes_done   <= '0;
      sweep_done   <= 1'b0;
      sweep_length <= '0;
    end else begin
      sweep_done <= 1'b0;
      if (accept) begin
        busy       <= 1'b1;
        cycle      <= 8'd1;
        lanes_done <= '0;
      end else if (frame_end) begin
        busy         <= 1'b0;
        lanes_done   <= '0;
        sweep_done   <= 1'b1;
        sweep_length <= cycle;
      end else if (busy) begin
        cycle      <= cycle + 8'd1;
        lanes_done <= lanes_done_next;
      end
    end
  end

endmodule
