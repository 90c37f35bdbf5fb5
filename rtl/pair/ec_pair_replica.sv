// Replica sum

module ec_pair_replica (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        replica_on,
  input  logic [2:0]  sum_done,
  input  logic [44:0] sum [3],
  output logic        busy,
  output logic        valid,
  output logic [15:0] data
);

  logic               frame_replica_on;
  logic [2:0]         lanes_done;
  logic [2:0]         lanes_done_next;
  logic               add_lanes;
  logic               add_total;
  logic               round_total;
  logic signed [46:0] echo_sum;
  logic signed [46:0] next_sum;
  // The low 20 bits only carry into the rounded replica
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [46:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [26:0] scaled;
  logic [15:0]        saturated;

  assign lanes_done_next = lanes_done | sum_done;

  // Wait for the three lane sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy             <= 1'b0;
      frame_replica_on <= 1'b0;
      lanes_done       <= '0;
      add_lanes        <= 1'b0;
    end else begin
      add_lanes <= 1'b0;
      if (start) begin
        busy             <= 1'b1;
        frame_replica_on <= replica_on;
        lanes_done       <= '0;
      end else if (busy && (&lanes_done_next)) begin
        lanes_done <= '0;
        add_lanes  <= 1'b1;
      end else begin
        lanes_done <= lanes_done_next;
      end
      if (valid) begin
        busy <= 1'b0;
      end
    end
  end

  // Add the echo lanes, and the NEXT lane with the rounding half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_sum  <= '0;
      next_sum  <= '0;
      add_total <= 1'b0;
    end else begin
      add_total <= add_lanes;
      if (add_lanes) begin
        echo_sum <= 47'($signed(sum[0])) + 47'($signed(sum[1]));
        next_sum <= 47'($signed(sum[2])) + 47'(1 << 19);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total       <= '0;
      round_total <= 1'b0;
    end else begin
      round_total <= add_total;
      if (add_total) begin
        total <= echo_sum + next_sum;
      end
    end
  end

  // Shift, saturate and gate
  assign scaled = total[46:20];

  always_comb begin
    if (scaled > 27'sd32767) begin
      saturated = 16'h7fff;
    end else if (scaled < -27'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = scaled[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      data  <= '0;
    end else begin
      valid <= round_total;
      if (round_total) begin
        data <= frame_replica_on ? saturated : 16'd0;
      end
    end
  end

endmodule
