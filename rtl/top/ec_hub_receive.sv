// Receive path to the equalizer port

module ec_hub_receive (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        flush,
  input  logic        rx_read,
  input  logic        rx_valid,
  input  logic [55:0] rx_data,
  input  logic [63:0] lane_replica,
  input  logic [3:0]  lane_up,

  output logic        output_load,
  output logic        dsp_out_valid,
  output logic [63:0] dsp_out_data
);

  logic        sample_valid;
  logic [63:0] sample;
  logic [63:0] sample_replica;
  logic [3:0]  sample_up;
  logic        difference_valid;
  logic [63:0] difference;
  logic [63:0] difference_next;
  logic        cross_valid;
  logic [63:0] cross_data;

  // Subtract and saturate each lane, 0 for a pair that is down
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic signed [16:0] wide;
      wide = {sample[16 * q + 15], sample[16 * q +: 16]}
             - {sample_replica[16 * q + 15], sample_replica[16 * q +: 16]};
      if (!sample_up[q]) begin
        difference_next[16 * q +: 16] = 16'd0;
      end else if (wide > 17'sd32767) begin
        difference_next[16 * q +: 16] = 16'h7fff;
      end else if (wide < -17'sd32768) begin
        difference_next[16 * q +: 16] = 16'h8000;
      end else begin
        difference_next[16 * q +: 16] = wide[15:0];
      end
    end
  end

  // Register the sample as 4r, then the difference, then across the hub, then
  // out. Vectors in flight are dropped while flush is asserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample <= 64'd0;
      sample_replica <= 64'd0;
      sample_up <= 4'd0;
      difference_valid <= 1'b0;
      difference <= 64'd0;
      cross_valid <= 1'b0;
      cross_data <= 64'd0;
      dsp_out_valid <= 1'b0;
      dsp_out_data <= 64'd0;
    end else begin
      sample_valid <= rx_valid && !flush;
      difference_valid <= sample_valid && !flush;
      cross_valid <= difference_valid && !flush;
      dsp_out_valid <= cross_valid && !flush;
      if (rx_valid) begin
        for (int q = 0; q < 4; q++) begin
          sample[16 * q +: 16] <= {rx_data[14 * q +: 14], 2'b00};
        end
        sample_replica <= lane_replica;
        sample_up <= lane_up;
      end
      if (sample_valid) begin
        difference <= difference_next;
      end
      if (difference_valid) begin
        cross_data <= difference;
      end
      if (cross_valid) begin
        dsp_out_data <= cross_data;
      end
    end
  end

  assign output_load = cross_valid;

  // Check the latency from the FIFO read to the port outside a restart
  // The check waits until reset has been released for five cycles, because
  // the read history before then is undefined.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) &&
        !$past(flush, 1) && !$past(flush, 2) && !$past(flush, 3) && !$past(flush, 4) && !$past(flush, 5)) begin
      assert (dsp_out_valid == $past(rx_read, 5))
        else $error("dsp_out_valid is not the receive read of 5 cycles earlier");
    end
  end

endmodule
