// Trainer regressor stream

module ec_trainer_regressor #(
  parameter int COLUMNS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               head_forward,
  input  logic               head_backward,
  input  logic signed [11:0] first_time,
  input  logic               walk_begin,
  input  logic               walk_step,
  input  logic [2:0]         fill,
  input  logic               group_load,
  output logic signed [5:0]  amplitude [2 * COLUMNS + 1]
);

  localparam int SPAN = 2 * COLUMNS + 1;

  // Symbol steps of the LFSR in both directions
  function automatic logic [14:0] forward_symbol(input logic [14:0] state);
    logic [14:0] next;
    next = state;
    for (int step = 0; step < 5; step++) begin
      next = {next[13:0], next[14] ^ next[13]};
    end
    return next;
  endfunction

  function automatic logic [14:0] backward_symbol(input logic [14:0] state);
    logic [14:0] previous;
    previous = state;
    for (int step = 0; step < 5; step++) begin
      previous = {previous[0] ^ previous[14], previous[14:1]};
    end
    return previous;
  endfunction

  // Head at the newest symbol of the next pass. The seed stands for symbol -1,
  // which is capture index -321.
  logic [14:0]        head_state;
  logic signed [11:0] head_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_state <= 15'h7fff;
      head_time  <= -12'sd321;
    end else if (restart) begin
      head_state <= 15'h7fff;
      head_time  <= -12'sd321;
    end else if (head_forward) begin
      head_state <= forward_symbol(head_state);
      head_time  <= head_time + 12'sd1;
    end else if (head_backward) begin
      head_state <= backward_symbol(head_state);
      head_time  <= head_time - 12'sd1;
    end
  end

  // Walker towards older symbols during a pass
  logic [14:0]        walk_state;
  logic signed [11:0] walk_time;
  logic [14:0]        step_state;
  logic signed [11:0] step_time;
  logic signed [5:0]  head_amplitude;
  logic signed [5:0]  step_amplitude;
  logic signed [5:0]  shadow [SPAN];

  assign step_state     = backward_symbol(walk_state);
  assign step_time      = walk_time - 12'sd1;
  assign head_amplitude = (head_time < first_time) ? 6'sd0 : $signed({head_state[4:0], 1'b1});
  assign step_amplitude = (step_time < first_time) ? 6'sd0 : $signed({step_state[4:0], 1'b1});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= '0;
      walk_time  <= '0;
      for (int i = 0; i < SPAN; i++) begin
        shadow[i]    <= '0;
        amplitude[i] <= '0;
      end
    end else begin
      if (walk_begin) begin
        walk_state <= head_state;
        walk_time  <= head_time;
        shadow[0]  <= head_amplitude;
      end else if (walk_step) begin
        walk_state <= step_state;
        walk_time  <= step_time;
        for (int i = 1; i < SPAN; i++) begin
          if (32'(fill) == i) begin
            shadow[i] <= step_amplitude;
          end
        end
      end
      if (group_load) begin
        amplitude <= shadow;
        shadow[0] <= shadow[SPAN-1];
      end
    end
  end

endmodule
