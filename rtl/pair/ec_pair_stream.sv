// Symbol stream of one lane

module ec_pair_stream #(
  parameter int unsigned TAPS         = 84,
  parameter int unsigned SEGMENTS     = 1,
  parameter int unsigned FIRST_RING   = 0,
  parameter int unsigned WORD_OFFSET  = 1,
  parameter bit          FROM_STAGING = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  delay,
  input  logic [2:0]  frame_slot,
  input  logic [5:0]  next_word,
  input  logic [2:0]  next_slot,
  input  logic [29:0] staging [4],
  output logic        fetch_request,
  output logic [7:0]  fetch_addr,
  input  logic        fetch_grant,
  input  logic        fill_valid,
  input  logic [29:0] fill_word,
  output logic [4:0]  symbol,
  output logic        primed
);

  localparam int unsigned SEGMENT_BITS = (SEGMENTS > 1) ? $clog2(SEGMENTS) : 1;

  // Fetch position
  logic                    fetch_in_frame;
  logic [SEGMENT_BITS-1:0] fetch_segment;
  logic [5:0]              fetch_base;
  logic [2:0]              fetch_slot;
  logic [5:0]              fetch_word;
  logic [6:0]              fetch_covered;
  logic                    fetch_first_done;
  logic [1:0]              fetch_pending;
  logic [6:0]              fetch_limit;
  logic                    fetch_needed;
  logic                    fetch_segment_done;

  // Fetched words
  logic [29:0] buffer_word [2];
  logic [1:0]  buffer_count;
  logic        buffer_pop;

  // Unpacker
  logic                    unpack_active;
  logic [SEGMENT_BITS-1:0] unpack_segment;
  logic [6:0]              unpack_index;
  logic [29:0]             unpack_word;
  logic [2:0]              unpack_left;
  logic                    unpack_segment_end;

  // Fetch the words of every segment in the order they are used. Before
  // the frame starts its D is not known, so only the words that any D
  // needs are fetched.
  assign fetch_limit = 7'(TAPS) + (fetch_in_frame ? 7'(delay) : 7'd2);
  assign fetch_needed = ~fetch_first_done | (fetch_covered < fetch_limit);
  assign fetch_request = fetch_needed & (3'(buffer_count) + 3'(fetch_pending) < 3'd2);
  assign fetch_addr = {2'(FIRST_RING + 32'(fetch_segment)), fetch_word};
  assign fetch_segment_done = fetch_in_frame & ~fetch_needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_in_frame   <= 1'b0;
      fetch_segment    <= '0;
      fetch_base       <= '0;
      fetch_slot       <= '0;
      fetch_word       <= 6'(-32'(WORD_OFFSET));
      fetch_covered    <= 7'd1;
      fetch_first_done <= FROM_STAGING;
    end else begin
      if (start) begin
        fetch_in_frame <= 1'b1;
      end
      if (fetch_request && fetch_grant) begin
        fetch_word       <= fetch_word - 6'd1;
        fetch_first_done <= 1'b1;
        if (fetch_first_done) begin
          fetch_covered <= fetch_covered + 7'd6;
        end
      end else if (fetch_segment_done) begin
        fetch_first_done <= FROM_STAGING;
        if (fetch_segment == SEGMENT_BITS'(SEGMENTS - 1)) begin
          fetch_in_frame <= 1'b0;
          fetch_segment  <= '0;
          fetch_base     <= next_word;
          fetch_slot     <= next_slot;
          fetch_word     <= next_word - 6'(WORD_OFFSET);
          fetch_covered  <= 7'(next_slot) + 7'd1;
        end else begin
          fetch_segment <= fetch_segment + 1'b1;
          fetch_word    <= fetch_base - 6'(WORD_OFFSET);
          fetch_covered <= 7'(fetch_slot) + 7'd1;
        end
      end
    end
  end

  // Count reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= '0;
    end else begin
      fetch_pending <= fetch_pending + 2'(fetch_request & fetch_grant) - 2'(fill_valid);
    end
  end

  // Buffer the fetched words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_word[0] <= '0;
      buffer_word[1] <= '0;
      buffer_count   <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_word[0] <= buffer_word[1];
      end
      if (fill_valid) begin
        if (buffer_count == 2'd0 || (buffer_count == 2'd1 && buffer_pop)) begin
          buffer_word[0] <= fill_word;
        end else begin
          buffer_word[1] <= fill_word;
        end
      end
      buffer_count <= buffer_count + 2'(fill_valid) - 2'(buffer_pop);
    end
  end

  // Unpack one symbol per cycle, newest first
  assign unpack_segment_end = (unpack_index == 7'(TAPS + 32'(delay) - 1));

  always_comb begin
    buffer_pop = 1'b0;
    if (start) begin
      buffer_pop = ~FROM_STAGING;
    end else if (unpack_active && !unpack_segment_end && unpack_left == 3'd1) begin
      buffer_pop = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_active  <= 1'b0;
      unpack_segment <= '0;
      unpack_index   <= '0;
      unpack_word    <= '0;
      unpack_left    <= '0;
    end else if (start) begin
      unpack_active  <= 1'b1;
      unpack_segment <= '0;
      unpack_index   <= '0;
      unpack_left    <= frame_slot + 3'd1;
      if (FROM_STAGING) begin
        unpack_word <= align(staging[FIRST_RING], frame_slot);
      end else begin
        unpack_word <= align(buffer_word[0], frame_slot);
      end
    end else if (unpack_active) begin
      if (unpack_segment_end) begin
        unpack_index <= '0;
        if (unpack_segment == SEGMENT_BITS'(SEGMENTS - 1)) begin
          unpack_active <= 1'b0;
        end else begin
          unpack_segment <= unpack_segment + 1'b1;
          unpack_left    <= frame_slot + 3'd1;
          unpack_word    <= align(staging[2'(FIRST_RING + 32'(unpack_segment) + 1)], frame_slot);
        end
      end else begin
        unpack_index <= unpack_index + 7'd1;
        if (unpack_left == 3'd1) begin
          unpack_word <= buffer_word[0];
          unpack_left <= 3'd6;
        end else begin
          unpack_word <= {unpack_word[24:0], 5'd0};
          unpack_left <= unpack_left - 3'd1;
        end
      end
    end
  end

  assign symbol = unpack_word[29:25];
  assign primed = ~fetch_in_frame & (buffer_count == 2'd2);

  // Move a slot to the top of the word
  function automatic logic [29:0] align(input logic [29:0] word, input logic [2:0] slot);
    case (slot)
      3'd0:    align = {word[4:0], 25'd0};
      3'd1:    align = {word[9:0], 20'd0};
      3'd2:    align = {word[14:0], 15'd0};
      3'd3:    align = {word[19:0], 10'd0};
      3'd4:    align = {word[24:0], 5'd0};
      default: align = word;
    endcase
  endfunction

endmodule
