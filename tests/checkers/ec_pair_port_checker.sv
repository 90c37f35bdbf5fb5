// ec_pair port timing checker
module ec_pair_port_checker (
  input logic        clk_dsp,
  input logic        rst_dsp_n,
  input logic        bc_valid,
  input logic        bc_err_ok,
  input logic        ld_sel,
  input logic        ld_valid,
  input logic        ld_write,
  input logic [11:0] ld_addr,
  input logic [7:0]  ld_wdata,
  input logic        ld_rvalid,
  input logic [7:0]  ld_rdata,
  input logic        pair_ready,
  input logic        rep_valid,
  input logic [15:0] rep_data
);
  import ec_checker_pkg::*;

  // Edges counted from the edge that takes a broadcast or a transfer
  localparam int FRAME_BASE = 90;
  localparam int REPLICA_EDGE = 96;
  localparam int READY_FALL = 2;
  localparam int READY_RISE = 97;
  localparam int REGISTER_ANSWER = 2;
  localparam int COEF_ANSWER = 8;
  localparam int ANSWER_FIRST = 2;
  localparam int ANSWER_LIMIT = 128;
  localparam int STORE_BASE = 20;
  localparam int STORE_PER_WORD = 2;
  localparam int RESET_EDGES = 12;
  localparam int HISTORY_FRAMES = 256;
  // A setting written this close to a broadcast may reach either frame
  localparam int SETTLE_EDGES = 4;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam logic [11:0] COEF_END = 12'h3C0;
  localparam logic [11:0] ADDR_CTRL = 12'h400;
  localparam logic [11:0] ADDR_DELAY = 12'h401;
  localparam logic [11:0] ADDR_STATUS = 12'h404;

  string name = "";
  int index = -1;

  initial begin
    name = $sformatf("%m");
    index = register_checker(name, 1'b0);
  end

  // Inputs as the edge takes them, and the edge count
  longint edge_count = 0;
  int released = 0;
  int resets = 0;
  bit taken_bc = 1'b0;
  bit taken_err_ok = 1'b0;
  bit taken_ld = 1'b0;
  bit taken_write = 1'b0;
  logic [11:0] taken_addr = '0;
  logic [7:0] taken_wdata = '0;

  always @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      released <= 0;
      resets <= resets + 1;
      taken_bc <= 1'b0;
      taken_ld <= 1'b0;
    end else begin
      if (released < 1000)
        released <= released + 1;
      taken_bc <= bc_valid;
      taken_err_ok <= bc_err_ok;
      taken_ld <= ld_sel && ld_valid;
      taken_write <= ld_write;
      taken_addr <= ld_addr;
      taken_wdata <= ld_wdata;
    end
  end

  always @(posedge clk_dsp)
    edge_count <= edge_count + 1;

  // Model of what the ports have seen since the last reset
  bit armed = 1'b0;
  int resets_seen = 0;
  bit ready_seen = 1'b0;
  bit adapt = 1'b0;
  longint adapt_written = -NEVER;
  int delay = 2;
  int delay_before = 2;
  longint delay_written = -NEVER;
  int frames_seen = 0;
  bit overrun = 1'b0;
  longint overrun_changed = -NEVER;

  longint frame_start = -NEVER;
  longint frame_end = -NEVER;
  bit frame_update = 1'b0;
  longint low_from[2] = '{-NEVER, -NEVER};
  longint low_until[2] = '{-NEVER, -NEVER};
  longint replica_due[$];

  // Latest edge that stores each coefficient word taken
  longint word_latest[$];
  longint load_open_until = -NEVER;

  typedef struct {
    longint taken;
    longint earliest;
    longint latest;
    int rule;
    bit status;
  } read_t;
  read_t reads[$];

  bit rep_known = 1'b0;
  logic [15:0] rep_held = '0;
  bit rdata_known = 1'b0;
  logic [7:0] rdata_held = '0;

  function automatic void error(string text);
    fail(name, text);
  endfunction

  function automatic void clear_model();
    ready_seen = 1'b0;
    adapt = 1'b0;
    adapt_written = -NEVER;
    delay = 2;
    delay_before = 2;
    delay_written = -NEVER;
    frames_seen = 0;
    overrun = 1'b0;
    overrun_changed = -NEVER;
    frame_start = -NEVER;
    frame_end = -NEVER;
    frame_update = 1'b0;
    low_from = '{-NEVER, -NEVER};
    low_until = '{-NEVER, -NEVER};
    replica_due.delete();
    word_latest.delete();
    load_open_until = -NEVER;
    reads.delete();
    rep_known = 1'b0;
    rdata_known = 1'b0;
  endfunction

  function automatic longint larger(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic int words_queued(longint at);
    int count;
    count = 0;
    foreach (word_latest[w])
      if (word_latest[w] >= at)
        count++;
    return count;
  endfunction

  // Bound on the store of a word taken at edge taken
  function automatic longint store_bound(longint taken);
    longint base;
    base = (taken <= frame_end && frame_update) ? frame_end + 1 : taken;
    return base + STORE_BASE + STORE_PER_WORD * words_queued(taken);
  endfunction

  function automatic void take_write(longint taken, logic [11:0] address, logic [7:0] data);
    longint latest;
    load_open_until = larger(load_open_until, taken + 2);
    if (address < COEF_END) begin
      // A byte 3 stores the word unless adaptation owns the memory. Near a
      // CTRL write the word is counted as queued, which only loosens the checks.
      if (address[1:0] == 2'd3 && !(adapt && taken > adapt_written + SETTLE_EDGES)) begin
        latest = store_bound(taken);
        word_latest.push_back(latest);
        load_open_until = larger(load_open_until, latest + 2);
      end
      return;
    end
    case (address)
      ADDR_CTRL: begin
        adapt = data[0];
        adapt_written = taken;
        if (data[1])
          frames_seen = 0;
      end
      ADDR_DELAY: begin
        if (data >= 8'd2 && data <= 8'd4) begin
          delay_before = delay;
          delay = int'(data);
          delay_written = taken;
        end
      end
      ADDR_STATUS: begin
        if (data[2]) begin
          overrun = 1'b0;
          overrun_changed = taken;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void take_read(longint taken, logic [11:0] address);
    read_t read;
    // The hub waits for each answer before it sends the next read
    if (reads.size() > 0)
      error($sformatf("read taken at edge %0d while the read of edge %0d is unanswered",
                      taken, reads[0].taken));
    read.taken = taken;
    read.status = 1'b0;
    if (address < COEF_END) begin
      if (taken > frame_end + 1 && words_queued(taken) == 0) begin
        read.earliest = taken + COEF_ANSWER;
        read.latest = taken + COEF_ANSWER;
        read.rule = RULE_COEF_READ_IDLE;
      end else begin
        read.earliest = taken + ANSWER_FIRST;
        read.latest = taken + ANSWER_LIMIT;
        read.rule = RULE_COEF_READ_BUSY;
      end
    end else begin
      read.earliest = taken + REGISTER_ANSWER;
      read.latest = taken + REGISTER_ANSWER;
      read.rule = RULE_REGISTER_READ;
      read.status = address == ADDR_STATUS;
    end
    reads.push_back(read);
  endfunction

  function automatic void take_broadcast(longint taken, bit error_ok);
    int frame_delay;
    // A broadcast up to edge t0 + 90 + D is ignored and sets STATUS.overrun
    if (taken <= frame_end) begin
      error($sformatf("broadcast at edge %0d inside the frame of edge %0d; the hub never sends one",
                      taken, frame_start));
      note(index, RULE_BROADCAST_IGNORED);
      overrun = 1'b1;
      overrun_changed = taken;
      return;
    end
    frame_delay = delay;
    if (taken <= delay_written + SETTLE_EDGES && delay_before > frame_delay)
      frame_delay = delay_before;
    frame_update = (adapt || taken <= adapt_written + SETTLE_EDGES) && error_ok
                   && frames_seen >= HISTORY_FRAMES - 1;
    frame_start = taken;
    frame_end = taken + FRAME_BASE + frame_delay;
    low_from[1] = low_from[0];
    low_until[1] = low_until[0];
    low_from[0] = taken + READY_FALL;
    low_until[0] = taken + READY_RISE;
    replica_due.push_back(taken + REPLICA_EDGE);
    if (frames_seen < HISTORY_FRAMES)
      frames_seen++;
    // Words still queued wait for the end of an updating frame
    if (frame_update) begin
      int ahead;
      ahead = 0;
      foreach (word_latest[w]) begin
        if (word_latest[w] >= taken) begin
          word_latest[w] = larger(word_latest[w], frame_end + 1 + STORE_BASE + STORE_PER_WORD * ahead);
          load_open_until = larger(load_open_until, word_latest[w] + 2);
          ahead++;
        end
      end
    end
  endfunction

  function automatic void check_replica(longint now);
    if (replica_due.size() > 0 && replica_due[0] == now) begin
      if (rep_valid !== 1'b1)
        error($sformatf("no rep_valid after edge %0d, t0 + 96 of the frame taken at edge %0d",
                        now, now - REPLICA_EDGE));
      else
        note(index, RULE_REPLICA);
      void'(replica_due.pop_front());
      rep_held = rep_data;
      rep_known = 1'b1;
      return;
    end
    if (rep_valid !== 1'b0)
      error($sformatf("rep_valid after edge %0d, which is t0 + 96 of no frame", now));
    if (rep_known && rep_data !== rep_held)
      error($sformatf("rep_data changed from %0d to %0d without rep_valid",
                      $signed(rep_held), $signed(rep_data)));
    rep_held = rep_data;
    rep_known = 1'b1;
  endfunction

  function automatic void check_answer(longint now);
    read_t read;
    if (ld_rvalid === 1'b1) begin
      if (reads.size() == 0) begin
        error($sformatf("ld_rvalid after edge %0d with no read outstanding", now));
      end else begin
        read = reads.pop_front();
        if (now < read.earliest || now > read.latest)
          error($sformatf("read of edge %0d answered after edge %0d, expected %0d to %0d",
                          read.taken, now, read.earliest, read.latest));
        else
          note(index, read.rule);
        // A STATUS read near an overrun or its clear may show either value
        if (read.status && read.taken > overrun_changed + 2) begin
          if (ld_rdata[2] !== overrun)
            error($sformatf("STATUS read at edge %0d shows overrun %b, expected %b",
                            read.taken, ld_rdata[2], overrun));
          else
            note(index, RULE_OVERRUN_STATUS);
        end
      end
      rdata_held = ld_rdata;
      rdata_known = 1'b1;
      return;
    end
    if (ld_rvalid !== 1'b0)
      error($sformatf("ld_rvalid is %b after edge %0d", ld_rvalid, now));
    if (reads.size() > 0 && now >= reads[0].latest) begin
      error($sformatf("read of edge %0d not answered by edge %0d", reads[0].taken, reads[0].latest));
      void'(reads.pop_front());
    end
    if (rdata_known && ld_rdata !== rdata_held)
      error($sformatf("ld_rdata changed from %0d to %0d without ld_rvalid", rdata_held, ld_rdata));
    rdata_held = ld_rdata;
    rdata_known = 1'b1;
  endfunction

  function automatic void check_ready(longint now);
    bit in_frame;
    in_frame = (now >= low_from[0] && now < low_until[0]) || (now >= low_from[1] && now < low_until[1]);
    if (in_frame) begin
      if (pair_ready !== 1'b0)
        error($sformatf("pair_ready high after edge %0d, inside a frame", now));
    end else if (released < RESET_EDGES) begin
      if (pair_ready !== 1'b0)
        error($sformatf("pair_ready high after edge %0d, %0d edges out of reset", now, released));
    end else if (now > load_open_until && reads.size() == 0) begin
      if (pair_ready !== 1'b1) begin
        error($sformatf("pair_ready low after edge %0d with no frame running and no load pending", now));
      end else begin
        if (now == low_until[0])
          note(index, RULE_READY_FRAME);
        if (released == RESET_EDGES)
          note(index, RULE_READY_RESET);
      end
    end
    if (pair_ready === 1'b1)
      ready_seen = 1'b1;
  endfunction

  // Judge the outputs after each edge, then take that edge's inputs. Nothing
  // is judged before the first reset, because the start state is random.
  always @(negedge clk_dsp) begin
    longint now;
    now = edge_count;
    if (resets != resets_seen) begin
      resets_seen = resets;
      armed = 1'b1;
      clear_model();
    end
    if (armed) begin
      if (!rst_dsp_n) begin
        if (pair_ready !== 1'b0 || rep_valid !== 1'b0 || ld_rvalid !== 1'b0)
          error($sformatf("pair_ready %b, rep_valid %b, ld_rvalid %b during rst_dsp_n",
                          pair_ready, rep_valid, ld_rvalid));
      end else begin
        check_replica(now);
        check_answer(now);
        check_ready(now);
        // A frame runs from the edge that takes its broadcast, so a read
        // taken at that edge already meets it
        if (taken_bc) begin
          if (!ready_seen)
            error($sformatf("broadcast at edge %0d before pair_ready rose after reset", now));
          take_broadcast(now, taken_err_ok);
        end
        if (taken_ld) begin
          if (!ready_seen)
            error($sformatf("transfer at edge %0d before pair_ready rose after reset", now));
          if (taken_write)
            take_write(now, taken_addr, taken_wdata);
          else
            take_read(now, taken_addr);
        end
      end
    end
  end

endmodule

bind ec_pair ec_pair_port_checker u_port_checker (.*);
