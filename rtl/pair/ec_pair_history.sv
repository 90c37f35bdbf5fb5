// Symbol history and streamer

module ec_pair_history #(
  parameter int unsigned QUEUE_DEPTH = 24,
  parameter int unsigned FILL_SPACE  = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic [19:0] symbols,
  input  logic        start,
  input  logic [2:0]  delay,
  input  logic        queue_push,
  input  logic [31:0] queue_push_data,
  input  logic        queue_pop,
  input  logic        probe,
  input  logic [4:0]  probe_entry,
  output logic        queue_fill,
  output logic        probe_done,
  output logic [31:0] queue_fill_data,
  output logic [4:0]  stream [3],
  output logic        primed
);

  // Load-port words take addresses 32 to 63
  localparam logic [2:0] QUEUE_BASE = 3'b001;

  // Ring position of the next symbol
  logic [5:0]  position_word;
  logic [2:0]  position_slot;
  logic [5:0]  frame_word;
  logic [2:0]  frame_slot;
  logic [29:0] staging [4];

  // Staging write-back
  logic       store_pending;
  logic [1:0] store_ring;

  // Load-port words
  logic [4:0] queue_tail;
  logic [4:0] queue_head;
  logic [5:0] queue_stored;
  logic [2:0] fill_credit;
  logic       queue_read;
  logic       probe_pending;
  logic [4:0] probe_place;
  logic       probe_read;

  // Memory ports
  logic        a_read;
  logic [7:0]  a_addr;
  logic [31:0] a_rdata;
  logic [31:0] read_word;
  logic        b_write;
  logic [7:0]  b_addr;
  logic [31:0] b_wdata;

  // Fetch arbitration
  logic [2:0] fetch_request;
  logic [7:0] fetch_addr [3];
  logic [7:0] fetch_place [3];
  logic [2:0] fetch_grant;
  logic [4:0] read_owner [2];
  logic [2:0] fill_valid;
  logic [2:0] stream_primed;

  // Insert the new symbols into the staging words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_word <= '0;
      position_slot <= '0;
      frame_word    <= '0;
      frame_slot    <= '0;
      for (int ring = 0; ring < 4; ring++) begin
        staging[ring] <= '0;
      end
    end else if (accept) begin
      frame_word <= position_word;
      frame_slot <= position_slot;
      // Select the slot through constant part-selects. Yosys turns a
      // variable part-select write into a shift by a negative amount,
      // which Verilator simulates wrongly in the netlist.
      for (int ring = 0; ring < 4; ring++) begin
        for (int slot = 0; slot < 6; slot++) begin
          if (position_slot == 3'(slot)) begin
            staging[ring][5*slot +: 5] <= symbols[5*ring +: 5];
          end
        end
      end
      if (position_slot == 3'd5) begin
        position_slot <= '0;
        position_word <= position_word + 6'd1;
      end else begin
        position_slot <= position_slot + 3'd1;
      end
    end
  end

  // Write the four staging words through port B once per frame, after
  // any load-port word that needs the port in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_pending <= 1'b0;
      store_ring    <= '0;
      queue_tail    <= '0;
      b_write       <= 1'b0;
      b_addr        <= '0;
      b_wdata       <= '0;
    end else begin
      b_write <= 1'b0;
      if (start) begin
        store_pending <= 1'b1;
      end
      if (queue_push) begin
        b_write    <= 1'b1;
        b_addr     <= {QUEUE_BASE, queue_tail};
        b_wdata    <= queue_push_data;
        queue_tail <= (queue_tail == 5'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 5'd1;
      end else if (store_pending || start) begin
        b_write <= 1'b1;
        b_addr  <= place(store_ring, frame_word);
        b_wdata <= {2'b00, staging[store_ring]};
        store_ring <= store_ring + 2'd1;
        if (store_ring == 2'd3) begin
          store_pending <= 1'b0;
        end
      end
    end
  end

  // Read the load-port words back in order, when no stream fetches and
  // the load port has room for them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head   <= '0;
      queue_stored <= '0;
      fill_credit  <= 3'(FILL_SPACE);
    end else begin
      if (queue_read) begin
        queue_head <= (queue_head == 5'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 5'd1;
      end
      queue_stored <= queue_stored + 6'(queue_push) - 6'(queue_read);
      fill_credit  <= fill_credit - 3'(queue_read) + 3'(queue_pop);
    end
  end

  // Hold a read of one queued word for a load-port read of its address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_pending <= 1'b0;
      probe_place   <= '0;
    end else if (probe) begin
      probe_pending <= 1'b1;
      probe_place   <= probe_entry;
    end else if (probe_read) begin
      probe_pending <= 1'b0;
    end
  end

  // Grant port A to one stream per cycle, then to the load-port words
  always_comb begin
    fetch_grant = '0;
    probe_read  = 1'b0;
    queue_read  = 1'b0;
    if (fetch_request[0]) begin
      fetch_grant[0] = 1'b1;
    end else if (fetch_request[1]) begin
      fetch_grant[1] = 1'b1;
    end else if (fetch_request[2]) begin
      fetch_grant[2] = 1'b1;
    end else if (probe_pending) begin
      probe_read = 1'b1;
    end else if (queue_stored != '0 && fill_credit != '0) begin
      queue_read = 1'b1;
    end
  end

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      fetch_place[index] = place(fetch_addr[index][7:6], fetch_addr[index][5:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read        <= 1'b0;
      a_addr        <= '0;
      read_owner[0] <= '0;
      read_owner[1] <= '0;
      fill_valid    <= '0;
      queue_fill    <= 1'b0;
      probe_done    <= 1'b0;
    end else begin
      a_read <= (|fetch_request) | probe_read | queue_read;
      if (fetch_grant[0]) begin
        a_addr <= fetch_place[0];
      end else if (fetch_grant[1]) begin
        a_addr <= fetch_place[1];
      end else if (fetch_grant[2]) begin
        a_addr <= fetch_place[2];
      end else if (probe_read) begin
        a_addr <= {QUEUE_BASE, probe_place};
      end else begin
        a_addr <= {QUEUE_BASE, queue_head};
      end
      read_owner[0] <= {probe_read, queue_read, fetch_grant};
      read_owner[1] <= read_owner[0];
      fill_valid    <= read_owner[1][2:0];
      queue_fill    <= read_owner[1][3];
      probe_done    <= read_owner[1][4];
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
      read_word <= '0;
    end else begin
      read_word <= a_rdata;
    end
  end

  assign queue_fill_data = read_word;

  // Own pair, delays 0 to 83 + D
  ec_pair_stream #(
    .TAPS         (84),
    .SEGMENTS     (1),
    .FIRST_RING   (0),
    .WORD_OFFSET  (1),
    .FROM_STAGING (1'b1)
  ) u_stream0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .delay         (delay),
    .frame_slot    (frame_slot),
    .next_word     (position_word),
    .next_slot     (position_slot),
    .staging       (staging),
    .fetch_request (fetch_request[0]),
    .fetch_addr    (fetch_addr[0]),
    .fetch_grant   (fetch_grant[0]),
    .fill_valid    (fill_valid[0]),
    .fill_word     (read_word[29:0]),
    .symbol        (stream[0]),
    .primed        (stream_primed[0])
  );

  // Own pair, delays 84 to 167 + D
  ec_pair_stream #(
    .TAPS         (84),
    .SEGMENTS     (1),
    .FIRST_RING   (0),
    .WORD_OFFSET  (14),
    .FROM_STAGING (1'b0)
  ) u_stream1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .delay         (delay),
    .frame_slot    (frame_slot),
    .next_word     (position_word),
    .next_slot     (position_slot),
    .staging       (staging),
    .fetch_request (fetch_request[1]),
    .fetch_addr    (fetch_addr[1]),
    .fetch_grant   (fetch_grant[1]),
    .fill_valid    (fill_valid[1]),
    .fill_word     (read_word[29:0]),
    .symbol        (stream[1]),
    .primed        (stream_primed[1])
  );

  // Pairs p+1 to p+3, delays 0 to 23 + D of each
  ec_pair_stream #(
    .TAPS         (24),
    .SEGMENTS     (3),
    .FIRST_RING   (1),
    .WORD_OFFSET  (1),
    .FROM_STAGING (1'b1)
  ) u_stream2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .delay         (delay),
    .frame_slot    (frame_slot),
    .next_word     (position_word),
    .next_slot     (position_slot),
    .staging       (staging),
    .fetch_request (fetch_request[2]),
    .fetch_addr    (fetch_addr[2]),
    .fetch_grant   (fetch_grant[2]),
    .fill_valid    (fill_valid[2]),
    .fill_word     (read_word[29:0]),
    .symbol        (stream[2]),
    .primed        (stream_primed[2])
  );

  assign primed = &stream_primed;

  // Place a ring word in the memory. The own pair's ring is cut to 32
  // words, which covers delay 171, and the load-port words take the other
  // half of its 64.
  function automatic logic [7:0] place(input logic [1:0] ring, input logic [5:0] word);
    if (ring == 2'd0) begin
      place = {3'b000, word[4:0]};
    end else begin
      place = {ring, word};
    end
  endfunction

endmodule
