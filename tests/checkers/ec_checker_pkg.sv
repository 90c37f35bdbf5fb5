// Bound checker totals
package ec_checker_pkg;

  // Rules that the checkers count each time they judge one
  localparam int RULE_REPLICA = 0;
  localparam int RULE_READY_FRAME = 1;
  localparam int RULE_READY_RESET = 2;
  localparam int RULE_REGISTER_READ = 3;
  localparam int RULE_COEF_READ_IDLE = 4;
  localparam int RULE_COEF_READ_BUSY = 5;
  localparam int RULE_BROADCAST_IGNORED = 6;
  localparam int RULE_OVERRUN_STATUS = 7;
  localparam int RULE_DIVISION = 8;
  localparam int RULES = 9;

  localparam int MAX_CHECKERS = 8;

  // Every variable has an initial value, because the random-start run
  // randomizes the rest
  string rule_names[RULES] = '{
    "rep_valid after edge t0 + 96",
    "pair_ready low in a frame, high from edge t0 + 97",
    "pair_ready high after the 12th edge out of reset",
    "ld_rvalid after edge T + 2, register read",
    "ld_rvalid after edge T + 8, coefficient read while idle",
    "ld_rvalid within T + 2 to T + 128, coefficient read while busy",
    "broadcast during a running frame ignored",
    "STATUS.overrun as the broadcasts left it",
    "division from start to its one result write"
  };

  int pair_checkers = 0;
  int divider_checkers = 0;
  string checker_names[MAX_CHECKERS] = '{default: ""};
  longint exercised[RULES] = '{default: 0};
  longint exercised_by[MAX_CHECKERS][RULES] = '{default: '{default: 0}};
  int failures = 0;

  function automatic int register_checker(string name, bit divider);
    int index;
    index = pair_checkers + divider_checkers;
    if (divider)
      divider_checkers++;
    else
      pair_checkers++;
    if (index < MAX_CHECKERS)
      checker_names[index] = name;
    return index;
  endfunction

  function automatic void note(int index, int rule);
    exercised[rule]++;
    if (index >= 0 && index < MAX_CHECKERS)
      exercised_by[index][rule]++;
  endfunction

  // Count every failure, and print the first few of each kind in each
  // checker. The kind is the text without its numbers.
  int printed[string];

  function automatic void fail(string name, string text);
    string key;
    key = {name, ":"};
    for (int k = 0; k < text.len(); k++)
      if (text[k] < "0" || text[k] > "9")
        key = {key, string'(text[k])};
    failures++;
    if (!printed.exists(key))
      printed[key] = 0;
    printed[key]++;
    if (printed[key] <= 4)
      $display("[%0t] checker error: %s: %s", $time, name, text);
  endfunction

endpackage
