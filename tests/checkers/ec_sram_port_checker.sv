// Two-port SRAM port checker
module ec_sram_port_checker (
  input logic       clk,
  input logic       rst_n,
  input logic       a_read,
  input logic [7:0] a_addr,
  input logic       b_write,
  input logic [7:0] b_addr
);

  string name = "";
  bit armed = 1'b0;
  longint both_ports = 0;
  longint collisions = 0;

  initial
    name = $sformatf("%m");

  // Judge only after a reset, because the random-start run gives the
  // registers random values until the reset has acted
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      armed <= 1'b1;

  // Count the edges at which both ports act, and flag one address on both.
  // The macro has no conflict handling, so such a read returns undefined
  // data, which the kit's ideal model hides by returning the old word.
  always @(posedge clk) begin
    if (armed && rst_n && a_read && b_write) begin
      both_ports <= both_ports + 1;
      if (a_addr == b_addr) begin
        collisions <= collisions + 1;
        if (collisions < 8)
          $display("[%0t] sram: error: %s: port A reads and port B writes address %0d at one edge",
                   $time, name, a_addr);
      end
    end
  end

  final
    $display("sram: %s judged %0d edges with both ports active, %0d with one address", name, both_ports,
             collisions);

endmodule

bind ec_pair_lane ec_sram_port_checker u_sram_port_checker (
  .clk     (clk),
  .rst_n   (rst_n),
  .a_read  (a_read),
  .a_addr  (a_addr),
  .b_write (b_write),
  .b_addr  (b_addr)
);

bind ec_pair_history ec_sram_port_checker u_sram_port_checker (
  .clk     (clk),
  .rst_n   (rst_n),
  .a_read  (a_read),
  .a_addr  (a_addr),
  .b_write (b_write),
  .b_addr  (b_addr)
);
