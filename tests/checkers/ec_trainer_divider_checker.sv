// Trainer divider checker
module ec_trainer_divider_checker (
  input logic               clk,
  input logic               rst_n,
  input logic               idle,
  input logic [7:0]         scalar_cycle,
  input logic               start,
  input logic [63:0]        dividend,
  input logic               negative,
  input logic [31:0]        divisor,
  input logic               busy,
  input logic               done,
  input logic signed [31:0] quotient,
  input logic signed [31:0] phi1,
  input logic signed [31:0] phi2,
  input logic signed [31:0] rho
);
  import ec_checker_pkg::*;

  // The result is written at the 32nd edge after the one that takes start
  localparam int RESULT_EDGE = 32;
  localparam logic [7:0] START_CYCLE [3] = '{8'd15, 8'd48, 8'd90};
  localparam longint QUOTIENT_MAX = 64'sd2147483647;

  string name = "";
  int index = -1;

  initial begin
    name = $sformatf("%m");
    index = register_checker(name, 1'b1);
  end

  // Inputs as the edge takes them
  longint edge_count = 0;
  int resets = 0;
  bit taken_start = 1'b0;
  logic [63:0] taken_dividend = '0;
  bit taken_negative = 1'b0;
  logic [31:0] taken_divisor = '0;
  logic [7:0] taken_cycle = '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resets <= resets + 1;
      taken_start <= 1'b0;
    end else begin
      taken_start <= start;
      taken_dividend <= dividend;
      taken_negative <= negative;
      taken_divisor <= divisor;
      taken_cycle <= scalar_cycle;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  bit armed = 1'b0;
  int resets_seen = 0;
  bit running = 1'b0;
  longint start_edge = 0;
  int target = 0;
  logic signed [31:0] expected = '0;
  bit holding[3] = '{1'b0, 1'b0, 1'b0};
  logic signed [31:0] held[3] = '{32'sd0, 32'sd0, 32'sd0};

  function automatic void error(string text);
    fail(name, text);
  endfunction

  function automatic logic signed [31:0] target_value(int which);
    case (which)
      0: return phi1;
      1: return phi2;
      default: return rho;
    endcase
  endfunction

  function automatic string target_name(int which);
    case (which)
      0: return "phi1";
      1: return "phi2";
      default: return "rho";
    endcase
  endfunction

  // Quotient of the magnitudes, truncated, saturated to 31 bits, then signed
  function automatic logic signed [31:0] divide(logic [63:0] magnitude, logic [31:0] by, bit minus);
    logic [63:0] whole;
    longint limited;
    whole = magnitude / 64'(by);
    limited = (whole > 64'(QUOTIENT_MAX)) ? QUOTIENT_MAX : longint'(whole);
    return 32'(minus ? -limited : limited);
  endfunction

  function automatic void take_start(longint now);
    if (running)
      error($sformatf("start at edge %0d while the division of edge %0d is busy", now, start_edge));
    target = -1;
    foreach (START_CYCLE[t])
      if (taken_cycle == START_CYCLE[t])
        target = t;
    if (target < 0) begin
      error($sformatf("start at edge %0d in scalar cycle %0d", now, taken_cycle));
      target = 2;
    end
    if (taken_divisor == 32'd0)
      error($sformatf("start at edge %0d with a divisor of 0", now));
    expected = divide(taken_dividend, (taken_divisor == 32'd0) ? 32'd1 : taken_divisor, taken_negative);
    running = 1'b1;
    start_edge = now;
    holding[target] = 1'b0;
  endfunction

  // Judge busy, done and the target after each edge
  function automatic void judge(longint now);
    longint after;
    if (!running) begin
      if (busy !== 1'b0)
        error($sformatf("busy after edge %0d with no division started", now));
      if (done !== 1'b0 && idle)
        error($sformatf("done after edge %0d with no division running", now));
      else if (done !== 1'b0)
        error($sformatf("done after edge %0d with no division running, so the last quotient is written again",
                        now));
    end else begin
      after = now - start_edge;
      if (after < RESULT_EDGE) begin
        if (busy !== 1'b1)
          error($sformatf("busy low %0d edges after the start of edge %0d", after, start_edge));
        if (after == RESULT_EDGE - 1) begin
          if (done !== 1'b1)
            error($sformatf("no done %0d edges after the start of edge %0d", after, start_edge));
          else if (quotient !== expected)
            error($sformatf("quotient %0d for %s, expected %0d", quotient, target_name(target), expected));
        end else if (done !== 1'b0) begin
          error($sformatf("done %0d edges after the start of edge %0d, expected after %0d",
                          after, start_edge, RESULT_EDGE - 1));
        end
      end else begin
        if (busy !== 1'b0)
          error($sformatf("busy still high after the result write of the start of edge %0d", start_edge));
        if (done !== 1'b0)
          error({$sformatf("done still high after the result write of the start of edge %0d", start_edge),
                 $sformatf(", so %s is written again", target_name(target))});
        if (!idle) begin
          if (target_value(target) !== expected)
            error($sformatf("%s is %0d after its result write, expected %0d",
                            target_name(target), target_value(target), expected));
          else
            note(index, RULE_DIVISION);
          holding[target] = 1'b1;
          held[target] = expected;
        end
        running = 1'b0;
      end
    end

    // Each target keeps its quotient until its next division or the trainer's idle state
    for (int t = 0; t < 3; t++) begin
      if (idle)
        holding[t] = 1'b0;
      else if (holding[t] && target_value(t) !== held[t]) begin
        error($sformatf("%s changed from %0d to %0d after edge %0d without a division",
                        target_name(t), held[t], target_value(t), now));
        holding[t] = 1'b0;
      end
    end
  endfunction

  always @(negedge clk) begin
    longint now;
    now = edge_count;
    if (resets != resets_seen) begin
      resets_seen = resets;
      armed = 1'b1;
      running = 1'b0;
      holding = '{1'b0, 1'b0, 1'b0};
    end
    if (armed && rst_n) begin
      if (taken_start)
        take_start(now);
      judge(now);
    end
  end

endmodule

bind ec_trainer ec_trainer_divider_checker u_divider_checker (
  .clk          (clk),
  .rst_n        (rst_n),
  .idle         (state == IDLE),
  .scalar_cycle (scalar_cycle),
  .start        (divide_start),
  .dividend     (dividend),
  .negative     (divide_negative),
  .divisor      (divisor),
  .busy         (u_divider.running),
  .done         (divide_done),
  .quotient     (quotient),
  .phi1         (phi1),
  .phi2         (phi2),
  .rho          (rho)
);
