// Frame settings

module ec_hub_settings (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [2:0] delay,
  input  logic [4:0] mu_echo,
  input  logic [4:0] mu_next,
  input  logic [3:0] adapt,
  input  logic       settings_changed,
  input  logic [3:0] adapt_changed,

  input  logic       link_running,
  input  logic       frame_start,
  input  logic [3:0] reads_outstanding,

  output logic [2:0] frame_delay,
  output logic [4:0] frame_mu_echo,
  output logic [4:0] frame_mu_next,
  output logic [3:0] frame_adapt,
  output logic       frame_settings_changed,
  output logic [3:0] frame_adapt_changed,
  output logic       settings_waiting
);

  // Frames start at least 104 cycles apart while the link runs. A change
  // applied in the first 64 cycles after a frame starts reaches every
  // partition through its load port in at most 6 cycles more, so no frame
  // starts between its writes. Before the link runs, only frame 0 can start,
  // and it neither updates nor gives a replica.
  localparam logic [6:0] WINDOW_LAST = 7'd63;

  logic [6:0] frame_age;
  logic       settings_pending;
  logic [3:0] adapt_pending;
  logic       window_open;
  logic       apply;

  // Count the cycles since the last frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_age <= 7'h7f;
    end else if (frame_start) begin
      frame_age <= 7'd0;
    end else if (frame_age != 7'h7f) begin
      frame_age <= frame_age + 7'd1;
    end
  end

  assign window_open = !link_running || frame_age <= WINDOW_LAST;

  // Apply every change at once, while no load-port read holds a partition.
  // The top holds new load-port requests while a change waits.
  assign settings_waiting = settings_pending || adapt_pending != 4'd0;
  assign apply = settings_waiting && window_open && reads_outstanding == 4'd0
                 && !settings_changed && adapt_changed == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_pending <= 1'b0;
      adapt_pending <= 4'd0;
      frame_delay <= 3'd2;
      frame_mu_echo <= 5'h0c;
      frame_mu_next <= 5'h0c;
      frame_adapt <= 4'd0;
      frame_settings_changed <= 1'b0;
      frame_adapt_changed <= 4'd0;
    end else begin
      frame_settings_changed <= apply && settings_pending;
      frame_adapt_changed <= apply ? adapt_pending : 4'd0;
      if (settings_changed) begin
        settings_pending <= 1'b1;
      end else if (apply) begin
        settings_pending <= 1'b0;
      end
      if (adapt_changed != 4'd0) begin
        adapt_pending <= adapt_pending | adapt_changed;
      end else if (apply) begin
        adapt_pending <= 4'd0;
      end
      if (apply) begin
        frame_delay <= delay;
        frame_mu_echo <= mu_echo;
        frame_mu_next <= mu_next;
        frame_adapt <= adapt;
      end
    end
  end

endmodule
