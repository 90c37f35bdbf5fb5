// Trainer result listing
module ec_trainer_exact_tb;
  parameter int COLUMNS = 1;

  localparam int CYCLE_LIMIT = 12_000_000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [9:0]  window = 10'd512;
  logic        cap_valid = 1'b0;
  logic [13:0] cap_data = '0;
  logic        ld_ready = 1'b0;
  logic        busy;
  logic        done;
  logic [15:0] symbol_cycles;
  logic [9:0]  progress;
  logic        ld_valid;
  logic [11:0] ld_addr;
  logic [7:0]  ld_wdata;

  ec_trainer #(.COLUMNS(COLUMNS)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .window        (window),
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .busy          (busy),
    .done          (done),
    .symbol_cycles (symbol_cycles),
    .progress      (progress),
    .ld_valid      (ld_valid),
    .ld_addr       (ld_addr),
    .ld_wdata      (ld_wdata),
    .ld_ready      (ld_ready)
  );

  always #5 clk = ~clk;

  // Pseudo-random stream of the run, the same in every simulator
  logic [31:0] noise = 32'h1;
  int          spacing = 112;
  int          seed = 1;
  longint      cycle = 0;
  int          loads = 0;

  function automatic logic [31:0] next_noise(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("trainer_exact: FAIL, no done after %0d cycles", CYCLE_LIMIT);
      $finish;
    end
  end

  // Capture samples at the symbol spacing, small enough to keep the solve
  // out of saturation most of the time
  int capture_gap = 0;

  always @(posedge clk) begin
    noise <= next_noise(noise);
    ld_ready <= noise[3:2] != 2'b00;
    cap_valid <= 1'b0;
    if (busy) begin
      if (capture_gap == 0) begin
        cap_valid   <= 1'b1;
        cap_data    <= 14'($signed(noise[20:10]) >>> 1);
        capture_gap <= spacing - 1;
      end else begin
        capture_gap <= capture_gap - 1;
      end
    end
  end

  // List every load transfer
  always @(posedge clk) begin
    if (rst_n && ld_valid && ld_ready) begin
      $display("load %03h %02h", ld_addr, ld_wdata);
      loads <= loads + 1;
    end
  end

  // Dump every SRAM word once the training is done
  task automatic dump_srams();
    for (int address = 0; address < 256; address++) begin
      $display("sram 0 %02h %016h", address, dut.g_sram[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      $display("sram 1 %02h %016h", address, dut.g_sram[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      $display("sram 2 %02h %016h", address, dut.g_sram[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      $display("sram 3 %02h %016h", address, dut.g_sram[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
    end
  endtask

  initial begin
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("seed=%d", seed));
    noise = 32'(seed) * 32'h9e3779b9 | 32'h1;
    $display("trainer_exact: %0d columns, window %0d, a sample every %0d cycles, seed %0d",
             COLUMNS, window, spacing, seed);

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;

    @(posedge clk iff done);
    $display("figure cycles %0d a capture symbol, done after %0d cycles", symbol_cycles, cycle);
    $display("progress %0d", progress);
    if (loads != 960)
      $display("trainer_exact: FAIL, %0d load transfers instead of 960", loads);
    repeat (2) @(posedge clk);
    dump_srams();
    $display("trainer_exact: done");
    $finish;
  end
endmodule
