// Regional clock gates

module ec_hub_gates (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [4:0] clock_request,
  output logic [4:0] gated_clk
);

  logic [3:0] hold_count;
  logic       hold;
  logic [4:0] gate_enable;

  // Hold every gate on through reset and for 8 cycles after its release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 4'd0;
    end else if (hold) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  assign hold = hold_count != 4'd8;

  // Launch each enable from a flop beside its gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 5'b11111;
    end else begin
      gate_enable <= clock_request | {5{hold}};
    end
  end

  for (genvar i = 0; i < 5; i++) begin : gen_gate
    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (gate_enable[i]),
      .test_mode (test_mode),
      .gated_clk (gated_clk[i])
    );
  end

endmodule
