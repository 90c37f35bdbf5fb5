// ec_top reset check in four states

module ec_top_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk_dsp = 1'b0;
  logic        clk_afe = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_dsp_n = 1'b1;
  logic        rst_afe_n = 1'b1;
  logic        rst_apb_n = 1'b1;
  logic        dsp_sym_valid = 1'b0;
  logic        dsp_sym_ready;
  logic [19:0] dsp_sym_data = '0;
  logic        dsp_out_valid;
  logic [63:0] dsp_out_data;
  logic        dsp_err_valid = 1'b0;
  logic [55:0] dsp_err_data = '0;
  logic        afe_strobe = 1'b0;
  logic [55:0] afe_rx_data = '0;
  logic [19:0] afe_tx_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  ec_top dut (.*);

  // Clocks at their functional periods, out of phase
  always #3.571 clk_dsp = ~clk_dsp;
  initial begin
    #13.7;
    forever #25.0 clk_afe = ~clk_afe;
  end
  initial begin
    #4.3;
    forever #10.0 pclk = ~pclk;
  end

  // Strobe the converter port every 16 clk_afe cycles
  initial begin
    forever begin
      repeat (15) @(negedge clk_afe);
      afe_strobe <= 1'b1;
      @(negedge clk_afe);
      afe_strobe <= 1'b0;
    end
  end

  string phase = "start";
  bit checking = 1'b0;
  int errors = 0;
  int checks = 0;
  bit reported [string];

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("ec_top_reset_tb: %s is unknown (%0b) at %0t, %s", name, value, $time, phase);
      end
    end
  endtask

  task automatic expect_idle(string name, logic [63:0] value);
    if (value !== '0) begin
      errors++;
      if (!reported.exists({name, " idle"})) begin
        reported[{name, " idle"}] = 1'b1;
        $display("ec_top_reset_tb: %s is %h, not 0, in reset at %0t, %s", name, value, $time, phase);
      end
    end
  endtask

  // Check the control outputs on every clk_dsp cycle
  always @(negedge clk_dsp) begin
    if (checking) begin
      checks++;
      expect_known("dsp_sym_ready", dsp_sym_ready);
      expect_known("dsp_out_valid", dsp_out_valid);
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("apb_irq", apb_irq);
      expect_known("afe_tx_data", afe_tx_data);
      // A chain's last flop may load unknown SRAM data once its domain
      // runs, so scan_out is held to a known value only while every reset
      // is applied.
      if (!rst_dsp_n && !rst_afe_n && !rst_apb_n)
        expect_known("scan_out", scan_out);
      if (!rst_dsp_n) begin
        expect_idle("dsp_sym_ready", dsp_sym_ready);
        expect_idle("dsp_out_valid", dsp_out_valid);
      end
      if (!rst_apb_n) begin
        expect_idle("apb_pready", apb_pready);
        expect_idle("apb_irq", apb_irq);
      end
      if (!rst_afe_n)
        expect_idle("afe_tx_data", afe_tx_data);
    end
  end

  // Read one register over APB
  task automatic apb_read(logic [11:0] address);
    int waited = 0;
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(negedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 2000);
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("ec_top_reset_tb: APB read of 0x%03h got no pready in %0d cycles", address, waited);
    end else begin
      expect_known("apb_prdata", apb_prdata);
      $display("ec_top_reset_tb: APB read of 0x%03h gave %h, pslverr %b, after %0d cycles",
               address, apb_prdata, apb_pslverr, waited);
    end
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic run(string name, int cycles);
    phase = name;
    $display("ec_top_reset_tb: %s, %0d clk_dsp cycles", name, cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($test$plusargs("no_reset"))
      $display("ec_top_reset_tb: resets withheld, the check must fail");

    // Apply all three resets before the first clock edge
    // The clocks then run through the reset. An earlier start leaves every
    // register unknown at the first edges, which the design's own
    // assertions report.
    #1;
    phase = "all resets applied";
    if (!$test$plusargs("no_reset")) begin
      rst_dsp_n = 1'b0;
      rst_afe_n = 1'b0;
      rst_apb_n = 1'b0;
    end
    #299;
    checking = 1'b1;
    $display("ec_top_reset_tb: resets applied, checking outputs from %0t", $time);
    #800;

    // Release them apart and off the clock edges
    rst_apb_n = 1'b1;
    #130.3;
    rst_afe_n = 1'b1;
    #141.9;
    rst_dsp_n = 1'b1;
    run("after release", 800);
    apb_read(12'h000);
    run("after the APB read", 100);

    // Reset each domain alone
    phase = "rst_afe_n alone";
    rst_afe_n = 1'b0;
    #517.1;
    rst_afe_n = 1'b1;
    run("after rst_afe_n alone", 300);

    phase = "rst_dsp_n alone";
    rst_dsp_n = 1'b0;
    #301.7;
    rst_dsp_n = 1'b1;
    run("after rst_dsp_n alone", 700);

    phase = "rst_apb_n alone";
    rst_apb_n = 1'b0;
    #203.3;
    rst_apb_n = 1'b1;
    run("after rst_apb_n alone", 300);
    apb_read(12'h000);

    // Note data outputs without judging them
    if ($isunknown(dsp_out_data))
      $display("ec_top_reset_tb: note: dsp_out_data is %h at the end", dsp_out_data);

    checking = 1'b0;
    if (errors > 0)
      $error("ec_top_reset_tb: FAIL, %0d unknown or non-idle outputs in %0d checks", errors, checks);
    else
      $display("ec_top_reset_tb: PASS, %0d checks of 7 control outputs", checks);
    $finish;
  end

endmodule
