// Link control and clk_dsp side of the FIFOs

module ec_hub_link (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dsp_sym_valid,
  input  logic [19:0]  dsp_sym_data,
  output logic         dsp_sym_ready,

  input  logic         hold_symbols,
  input  logic         pattern_active,
  input  logic [19:0]  pattern_data,
  output logic         pattern_taken,

  output logic         link_request,
  output logic         link_go,
  input  logic         link_acknowledge,
  input  logic         link_restart,

  output logic [3:0]   tx_write_gray,
  output logic [159:0] tx_storage,
  input  logic [3:0]   tx_read_gray,

  input  logic [3:0]   rx_write_gray,
  input  logic [447:0] rx_storage,
  output logic [3:0]   rx_read_gray,

  output logic         link_live,
  output logic         link_running,
  output logic         receive_flush,
  output logic         restart_event,
  output logic [11:0]  write_count,
  output logic [11:0]  read_count,

  output logic         rx_read,
  output logic         rx_valid,
  output logic [55:0]  rx_data,

  output logic         frame_start,
  output logic [19:0]  frame_symbols
);

  localparam logic [8:0] QUIET_LAST = 9'd511;
  localparam logic [6:0] GO_LAST = 7'd111;

  typedef enum logic [1:0] {
    REQUEST,
    RELEASE,
    QUIET,
    LIVE
  } state_t;

  state_t state;
  state_t state_next;

  logic       acknowledge_seen;
  logic       restart_seen;
  logic [3:0] tx_read_seen_gray;
  logic [3:0] rx_write_seen_gray;
  logic [3:0] tx_read_seen;
  logic [3:0] rx_write_seen;
  logic [8:0] quiet_count;
  logic [6:0] go_count;
  logic [3:0] tx_write_pointer;
  logic [3:0] tx_write_next;
  logic [3:0] rx_read_pointer;
  logic [3:0] rx_read_next;
  logic [3:0] broadcast_pointer;
  logic [3:0] fill_sent;
  logic [3:0] fill_queued;
  logic [3:0] fill_sent_next;
  logic [3:0] fill_queued_next;
  logic       tx_full;
  logic       accept;
  logic       tx_write;
  logic [19:0] tx_word;
  logic       rx_empty;
  logic       starved;
  logic       first_frame;
  logic       ready_next;
  logic       restart;
  logic       converter_restart;

  // Synchronize the converter side
  ec_sync_bit u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_acknowledge),
    .q     (acknowledge_seen)
  );

  ec_sync_bit u_sync_restart (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_restart),
    .q     (restart_seen)
  );

  for (genvar i = 0; i < 4; i++) begin : gen_pointer_sync
    ec_sync_bit u_sync_tx_read (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (tx_read_gray[i]),
      .q     (tx_read_seen_gray[i])
    );

    ec_sync_bit u_sync_rx_write (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rx_write_gray[i]),
      .q     (rx_write_seen_gray[i])
    );
  end

  // Convert Gray to binary
  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    for (int i = 0; i < 4; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  // Register the pointers once more after the synchronizers. A converter
  // reset moves them and raises link_restart at the same time, and the extra
  // stage makes the restart visible no later than the moved pointers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_read_seen <= 4'd0;
      rx_write_seen <= 4'd0;
    end else begin
      tx_read_seen <= gray_to_binary(tx_read_seen_gray);
      rx_write_seen <= gray_to_binary(rx_write_seen_gray);
    end
  end

  // Accept from the port or from the training pattern
  assign fill_sent = tx_write_pointer - tx_read_seen;
  assign fill_queued = tx_write_pointer - broadcast_pointer;
  assign tx_full = (fill_sent >= 4'd8) || (fill_queued >= 4'd8);
  assign accept = dsp_sym_valid && dsp_sym_ready;
  assign pattern_taken = pattern_active && !dsp_sym_ready && link_live && !restart && !tx_full;
  assign tx_write = accept || pattern_taken;
  assign tx_word = pattern_taken ? pattern_data : dsp_sym_data;
  assign tx_write_next = tx_write_pointer + 4'd1;

  // Read every receive vector as soon as it is seen
  assign rx_empty = rx_write_seen == rx_read_pointer;
  assign rx_read = link_live && link_running && !rx_empty && !restart_seen;
  assign rx_read_next = rx_read_pointer + 4'd1;

  // Broadcast frame 0 after the prefill, then frame k + 1 on the read of vector k
  assign first_frame = link_live && !link_running && (tx_write_pointer == 4'd4);
  assign starved = rx_read && (broadcast_pointer == tx_write_pointer);
  assign frame_start = (first_frame || (rx_read && !starved)) && !restart;
  assign frame_symbols = tx_storage[20 * broadcast_pointer[2:0] +: 20];

  // Restart on a converter slip, a converter reset, or a vector missing at its broadcast
  assign restart = (state == LIVE || state == QUIET) && (restart_seen || starved);

  always_comb begin
    state_next = state;
    case (state)
      REQUEST: begin
        if (acknowledge_seen) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!acknowledge_seen) begin
          state_next = QUIET;
        end
      end
      QUIET: begin
        if (restart) begin
          state_next = REQUEST;
        end else if (quiet_count == QUIET_LAST) begin
          state_next = LIVE;
        end
      end
      LIVE: begin
        if (restart) begin
          state_next = REQUEST;
        end
      end
      default: begin
        state_next = REQUEST;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= REQUEST;
      link_request <= 1'b1;
      quiet_count <= 9'd0;
    end else begin
      state <= state_next;
      link_request <= state_next == REQUEST;
      if (state == QUIET) begin
        quiet_count <= quiet_count + 9'd1;
      end else begin
        quiet_count <= 9'd0;
      end
    end
  end

  // Flush the receive path only after a converter-side restart, because a
  // converter reset clears the RX FIFO before the restart is seen here. A
  // starved read holds a vector of its own slot, so its output still leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      converter_restart <= 1'b1;
    end else if (restart) begin
      converter_restart <= restart_seen;
    end
  end

  assign receive_flush = !link_live && converter_restart;

  // Count every restart as a slip once both sides have left reset
  assign restart_event = (state == RELEASE) && (state_next == QUIET);
  assign link_live = state == LIVE;

  // Start the converter one symbol time after frame 0. Starting at once could
  // put the read of receive vector 0, and so frame 1, inside frame 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_running <= 1'b0;
      link_go <= 1'b0;
      go_count <= 7'd0;
    end else if (state_next != LIVE) begin
      link_running <= 1'b0;
      link_go <= 1'b0;
      go_count <= 7'd0;
    end else if (first_frame) begin
      link_running <= 1'b1;
    end else if (link_running && !link_go) begin
      go_count <= go_count + 7'd1;
      if (go_count == GO_LAST) begin
        link_go <= 1'b1;
      end
    end
  end

  // Hold ready low while full, quiet, in reset or training
  assign fill_sent_next = tx_write_pointer + {3'd0, tx_write} - tx_read_seen;
  assign fill_queued_next = tx_write_pointer + {3'd0, tx_write} - broadcast_pointer;
  assign ready_next = (state_next == LIVE) && !restart_seen && !hold_symbols && !pattern_active
                      && (fill_sent_next < 4'd8) && (fill_queued_next < 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_sym_ready <= 1'b0;
    end else begin
      dsp_sym_ready <= ready_next;
    end
  end

  // Move the pointers, cleared outside the live state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_write_pointer <= 4'd0;
      tx_write_gray <= 4'd0;
      rx_read_pointer <= 4'd0;
      rx_read_gray <= 4'd0;
      broadcast_pointer <= 4'd0;
      write_count <= 12'd0;
      read_count <= 12'd0;
    end else if (state_next != LIVE) begin
      tx_write_pointer <= 4'd0;
      tx_write_gray <= 4'd0;
      rx_read_pointer <= 4'd0;
      rx_read_gray <= 4'd0;
      broadcast_pointer <= 4'd0;
      write_count <= 12'd0;
      read_count <= 12'd0;
    end else begin
      if (tx_write) begin
        tx_write_pointer <= tx_write_next;
        tx_write_gray <= tx_write_next ^ (tx_write_next >> 1);
        write_count <= write_count + 12'd1;
      end
      if (rx_read) begin
        rx_read_pointer <= rx_read_next;
        rx_read_gray <= rx_read_next ^ (rx_read_next >> 1);
        read_count <= read_count + 12'd1;
      end
      if (frame_start) begin
        broadcast_pointer <= broadcast_pointer + 4'd1;
      end
    end
  end

  // Write transmit vectors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_storage <= '0;
    end else if (tx_write) begin
      // Select the entry through constant part-selects. A write through a
      // variable part-select is read by synthesis as a shift by a negative
      // amount, which the simulator gets wrong in the netlist.
      for (int entry = 0; entry < 8; entry++) begin
        if (tx_write_pointer[2:0] == 3'(entry)) begin
          tx_storage[20 * entry +: 20] <= tx_word;
        end
      end
    end
  end

  // Capture the receive vector of the converter side. It was written at
  // least two clk_dsp cycles before its pointer was seen here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_data <= 56'd0;
    end else begin
      rx_valid <= rx_read;
      if (rx_read) begin
        rx_data <= rx_storage[56 * rx_read_pointer[2:0] +: 56];
      end
    end
  end

endmodule
