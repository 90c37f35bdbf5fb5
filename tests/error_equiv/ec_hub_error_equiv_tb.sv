// Error pairing comparison
module ec_hub_error_equiv_tb;

  localparam int CYCLES = 400_000;
  localparam int PHASE_CYCLES = 2_000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_live_next = 1'b0;
  logic [2:0]  delay = 3'd2;
  logic        rx_read = 1'b0;
  logic        output_load = 1'b0;
  logic        dsp_err_valid = 1'b0;
  logic [55:0] dsp_err_data = '0;

  ec_hub_error_miter u_miter (.*);

  always #5 clk = ~clk;

  // Pseudo-random stream, the same in every simulator
  logic [31:0] noise = 32'h2545f491;

  function automatic logic [31:0] next_noise(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Rates in 1/16 of a cycle, drawn again for every phase
  int load_rate;
  int error_rate;
  int read_rate;
  int drop_rate;
  int phase;
  int takes;
  int late_events;
  int frames_ok;
  int full_cycles;
  int resets;

  function automatic bit chance(input logic [3:0] draw, input int rate);
    return int'(draw) < rate;
  endfunction

  always @(posedge clk) begin
    if (u_miter.u_grade.take) takes <= takes + 1;
    if (u_miter.released_late) late_events <= late_events + 1;
    if (u_miter.released_error_ok) frames_ok <= frames_ok + 1;
    if (u_miter.u_released.outputs_waiting == 8'hff) full_cycles <= full_cycles + 1;
  end

  initial begin
    takes = 0;
    late_events = 0;
    frames_ok = 0;
    full_cycles = 0;
    resets = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % PHASE_CYCLES == 0) begin
        phase = cycle / PHASE_CYCLES;
        noise = next_noise(noise);
        load_rate  = int'(noise[3:0]) + 1;
        error_rate = int'(noise[7:4]) + 1;
        read_rate  = int'(noise[11:8]) % 8;
        drop_rate  = noise[14:12] == 3'd0 ? 4 : 0;
        delay      = 3'(2 + noise[17:16] % 3);
      end
      @(negedge clk);
      noise = next_noise(noise);
      output_load    = chance(noise[3:0], load_rate);
      dsp_err_valid  = chance(noise[7:4], error_rate);
      rx_read        = chance(noise[11:8], read_rate);
      dsp_err_data   = {noise, noise[23:0]};
      if (noise[19:16] == 4'd0 && noise[27:20] < 8'(drop_rate))
        link_live_next = 1'b0;
      else if (noise[31:28] == 4'd0)
        link_live_next = 1'b1;
      // Reset now and then, off the clock edge
      if (noise[31:20] == 12'd0) begin
        resets++;
        #2 rst_n = 1'b0;
        #1 rst_n = 1'b1;
      end
    end
    $display("error_equiv: %0d cycles in %0d phases with %0d resets: %0d errors taken, %0d late, %0d frames with their error, %0d cycles with 255 outputs waiting",
             CYCLES, phase + 1, resets, takes, late_events, frames_ok, full_cycles);
    if (takes == 0 || late_events == 0 || frames_ok == 0 || full_cycles == 0 || resets == 0)
      $error("a case of the comparison was never reached");
    else
      $display("error_equiv: PASS");
    $finish;
  end

endmodule
