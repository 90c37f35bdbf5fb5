// Verdict of the bound checkers
module ec_checker_summary;
  import ec_checker_pkg::*;

  localparam int PARTITIONS = 4;
  localparam int DIVIDERS = 1;

  string test_name = "";

  // What each run of the top's testbench must reach: the partitions whose
  // frames it checks, and the rules that its stimulus leads to. The port
  // rules come from frames, reads of partition registers through LD_DATA,
  // and coefficient reads between and during frames. No run sees an ignored
  // broadcast, because the hub never sends one.
  typedef struct {
    string test;
    bit [PARTITIONS-1:0] partitions;
    bit [RULES-1:0] rules;
  } plan_t;

  localparam bit [RULES-1:0] FRAMES = (1 << RULE_REPLICA) | (1 << RULE_READY_FRAME) | (1 << RULE_READY_RESET);
  localparam bit [RULES-1:0] REGISTER = 1 << RULE_REGISTER_READ;
  localparam bit [RULES-1:0] IDLE_READ = 1 << RULE_COEF_READ_IDLE;
  localparam bit [RULES-1:0] BUSY_READ = 1 << RULE_COEF_READ_BUSY;
  localparam bit [RULES-1:0] OVERRUN = 1 << RULE_OVERRUN_STATUS;
  localparam bit [RULES-1:0] DIVISION = 1 << RULE_DIVISION;

  localparam int PLANS = 12;
  plan_t plans[PLANS] = '{
    '{"workload", 4'b1111, FRAMES | REGISTER | IDLE_READ | BUSY_READ | OVERRUN},
    '{"train", 4'b1000, FRAMES | REGISTER | IDLE_READ | BUSY_READ | DIVISION},
    '{"d2", 4'b0011, FRAMES | IDLE_READ | BUSY_READ},
    '{"d4", 4'b1100, FRAMES | IDLE_READ | BUSY_READ},
    '{"late", 4'b0010, FRAMES},
    '{"resets", 4'b0001, FRAMES | REGISTER | IDLE_READ | BUSY_READ},
    '{"pair_updown", 4'b1110, FRAMES | REGISTER | IDLE_READ | BUSY_READ},
    '{"slip", 4'b0001, FRAMES | IDLE_READ},
    '{"regs", 4'b0001, FRAMES | REGISTER | IDLE_READ | OVERRUN},
    '{"slips", 4'b0001, FRAMES | IDLE_READ | BUSY_READ},
    '{"train_restart", 4'b0001, FRAMES | DIVISION},
    '{"random_start", 4'b1111, FRAMES | IDLE_READ | BUSY_READ}
  };

  // Partition number in a path such as ec_top_tb.dut.u_pair3.u_port_checker
  function automatic int partition_of(string path);
    for (int k = 0; k + 6 < path.len(); k++)
      if (path.substr(k, k + 5) == "u_pair" && path[k + 6] >= "0" && path[k + 6] <= "9")
        return path[k + 6] - "0";
    return -1;
  endfunction

  final begin
    int plan;
    int problems;
    void'($value$plusargs("test=%s", test_name));
    problems = 0;

    // Totals
    for (int c = 0; c < pair_checkers + divider_checkers && c < MAX_CHECKERS; c++) begin
      string counts;
      counts = "";
      for (int r = 0; r < RULES; r++)
        if (exercised_by[c][r] != 0)
          counts = {counts, $sformatf(" %0d:%0d", r, exercised_by[c][r])};
      $display("checkers: %s judged rules%s", checker_names[c], counts);
    end
    for (int r = 0; r < RULES; r++)
      $display("checkers: rule %0d, %s: %0d", r, rule_names[r], exercised[r]);

    // Bound instances
    if (pair_checkers != PARTITIONS) begin
      $display("checkers: error: %0d ec_pair partitions bound, expected %0d", pair_checkers, PARTITIONS);
      problems++;
    end
    if (divider_checkers != DIVIDERS) begin
      $display("checkers: error: %0d trainers bound, expected %0d", divider_checkers, DIVIDERS);
      problems++;
    end

    // Rules the run must have reached
    plan = -1;
    foreach (plans[p])
      if (plans[p].test == test_name)
        plan = p;
    if (plan < 0) begin
      $display("checkers: error: no plan for the run '%s'", test_name);
      problems++;
    end else begin
      for (int r = 0; r < RULES; r++) begin
        if (plans[plan].rules[r] && exercised[r] == 0) begin
          $display("checkers: error: the run never exercised rule %0d, %s", r, rule_names[r]);
          problems++;
        end
      end
      for (int c = 0; c < pair_checkers + divider_checkers && c < MAX_CHECKERS; c++) begin
        int partition;
        partition = partition_of(checker_names[c]);
        if (partition < 0 || partition >= PARTITIONS)
          continue;
        if (plans[plan].partitions[partition] && exercised_by[c][RULE_REPLICA] == 0) begin
          $display("checkers: error: %s judged no frame", checker_names[c]);
          problems++;
        end
      end
    end
    if (failures != 0)
      $display("checkers: error: %0d failed checks", failures);

    if (problems == 0 && failures == 0)
      $display("checkers: PASS %s", test_name);
    else
      $display("checkers: FAIL %s", test_name);
  end

endmodule

bind ec_top ec_checker_summary u_checker_summary ();
