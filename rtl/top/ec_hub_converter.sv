// Converter side of the link FIFOs

module ec_hub_converter (
  input  logic         clk_afe,
  input  logic         rst_afe_n,

  input  logic         afe_strobe,
  input  logic [55:0]  afe_rx_data,
  output logic [19:0]  afe_tx_data,

  input  logic         link_request,
  input  logic         link_go,
  output logic         link_acknowledge,
  output logic         link_restart,

  input  logic [3:0]   tx_write_gray,
  input  logic [159:0] tx_storage,
  output logic [3:0]   tx_read_gray,

  input  logic [3:0]   rx_read_gray,
  output logic [447:0] rx_storage,
  output logic [3:0]   rx_write_gray
);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    WAIT_RELEASE,
    IDLE,
    RUN
  } state_t;

  state_t state;
  state_t state_next;

  logic       request_seen;
  logic       go_seen;
  logic [3:0] tx_write_seen_gray;
  logic [3:0] rx_read_seen_gray;
  logic [3:0] tx_write_seen;
  logic [3:0] rx_read_seen;
  logic [3:0] tx_read_pointer;
  logic [3:0] rx_write_pointer;
  logic [3:0] tx_read_next;
  logic [3:0] rx_write_next;
  logic [3:0] rx_count;
  logic       tx_empty;
  logic       rx_full;
  logic       transfer;
  logic       slip;
  logic       hold;
  logic [19:0] tx_word;

  // Synchronize the link handshake
  ec_sync_bit u_sync_request (
    .clk   (clk_afe),
    .rst_n (rst_afe_n),
    .d     (link_request),
    .q     (request_seen)
  );

  ec_sync_bit u_sync_go (
    .clk   (clk_afe),
    .rst_n (rst_afe_n),
    .d     (link_go),
    .q     (go_seen)
  );

  // Synchronize the Gray pointers of the clk_dsp side
  for (genvar i = 0; i < 4; i++) begin : gen_pointer_sync
    ec_sync_bit u_sync_tx_write (
      .clk   (clk_afe),
      .rst_n (rst_afe_n),
      .d     (tx_write_gray[i]),
      .q     (tx_write_seen_gray[i])
    );

    ec_sync_bit u_sync_rx_read (
      .clk   (clk_afe),
      .rst_n (rst_afe_n),
      .d     (rx_read_gray[i]),
      .q     (rx_read_seen_gray[i])
    );
  end

  // Convert Gray to binary
  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    for (int i = 0; i < 4; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  assign tx_write_seen = gray_to_binary(tx_write_seen_gray);
  assign rx_read_seen = gray_to_binary(rx_read_seen_gray);

  // Check both FIFOs at the strobe
  assign rx_count = rx_write_pointer - rx_read_seen;
  assign tx_empty = tx_write_seen == tx_read_pointer;
  assign rx_full = rx_count >= 4'd8;

  // Start on the first strobe after go, then move one vector each way per strobe
  always_comb begin
    state_next = state;
    transfer = 1'b0;
    slip = 1'b0;
    case (state)
      WAIT_REQUEST: begin
        if (request_seen) begin
          state_next = WAIT_RELEASE;
        end
      end
      WAIT_RELEASE: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_seen) begin
          state_next = WAIT_RELEASE;
        end else if (afe_strobe && go_seen) begin
          if (tx_empty || rx_full) begin
            slip = 1'b1;
            state_next = WAIT_REQUEST;
          end else begin
            transfer = 1'b1;
            state_next = RUN;
          end
        end
      end
      RUN: begin
        if (request_seen) begin
          state_next = WAIT_RELEASE;
        end else if (afe_strobe) begin
          if (tx_empty || rx_full) begin
            slip = 1'b1;
            state_next = WAIT_REQUEST;
          end else begin
            transfer = 1'b1;
          end
        end
      end
      default: begin
        state_next = WAIT_REQUEST;
      end
    endcase
  end

  assign hold = (state_next == WAIT_REQUEST) || (state_next == WAIT_RELEASE);
  assign tx_read_next = tx_read_pointer + 4'd1;
  assign rx_write_next = rx_write_pointer + 4'd1;
  assign tx_word = tx_storage[20 * tx_read_pointer[2:0] +: 20];

  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      state <= WAIT_REQUEST;
      link_acknowledge <= 1'b0;
      link_restart <= 1'b1;
    end else begin
      state <= state_next;
      link_acknowledge <= state_next == WAIT_RELEASE;
      link_restart <= state_next == WAIT_REQUEST;
    end
  end

  // Clear both pointers while the link is held
  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      tx_read_pointer <= 4'd0;
      tx_read_gray <= 4'd0;
      rx_write_pointer <= 4'd0;
      rx_write_gray <= 4'd0;
    end else if (hold) begin
      tx_read_pointer <= 4'd0;
      tx_read_gray <= 4'd0;
      rx_write_pointer <= 4'd0;
      rx_write_gray <= 4'd0;
    end else if (transfer) begin
      tx_read_pointer <= tx_read_next;
      tx_read_gray <= tx_read_next ^ (tx_read_next >> 1);
      rx_write_pointer <= rx_write_next;
      rx_write_gray <= rx_write_next ^ (rx_write_next >> 1);
    end
  end

  // Capture the transmit word of the clk_dsp side. The word was written at
  // least two clk_afe cycles before its pointer was seen here.
  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      afe_tx_data <= 20'd0;
    end else if (transfer) begin
      afe_tx_data <= tx_word;
    end else if (slip || state_next != RUN) begin
      afe_tx_data <= 20'd0;
    end
  end

  // Write receive vectors
  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      rx_storage <= '0;
    end else if (transfer) begin
      // Select the entry through constant part-selects, as on the transmit side
      for (int entry = 0; entry < 8; entry++) begin
        if (rx_write_pointer[2:0] == 3'(entry)) begin
          rx_storage[56 * entry +: 56] <= afe_rx_data;
        end
      end
    end
  end

endmodule
