// Equalizer error pairing

module ec_hub_error (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_live,
  input  logic [2:0]  delay,
  input  logic        rx_read,
  input  logic        output_load,

  input  logic        dsp_err_valid,
  input  logic [55:0] dsp_err_data,

  output logic [55:0] frame_error,
  output logic        frame_error_ok,
  output logic        late_event
);

  logic [7:0]  outputs_waiting;
  logic [7:0]  reads_ahead;
  logic [2:0]  reads_seen;
  logic [1:0]  read_slot;
  logic [1:0]  error_slot;
  logic [1:0]  frame_slot;
  logic [55:0] error_buffer [4];
  logic        take;
  logic        late;
  logic [8:0]  reads_with_current;

  // Take an error only while an output awaits one
  assign take = link_live && dsp_err_valid && (outputs_waiting != 8'd0);

  // An error is late once the read that starts its frame has happened
  assign reads_with_current = {1'b0, reads_ahead} + {8'd0, rx_read};
  assign late = reads_with_current >= {6'd0, delay};

  // Look up e[n - D] for the frame that this read starts
  assign frame_slot = read_slot + 2'd1 - delay[1:0];
  assign frame_error = error_buffer[frame_slot];
  assign frame_error_ok = rx_read
                          && ({1'b0, reads_seen} + 4'd1 >= {1'b0, delay})
                          && ({1'b0, reads_ahead} + 9'd2 <= {6'd0, delay});

  // Count reads, outputs and errors since the link went live
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outputs_waiting <= 8'd0;
      reads_ahead <= 8'd0;
      reads_seen <= 3'd0;
      read_slot <= 2'd0;
      error_slot <= 2'd0;
    end else if (!link_live) begin
      outputs_waiting <= 8'd0;
      reads_ahead <= 8'd0;
      reads_seen <= 3'd0;
      read_slot <= 2'd0;
      error_slot <= 2'd0;
    end else begin
      if (output_load && !take && outputs_waiting != 8'hff) begin
        outputs_waiting <= outputs_waiting + 8'd1;
      end else if (!output_load && take) begin
        outputs_waiting <= outputs_waiting - 8'd1;
      end

      if (rx_read && !take && reads_ahead != 8'hff) begin
        reads_ahead <= reads_ahead + 8'd1;
      end else if (!rx_read && take) begin
        reads_ahead <= reads_ahead - 8'd1;
      end

      if (rx_read && reads_seen != 3'd4) begin
        reads_seen <= reads_seen + 3'd1;
      end

      if (rx_read) begin
        read_slot <= read_slot + 2'd1;
      end

      if (take) begin
        error_slot <= error_slot + 2'd1;
      end
    end
  end

  // Register the late flag for the counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_event <= 1'b0;
    end else begin
      late_event <= take && late;
    end
  end

  // Store late errors as well, because a change of D can make them usable.
  // Slot m is rewritten by error m + 4, after the read that starts frame m + D.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        error_buffer[i] <= 56'd0;
      end
    end else if (take) begin
      error_buffer[error_slot] <= dsp_err_data;
    end
  end

endmodule
