// Load port and partition registers

module ec_pair_load_port #(
  parameter int unsigned QUEUE_DEPTH = 24,
  parameter int unsigned FILL_SPACE  = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [7:0]  wdata,
  output logic        read_done,
  output logic [7:0]  read_data,
  output logic        cfg_adapt,
  output logic [2:0]  cfg_delay,
  output logic [4:0]  cfg_mu_echo,
  output logic [4:0]  cfg_mu_next,
  output logic        history_restart,
  input  logic        history_complete,
  input  logic        overrun,
  input  logic        sweep_done,
  input  logic [7:0]  sweep_length,
  input  logic        frame_accept,
  input  logic        frame_busy,
  input  logic        frame_update,
  input  logic [2:0]  frame_delay,
  input  logic [7:0]  frame_cycle,
  output logic        idle,
  output logic        queue_push,
  output logic [31:0] queue_push_data,
  output logic        queue_pop,
  output logic        probe,
  output logic [4:0]  probe_entry,
  input  logic        queue_fill,
  input  logic        probe_done,
  input  logic [31:0] queue_fill_data,
  output logic [2:0]  lane_write_valid,
  output logic [7:0]  lane_write_addr,
  output logic [31:0] lane_write_data,
  output logic [2:0]  lane_read_valid,
  output logic [7:0]  lane_read_addr,
  input  logic [2:0]  lane_read_done,
  input  logic [31:0] lane_read_data [3]
);

  localparam int unsigned QUEUE_BITS = $clog2(QUEUE_DEPTH);

  localparam logic [11:0] ADDR_CTRL      = 12'h400;
  localparam logic [11:0] ADDR_DELAY     = 12'h401;
  localparam logic [11:0] ADDR_MU_ECHO   = 12'h402;
  localparam logic [11:0] ADDR_MU_NEXT   = 12'h403;
  localparam logic [11:0] ADDR_STATUS    = 12'h404;
  localparam logic [11:0] ADDR_SWEEP_MAX = 12'h405;

  // Decode
  logic       coef_hit;
  logic [7:0] coef_index;
  logic [1:0] coef_byte;
  logic       take_write;
  logic       take_read;
  logic       word_write;
  logic       word_drop;
  logic       word_enqueue;
  logic [1:0] coef_lane;
  logic [7:0] coef_addr;

  // Registers
  logic [23:0] byte_staging;
  logic        load_dropped;
  logic        frame_overrun;
  logic [7:0]  sweep_max;

  // Write queue
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [1:0]            queue_lane  [QUEUE_DEPTH];
  logic [7:0]            queue_addr  [QUEUE_DEPTH];
  logic [31:0]           fill_data   [FILL_SPACE];
  logic [2:0]            fill_count;
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_full;
  logic [1:0]            head_lane;
  logic                  head_clear;
  logic [7:0]            head_addr;
  logic                  queue_send;
  logic [2:0]            lane_clear;
  logic [6:0]            next_index;
  logic [1:0]            next_segment;
  logic                  next_reading;
  logic [7:0]            next_addr;

  // Coefficient read
  logic                  read_pending;
  logic [1:0]            read_byte;
  logic [1:0]            read_lane;
  logic [QUEUE_BITS:0]   read_older;
  logic [31:0]           read_word;
  logic                  read_returned;
  logic [QUEUE_DEPTH-1:0] match;
  logic [QUEUE_DEPTH-1:0] match_recent;
  logic                  match_hit;
  logic [QUEUE_BITS-1:0] match_entry;
  logic                  read_queued;

  assign coef_index = addr[9:2];
  assign coef_byte  = addr[1:0];
  assign coef_hit   = (addr[11:10] == 2'b00) & (coef_index < 8'd240);
  assign take_write = take & write;
  assign take_read  = take & ~write;
  assign word_write = take_write & coef_hit & (coef_byte == 2'd3);
  assign word_drop  = word_write & (cfg_adapt | queue_full);
  assign word_enqueue = word_write & ~word_drop;

  // Split the coefficient index into lane and lane address
  always_comb begin
    if (coef_index < 8'd84) begin
      coef_lane = 2'd0;
      coef_addr = coef_index;
    end else if (coef_index < 8'd168) begin
      coef_lane = 2'd1;
      coef_addr = coef_index - 8'd84;
    end else begin
      coef_lane = 2'd2;
      coef_addr = coef_index - 8'd168;
    end
  end

  // Write the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_adapt       <= 1'b0;
      cfg_delay       <= 3'd2;
      cfg_mu_echo     <= 5'd12;
      cfg_mu_next     <= 5'd12;
      history_restart <= 1'b0;
      byte_staging    <= '0;
    end else begin
      history_restart <= 1'b0;
      if (take_write) begin
        // Select the byte through constant part-selects. Yosys turns a
        // variable part-select write into a shift by a negative amount,
        // which Verilator simulates wrongly in the netlist.
        for (int index = 0; index < 3; index++) begin
          if (coef_hit && coef_byte == 2'(index)) begin
            byte_staging[8*index +: 8] <= wdata;
          end
        end
        case (addr)
          ADDR_CTRL: begin
            cfg_adapt       <= wdata[0];
            history_restart <= wdata[1];
          end
          ADDR_DELAY: begin
            if (wdata >= 8'd2 && wdata <= 8'd4) begin
              cfg_delay <= wdata[2:0];
            end
          end
          ADDR_MU_ECHO: cfg_mu_echo <= wdata[4:0];
          ADDR_MU_NEXT: cfg_mu_next <= wdata[4:0];
          default: ;
        endcase
      end
    end
  end

  // Keep the status flags, a new event winning over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_dropped  <= 1'b0;
      frame_overrun <= 1'b0;
      sweep_max     <= '0;
    end else begin
      if (take_write && addr == ADDR_STATUS) begin
        if (wdata[1]) begin
          load_dropped <= 1'b0;
        end
        if (wdata[2]) begin
          frame_overrun <= 1'b0;
        end
      end
      if (word_drop) begin
        load_dropped <= 1'b1;
      end
      if (overrun) begin
        frame_overrun <= 1'b1;
      end
      if (take_write && addr == ADDR_SWEEP_MAX) begin
        sweep_max <= sweep_done ? sweep_length : 8'd0;
      end else if (sweep_done && sweep_length > sweep_max) begin
        sweep_max <= sweep_length;
      end
    end
  end

  // Queue coefficient words for the lanes
  assign queue_full = (queue_count == (QUEUE_BITS+1)'(QUEUE_DEPTH));
  // Select the oldest entry
  always_comb begin
    head_lane = '0;
    head_addr = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_head == QUEUE_BITS'(entry)) begin
        head_lane = queue_lane[entry];
        head_addr = queue_addr[entry];
      end
    end
  end

  // Follow the NEXT lane through its segments. A word sent in frame
  // cycle c and step c of every lane are taken by the memory at the same
  // edge, c + 4, so a word must not go to the address of that step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index   <= '0;
      next_segment <= 2'd3;
    end else if (frame_accept) begin
      next_index   <= 7'd1;
      next_segment <= 2'd0;
    end else if (next_segment != 2'd3) begin
      if (next_index == 7'd23 + 7'(frame_delay)) begin
        next_index   <= '0;
        next_segment <= next_segment + 2'd1;
      end else begin
        next_index <= next_index + 7'd1;
      end
    end
  end

  assign next_reading = (next_segment != 2'd3) & (next_index < 7'd24);
  assign next_addr = 8'(next_index) + ((next_segment == 2'd2) ? 8'd48 : ((next_segment == 2'd1) ? 8'd24 : 8'd0));

  // Keep words away from a frame that updates, until its last write-back,
  // because a word stored between the read and the write-back of its tap
  // would be overwritten. In other frames avoid only the address that the
  // lane reads at the same edge.
  always_comb begin
    lane_clear = 3'b111;
    if (frame_accept || (frame_busy && frame_update)) begin
      lane_clear = 3'b000;
    end else if (frame_busy) begin
      lane_clear[0] = ~((frame_cycle < 8'd84) & (head_addr == frame_cycle));
      lane_clear[1] = lane_clear[0];
      lane_clear[2] = ~(next_reading & (head_addr == next_addr));
    end
  end

  // Send the oldest word when its lane is clear. While a read waits, only
  // words older than the read are sent, so the read sees every earlier
  // write and no later one.
  assign head_clear = (head_lane == 2'd0) ? lane_clear[0] : ((head_lane == 2'd1) ? lane_clear[1] : lane_clear[2]);
  assign queue_send = (queue_count != '0) & (fill_count != '0) & head_clear
                      & (~read_pending | (read_older != '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      queue_valid <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_lane[entry] <= '0;
        queue_addr[entry] <= '0;
      end
    end else begin
      if (word_enqueue) begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
          if (queue_tail == QUEUE_BITS'(entry)) begin
            queue_lane[entry]  <= coef_lane;
            queue_addr[entry]  <= coef_addr;
            queue_valid[entry] <= 1'b1;
          end
        end
        queue_tail <= (queue_tail == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (queue_send) begin
        queue_head <= (queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
          if (queue_head == QUEUE_BITS'(entry)) begin
            queue_valid[entry] <= 1'b0;
          end
        end
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(word_enqueue) - (QUEUE_BITS+1)'(queue_send);
    end
  end

  // Pass the word data to the history memory and take it back in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_push      <= 1'b0;
      queue_push_data <= '0;
      queue_pop       <= 1'b0;
      fill_count      <= '0;
      for (int entry = 0; entry < FILL_SPACE; entry++) begin
        fill_data[entry] <= '0;
      end
    end else begin
      queue_push <= word_enqueue;
      if (word_enqueue) begin
        queue_push_data <= {wdata, byte_staging};
      end
      queue_pop <= queue_send;
      if (queue_send) begin
        for (int entry = 0; entry < FILL_SPACE - 1; entry++) begin
          fill_data[entry] <= fill_data[entry+1];
        end
      end
      for (int entry = 0; entry < FILL_SPACE; entry++) begin
        if (queue_fill && 3'(entry) == fill_count - 3'(queue_send)) begin
          fill_data[entry] <= queue_fill_data;
        end
      end
      fill_count <= fill_count + 3'(queue_fill) - 3'(queue_send);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_write_valid <= '0;
      lane_write_addr  <= '0;
      lane_write_data  <= '0;
    end else begin
      lane_write_valid <= '0;
      if (queue_send) begin
        lane_write_valid[head_lane] <= 1'b1;
        lane_write_addr             <= head_addr;
        lane_write_data             <= fill_data[0];
      end
    end
  end

  // Find the latest queued word for the address of a read. Entries below
  // the tail are the newest when the queue has wrapped.
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      match[entry] = queue_valid[entry] & (queue_lane[entry] == coef_lane) & (queue_addr[entry] == coef_addr);
      match_recent[entry] = match[entry] & (QUEUE_BITS'(entry) < queue_tail);
    end
    match_hit = |match;
    match_entry = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (match[entry]) begin
        match_entry = QUEUE_BITS'(entry);
      end
    end
    if (match_recent != '0) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (match_recent[entry]) begin
          match_entry = QUEUE_BITS'(entry);
        end
      end
    end
  end

  // Read a coefficient from its lane, or from the history memory when a
  // queued word for it is not stored yet
  assign read_returned = read_queued ? probe_done : (|lane_read_done);
  assign read_word = read_queued ? queue_fill_data
                     : ((read_lane == 2'd0) ? lane_read_data[0] : ((read_lane == 2'd1) ? lane_read_data[1] : lane_read_data[2]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_queued     <= 1'b0;
      read_byte       <= '0;
      read_lane       <= '0;
      read_older      <= '0;
      lane_read_valid <= '0;
      lane_read_addr  <= '0;
      probe           <= 1'b0;
      probe_entry     <= '0;
    end else begin
      lane_read_valid <= '0;
      probe           <= 1'b0;
      if (take_read && coef_hit) begin
        read_pending   <= 1'b1;
        read_queued    <= match_hit;
        read_byte      <= coef_byte;
        read_older     <= queue_count - (QUEUE_BITS+1)'(queue_send);
        read_lane      <= coef_lane;
        lane_read_addr <= coef_addr;
        probe          <= match_hit;
        probe_entry    <= 5'(match_entry);
        lane_read_valid[coef_lane] <= ~match_hit;
      end else if (read_pending) begin
        if (queue_send && read_older != '0) begin
          read_older <= read_older - 1'b1;
        end
        if (read_returned) begin
          read_pending <= 1'b0;
          read_queued  <= 1'b0;
        end
      end
    end
  end

  // Answer reads in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      read_done <= 1'b0;
      if (read_pending && read_returned) begin
        read_done <= 1'b1;
        read_data <= read_word[8*read_byte +: 8];
      end else if (take_read && !coef_hit) begin
        read_done <= 1'b1;
        case (addr)
          ADDR_CTRL:      read_data <= {7'd0, cfg_adapt};
          ADDR_DELAY:     read_data <= {5'd0, cfg_delay};
          ADDR_MU_ECHO:   read_data <= {3'd0, cfg_mu_echo};
          ADDR_MU_NEXT:   read_data <= {3'd0, cfg_mu_next};
          ADDR_STATUS:    read_data <= {5'd0, frame_overrun, load_dropped, history_complete};
          ADDR_SWEEP_MAX: read_data <= sweep_max;
          default:        read_data <= 8'd0;
        endcase
      end
    end
  end

  assign idle = (queue_count == '0) & ~read_pending;

endmodule
