// Scan shift testbench

`timescale 1ns / 10ps

module scan_tb;

  `include "scan_plan.svh"

  localparam time HALF_PERIOD = 20ns;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(HALF_PERIOD) clock = ~clock;

  bit sent [CHAINS][$];
  bit seen [CHAINS][$];
  int unsigned lfsr [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  function automatic bit next_bit(int chain);
    bit feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][30:0], feedback};
    return feedback;
  endfunction

  // Find the length at which a failing chain does shift
  function automatic int apparent_length(int chain);
    for (int length = 1; length <= 2 * LENGTH[chain]; length++) begin
      bit match = 1'b1;
      int compared = 0;
      for (int cycle = length; cycle < seen[chain].size() && cycle - length < sent[chain].size(); cycle++) begin
        compared++;
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ INVERTED[chain])) begin
          match = 1'b0;
          break;
        end
      end
      if (match && compared >= MARGIN)
        return length;
    end
    return -1;
  endfunction

  initial begin
    automatic int cycles = 0;
    automatic int active = 0;
    automatic int failed = 0;

    $timeformat(-9, 0, " ns", 0);
    foreach (LENGTH[chain]) begin
      lfsr[chain] = SEED[chain];
      if (LENGTH[chain] > 0) begin
        active++;
        cycles = (2 * LENGTH[chain] + MARGIN > cycles) ? 2 * LENGTH[chain] + MARGIN : cycles;
        $display("scan_tb: chain %0d, %0d flops", chain, LENGTH[chain]);
      end
    end
    if (active == 0) begin
      $error("scan_tb: FAIL, no chain to simulate");
      $finish;
    end
    $display("scan_tb: %s, shifting %0d chains for %0d cycles of %0t", DESIGN, active, cycles, 2 * HALF_PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Strobe scan_out before the capture edge
      foreach (LENGTH[chain]) begin
        if (LENGTH[chain] == 0)
          continue;
        seen[chain].push_back(scan_out[chain]);
        if (cycle >= LENGTH[chain] && cycle < 2 * LENGTH[chain] + MARGIN) begin
          automatic bit expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("scan_tb: chain %0d first mismatch in cycle %0d: expected %b, got %b",
                       chain, cycle, expected, scan_out[chain]);
            errors[chain]++;
          end
        end
      end

      // Apply the next pattern bit
      foreach (LENGTH[chain]) begin
        automatic bit value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end

      @(posedge clock);
      @(negedge clock);
      if (cycle % 1000 == 999)
        $display("scan_tb: cycle %0d of %0d", cycle + 1, cycles);
    end

    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] == 0)
        continue;
      if (errors[chain] == 0) begin
        $display("scan_tb: chain %0d PASS, %0d bits out after %0d cycles", chain, checked[chain], LENGTH[chain]);
      end else begin
        automatic int length = apparent_length(chain);
        failed++;
        if (length > 0)
          $display("scan_tb: chain %0d FAIL, %0d of %0d bits wrong, it shifts as %0d flops",
                   chain, errors[chain], checked[chain], length);
        else
          $display("scan_tb: chain %0d FAIL, %0d of %0d bits wrong, no length matches",
                   chain, errors[chain], checked[chain]);
      end
    end
    if (failed > 0)
      $error("scan_tb: FAIL, %0d of %0d chains", failed, active);
    else
      $display("scan_tb: PASS, %0d chains", active);
    $finish;
  end

endmodule
