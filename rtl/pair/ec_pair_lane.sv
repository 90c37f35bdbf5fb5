// Tap lane with filter and LMS update

module ec_pair_lane #(
  parameter int unsigned TAPS     = 84,
  parameter int unsigned SEGMENTS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        start,
  input  logic [2:0]  delay,
  input  logic [4:0]  mu,
  input  logic        update,
  input  logic [13:0] error,
  input  logic [4:0]  symbol,
  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_valid,
  input  logic [7:0]  read_addr,
  output logic        read_done,
  output logic [31:0] read_data,
  output logic        last_write,
  output logic        sum_done,
  output logic [44:0] sum
);

  localparam int unsigned SEGMENT_BITS = (SEGMENTS > 1) ? $clog2(SEGMENTS) : 1;

  // Frame settings
  logic        begin_frame;
  logic [2:0]  frame_delay;
  logic [4:0]  frame_mu;
  logic        frame_update;
  logic [13:0] frame_error;

  // Step sequencer
  logic                    step_active;
  logic [SEGMENT_BITS-1:0] step_segment;
  logic [6:0]              step_index;
  logic                    next_active;
  logic [SEGMENT_BITS-1:0] next_segment;
  logic [6:0]              next_index;
  logic                    segment_end;
  logic                    frame_read_next;
  logic [7:0]              frame_addr_next;

  // Step tags, one set per pipeline stage after the read stage
  logic       tag_filter [4];
  logic       tag_write  [2];
  logic       tag_last   [4];
  logic       tag_first  [4];
  logic       tag_end    [3];
  logic [7:0] tag_waddr  [2];
  logic       step_filter;
  logic       step_write;
  logic       step_last;
  logic       step_first;
  logic       step_end;
  logic [7:0] step_waddr;

  // Coefficient memory ports
  logic        a_read;
  logic [7:0]  a_addr;
  logic [31:0] a_rdata;
  logic [31:0] coef;
  logic        b_write;
  logic [7:0]  b_addr;
  logic [31:0] b_wdata;

  // Load-port access
  logic        load_write;
  logic [7:0]  load_addr;
  logic [31:0] load_data;
  logic        pending_read;
  logic [7:0]  pending_addr;
  logic        load_read_issue;
  logic [2:0]  load_read_stage;

  // Datapath
  logic [4:0]         symbol_in;
  logic [4:0]         symbol_filter [2];
  logic signed [5:0]  amp_update;
  logic signed [5:0]  amp_filter;
  logic signed [19:0] error_product;
  logic signed [28:0] delta_shifted;
  logic               delta_round;
  logic [31:0]        coef_line [4];
  logic signed [31:0] coef_old;
  logic signed [33:0] coef_twice;
  logic signed [33:0] delta_wide;
  // The sum is halved, so its lowest bit is dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] update_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [32:0] update_value;
  logic [31:0]        update_saturated;
  logic signed [35:0] product_low;
  logic signed [34:0] product_high;
  logic signed [37:0] product;

  // Copy the frame settings into the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_frame  <= 1'b0;
      frame_delay  <= 3'd2;
      frame_mu     <= '0;
      frame_update <= 1'b0;
      frame_error  <= '0;
    end else begin
      begin_frame <= start;
      if (start) begin
        frame_delay  <= delay;
        frame_mu     <= mu;
        frame_update <= update;
        frame_error  <= error;
      end
    end
  end

  // Step through the segments
  assign segment_end = (step_index == 7'(TAPS + 32'(frame_delay) - 1));

  always_comb begin
    next_active  = step_active;
    next_segment = step_segment;
    next_index   = step_index;
    if (begin_frame) begin
      next_active  = 1'b1;
      next_segment = '0;
      next_index   = '0;
    end else if (step_active) begin
      if (segment_end) begin
        next_index = '0;
        if (step_segment == SEGMENT_BITS'(SEGMENTS - 1)) begin
          next_active = 1'b0;
        end else begin
          next_segment = step_segment + 1'b1;
        end
      end else begin
        next_index = step_index + 7'd1;
      end
    end
  end

  assign frame_read_next = next_active & (next_index < 7'(TAPS));
  assign frame_addr_next = 8'(32'(next_segment) * TAPS) + 8'(next_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active  <= 1'b0;
      step_segment <= '0;
      step_index   <= '0;
    end else begin
      step_active  <= next_active;
      step_segment <= next_segment;
      step_index   <= next_index;
    end
  end

  // Decode the step
  assign step_filter = step_active & (step_index < 7'(TAPS));
  assign step_write  = step_active & (step_index >= 7'(frame_delay));
  assign step_end    = step_active & segment_end & (step_segment == SEGMENT_BITS'(SEGMENTS - 1));
  assign step_last   = step_filter & (step_index == 7'(TAPS - 1)) & (step_segment == SEGMENT_BITS'(SEGMENTS - 1));
  assign step_first  = step_active & (step_index == 7'd0) & (step_segment == '0);
  assign step_waddr  = 8'(32'(step_segment) * TAPS) + 8'(step_index) - 8'(frame_delay);

  // Carry the step tags down the pipeline. The memory takes the read of
  // a step one edge after the step, the read data and the update step are
  // registered one edge later, and port B and the partial products one
  // more, so tag 1 drives the write-back and tag 3 the accumulator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        tag_filter[stage] <= 1'b0;
        tag_last[stage]   <= 1'b0;
        tag_first[stage]  <= 1'b0;
      end
      for (int stage = 0; stage < 3; stage++) begin
        tag_end[stage] <= 1'b0;
      end
      for (int stage = 0; stage < 2; stage++) begin
        tag_write[stage] <= 1'b0;
        tag_waddr[stage] <= '0;
      end
    end else begin
      tag_filter[0] <= step_filter;
      tag_last[0]   <= step_last;
      tag_first[0]  <= step_first;
      tag_end[0]    <= step_end;
      tag_write[0]  <= step_write;
      tag_waddr[0]  <= step_waddr;
      for (int stage = 1; stage < 4; stage++) begin
        tag_filter[stage] <= tag_filter[stage-1];
        tag_last[stage]   <= tag_last[stage-1];
        tag_first[stage]  <= tag_first[stage-1];
      end
      for (int stage = 1; stage < 3; stage++) begin
        tag_end[stage] <= tag_end[stage-1];
      end
      tag_write[1] <= tag_write[0];
      tag_waddr[1] <= tag_waddr[0];
    end
  end

  // Take load-port writes and hold one load-port read. The load port
  // schedules its writes clear of the write-back and of a read of the
  // same address, so they go straight to port B. A held read also waits
  // while the write-back sends its address to port B, because the macro
  // has no conflict handling and would return undefined data.
  assign load_read_issue = pending_read & ~frame_read_next
                           & ~(tag_write[1] & frame_update & (tag_waddr[1] == pending_addr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write   <= 1'b0;
      load_addr    <= '0;
      load_data    <= '0;
      pending_read <= 1'b0;
      pending_addr <= '0;
    end else begin
      load_write <= write_valid;
      if (write_valid) begin
        load_addr <= write_addr;
        load_data <= write_data;
      end
      if (read_valid) begin
        pending_read <= 1'b1;
        pending_addr <= read_addr;
      end else if (load_read_issue) begin
        pending_read <= 1'b0;
      end
    end
  end

  // Check that the load port keeps clear of the write-back and of reads
  // The raw reset also disables the checks, because the synchronized one
  // is unknown until the first clock edge in reset.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n)
    !(load_write && tag_write[1] && frame_update));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_async_n)
    !(load_write && frame_read_next && frame_addr_next == load_addr));
  /* verilator lint_on SYNCASYNCNET */

  // Drive port A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read          <= 1'b0;
      a_addr          <= '0;
      load_read_stage <= '0;
    end else begin
      a_read          <= frame_read_next | load_read_issue;
      a_addr          <= frame_read_next ? frame_addr_next : pending_addr;
      load_read_stage <= {load_read_stage[1:0], load_read_issue};
    end
  end

  ec_sram_2p256x32 u_sram (
    .clk     (clk),
    .a_read  (a_read),
    .a_addr  (a_addr),
    .a_rdata (a_rdata),
    .b_write (b_write),
    .b_addr  (b_addr),
    .b_wdata (b_wdata)
  );

  // Register the read data at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef <= '0;
    end else begin
      coef <= a_rdata;
    end
  end

  // Answer load-port reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      read_done <= load_read_stage[2];
      if (load_read_stage[2]) begin
        read_data <= coef;
      end
    end
  end

  // Delay the coefficients until their write-back step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        coef_line[index] <= '0;
      end
    end else begin
      coef_line[0] <= coef;
      for (int index = 1; index < 4; index++) begin
        coef_line[index] <= coef_line[index-1];
      end
    end
  end

  // Register the symbol from the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_in        <= '0;
      symbol_filter[0] <= '0;
      symbol_filter[1] <= '0;
    end else begin
      symbol_in        <= symbol;
      symbol_filter[0] <= symbol_in;
      symbol_filter[1] <= symbol_filter[0];
    end
  end

  // Form the update step, first the error product
  assign amp_update = {symbol_in, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_product <= '0;
    end else begin
      error_product <= $signed(frame_error) * amp_update;
    end
  end

  // Scale by 2^(9 - mu). The half LSB of rounding is added with the old
  // coefficient in the next stage, where (2h + t + 1) >>> 1 equals
  // h + ((e a 256 + 2^(mu-1)) >>> mu).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_shifted <= '0;
      delta_round   <= 1'b0;
    end else begin
      delta_shifted <= $signed({error_product, 9'd0}) >>> frame_mu;
      delta_round   <= (frame_mu != 5'd0);
    end
  end

  // Add to the old coefficient and saturate
  assign coef_old = $signed(coef_line[frame_delay[1:0] - 2'd1]);
  assign coef_twice = 34'($signed({coef_old, 1'b0}));
  assign delta_wide = 34'(delta_shifted);
  assign update_sum = coef_twice + delta_wide + $signed({33'd0, delta_round});
  assign update_value = update_sum[33:1];

  always_comb begin
    if (update_value[32] != update_value[31]) begin
      update_saturated = update_value[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      update_saturated = update_value[31:0];
    end
  end

  // Drive port B, write-back first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_write    <= 1'b0;
      b_addr     <= '0;
      b_wdata    <= '0;
      last_write <= 1'b0;
    end else begin
      last_write <= tag_end[2];
      if (tag_write[1] && frame_update) begin
        b_write <= 1'b1;
        b_addr  <= tag_waddr[1];
        b_wdata <= update_saturated;
      end else if (load_write) begin
        b_write <= 1'b1;
        b_addr  <= load_addr;
        b_wdata <= load_data;
      end else begin
        b_write <= 1'b0;
      end
    end
  end

  // Multiply in two partial products
  assign amp_filter = {symbol_filter[1], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low  <= '0;
      product_high <= '0;
      product      <= '0;
    end else begin
      product_low  <= $signed(coef) * $signed({1'b0, amp_filter[2:0]});
      product_high <= $signed(coef) * $signed(amp_filter[5:3]);
      product      <= 38'(product_low) + (38'(product_high) <<< 3);
    end
  end

  // Accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum      <= '0;
      sum_done <= 1'b0;
    end else begin
      sum_done <= tag_filter[3] & tag_last[3];
      if (tag_filter[3]) begin
        sum <= tag_first[3] ? 45'(product) : sum + 45'(product);
      end
    end
  end

endmodule
