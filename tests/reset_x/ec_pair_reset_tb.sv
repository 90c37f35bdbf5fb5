// ec_pair reset check in four states

module ec_pair_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk_dsp = 1'b0;
  logic        rst_dsp_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;
  logic        bc_valid = 1'b0;
  logic [19:0] bc_sym = '0;
  logic [13:0] bc_err = '0;
  logic        bc_err_ok = 1'b0;
  logic        ld_sel = 1'b0;
  logic        ld_valid = 1'b0;
  logic        ld_write = 1'b0;
  logic [11:0] ld_addr = '0;
  logic [7:0]  ld_wdata = '0;
  logic        ld_rvalid;
  logic [7:0]  ld_rdata;
  logic        pair_ready;
  logic        rep_valid;
  logic [15:0] rep_data;

  ec_pair dut (.*);

  always #3.571 clk_dsp = ~clk_dsp;

  string phase = "start";
  bit checking = 1'b0;
  int errors = 0;
  int checks = 0;
  bit reported [string];

  task automatic expect_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("ec_pair_reset_tb: %s is unknown (%0b) at %0t, %s", name, value, $time, phase);
      end
    end
  endtask

  // Check every output on every cycle
  always @(negedge clk_dsp) begin
    if (checking) begin
      checks++;
      expect_known("pair_ready", pair_ready);
      expect_known("rep_valid", rep_valid);
      expect_known("ld_rvalid", ld_rvalid);
      expect_known("rep_data", rep_data);
      expect_known("ld_rdata", ld_rdata);
      // A chain's last flop may load unknown SRAM data once the partition
      // runs, so scan_out is held to a known value only in reset.
      if (!rst_dsp_n)
        expect_known("scan_out", scan_out);
      if (!rst_dsp_n && (pair_ready !== 1'b0 || rep_valid !== 1'b0 || ld_rvalid !== 1'b0)) begin
        errors++;
        if (!reported.exists("busy"))
          $display("ec_pair_reset_tb: outputs active in reset at %0t", $time);
        reported["busy"] = 1'b1;
      end
    end
  end

  task automatic wait_ready(int limit);
    int waited = 0;
    while (pair_ready !== 1'b1 && waited < limit) begin
      @(negedge clk_dsp);
      waited++;
    end
    if (pair_ready !== 1'b1) begin
      errors++;
      $display("ec_pair_reset_tb: pair_ready did not rise in %0d cycles, %s", limit, phase);
    end else begin
      $display("ec_pair_reset_tb: pair_ready after %0d cycles, %s", waited, phase);
    end
  endtask

  // Read one load-port byte
  task automatic load_read(logic [11:0] address);
    int waited = 0;
    @(negedge clk_dsp);
    ld_sel <= 1'b1;
    ld_valid <= 1'b1;
    ld_write <= 1'b0;
    ld_addr <= address;
    @(negedge clk_dsp);
    ld_sel <= 1'b0;
    ld_valid <= 1'b0;
    while (ld_rvalid !== 1'b1 && waited < 200) begin
      @(negedge clk_dsp);
      waited++;
    end
    if (ld_rvalid !== 1'b1) begin
      errors++;
      $display("ec_pair_reset_tb: no answer to the read of 0x%03h", address);
    end else begin
      $display("ec_pair_reset_tb: read of 0x%03h gave %h", address, ld_rdata);
    end
  endtask

  // Broadcast one symbol and wait for its replica
  task automatic frame(logic [19:0] symbols);
    int waited = 0;
    @(negedge clk_dsp);
    bc_valid <= 1'b1;
    bc_sym <= symbols;
    @(negedge clk_dsp);
    bc_valid <= 1'b0;
    while (rep_valid !== 1'b1 && waited < 200) begin
      @(negedge clk_dsp);
      waited++;
    end
    if (rep_valid !== 1'b1) begin
      errors++;
      $display("ec_pair_reset_tb: no replica for frame %h", symbols);
    end else begin
      $display("ec_pair_reset_tb: replica %h after %0d cycles", rep_data, waited);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($test$plusargs("no_reset"))
      $display("ec_pair_reset_tb: reset withheld, the check must fail");

    // Apply the reset before the first clock edge
    #1;
    phase = "reset applied";
    if (!$test$plusargs("no_reset"))
      rst_dsp_n = 1'b0;
    #20;
    checking = 1'b1;
    $display("ec_pair_reset_tb: reset applied, checking outputs from %0t", $time);
    #200.3;

    // Release it and use both ports
    rst_dsp_n = 1'b1;
    phase = "after release";
    wait_ready(100);
    load_read(12'h401);
    load_read(12'h404);
    frame(20'h1_2345);
    repeat (20) @(negedge clk_dsp);
    wait_ready(100);
    frame(20'hF_EDCB);
    repeat (20) @(negedge clk_dsp);
    wait_ready(100);

    // Reset in the middle of a frame
    phase = "reset in mid-frame";
    @(negedge clk_dsp);
    bc_valid <= 1'b1;
    bc_sym <= 20'h5_A5A5;
    @(negedge clk_dsp);
    bc_valid <= 1'b0;
    repeat (30) @(negedge clk_dsp);
    #1.3;
    rst_dsp_n = 1'b0;
    #50.9;
    rst_dsp_n = 1'b1;
    phase = "after the mid-frame reset";
    wait_ready(100);
    frame(20'h0_0001);
    repeat (100) @(negedge clk_dsp);

    checking = 1'b0;
    if (errors > 0)
      $error("ec_pair_reset_tb: FAIL, %0d unknown or active outputs in %0d checks", errors, checks);
    else
      $display("ec_pair_reset_tb: PASS, %0d checks of 6 outputs", checks);
    $finish;
  end

endmodule
