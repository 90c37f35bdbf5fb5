ec_top, 160 MHz grade: two registered multiply stages in the trainer and a registered error write enable

The trainer's MAC forms the partial products of the two halves of operand b
in one stage and sums them in the next, so a result can be used five cycles
after its last product is issued instead of four. The group schedule, the
SRAM write and read starts and the scalar program move to that latency, and
the trained vectors are the same as before. The group period becomes 33
cycles (34 at three columns), and the scalar phase stays at 128 cycles.

The error pairing registers the wait for an error and its one-hot write slot
a cycle ahead, from the link state's next value, so that dsp_err_valid meets
registered enables. Every count and write is as before at every cycle.

--- a/rtl/top/ec_hub_error.sv
+++ b/rtl/top/ec_hub_error.sv
@@ -5,6 +5,7 @@
   input  logic        rst_n,
 
   input  logic        link_live,
+  input  logic        link_live_next,
   input  logic [2:0]  delay,
   input  logic        rx_read,
   input  logic        output_load,
@@ -25,11 +26,33 @@
   logic [1:0]  frame_slot;
   logic [55:0] error_buffer [4];
   logic        take;
+  logic        awaiting;
+  logic        awaiting_next;
+  logic [1:0]  slot_next;
+  logic [3:0]  write_slot;
   logic        late;
   logic [8:0]  reads_with_current;
 
   // Take an error only while an output awaits one
-  assign take = link_live && dsp_err_valid && (outputs_waiting != 8'd0);
+  assign take = dsp_err_valid && awaiting;
+
+  // Register the wait for an error and its one-hot write slot a cycle ahead,
+  // so that dsp_err_valid meets registered enables. The next state is that of
+  // the counts below, written with take as the last select to keep the port
+  // off their carry chains.
+  assign awaiting_next = link_live_next && link_live
+                         && (output_load || (take ? outputs_waiting != 8'd1 : outputs_waiting != 8'd0));
+  assign slot_next = take ? error_slot + 2'd1 : error_slot;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      awaiting   <= 1'b0;
+      write_slot <= 4'd0;
+    end else begin
+      awaiting   <= awaiting_next;
+      write_slot <= awaiting_next ? 4'b0001 << slot_next : 4'd0;
+    end
+  end
 
   // An error is late once the read that starts its frame has happened
   assign reads_with_current = {1'b0, reads_ahead} + {8'd0, rx_read};
@@ -99,8 +122,12 @@
       for (int i = 0; i < 4; i++) begin
         error_buffer[i] <= 56'd0;
       end
-    end else if (take) begin
-      error_buffer[error_slot] <= dsp_err_data;
+    end else begin
+      for (int i = 0; i < 4; i++) begin
+        if (dsp_err_valid && write_slot[i]) begin
+          error_buffer[i] <= dsp_err_data;
+        end
+      end
     end
   end
 
--- a/rtl/top/ec_hub_link.sv
+++ b/rtl/top/ec_hub_link.sv
@@ -27,6 +27,7 @@
   output logic [3:0]   rx_read_gray,
 
   output logic         link_live,
+  output logic         link_live_next,
   output logic         link_running,
   output logic         receive_flush,
   output logic         restart_event,
@@ -220,6 +221,7 @@
   // Count every restart as a slip once both sides have left reset
   assign restart_event = (state == RELEASE) && (state_next == QUIET);
   assign link_live = state == LIVE;
+  assign link_live_next = state_next == LIVE;
 
   // Start the converter one symbol time after frame 0. Starting at once could
   // put the read of receive vector 0, and so frame 1, inside frame 0.
--- a/rtl/top/ec_top.sv
+++ b/rtl/top/ec_top.sv
@@ -61,6 +61,7 @@
 
   // Link state and frames
   logic        link_live;
+  logic        link_live_next;
   logic        link_running;
   logic        receive_flush;
   logic        restart_event;
@@ -239,6 +240,7 @@
     .rx_storage       (rx_storage),
     .rx_read_gray     (rx_read_gray),
     .link_live        (link_live),
+    .link_live_next   (link_live_next),
     .link_running     (link_running),
     .receive_flush    (receive_flush),
     .restart_event    (restart_event),
@@ -256,6 +258,7 @@
     .clk            (clk_dsp),
     .rst_n          (dsp_rst_n),
     .link_live      (link_live),
+    .link_live_next (link_live_next),
     .delay          (frame_delay),
     .rx_read        (rx_read),
     .output_load    (output_load),
--- a/rtl/trainer/ec_trainer.sv
+++ b/rtl/trainer/ec_trainer.sv
@@ -24,14 +24,14 @@
   localparam int GROUPS = (WORDS + COLUMNS - 1) / COLUMNS;
   localparam int SPAN = 2 * COLUMNS + 1;
   localparam int PROLOGUE_LAST = 7;
-  localparam int GROUP_LAST = (COLUMNS == 3) ? 30 : 29;
+  localparam int GROUP_LAST = (COLUMNS == 3) ? 33 : 32;
   localparam int EPILOGUE_LAST = 3;
   localparam int SCALAR_LAST = 127;
   localparam logic [7:0] W_BASE_LOW = 8'd133;
   localparam logic [7:0] W_BASE_HIGH = 8'd66;
   localparam logic [7:0] CAPTURE_BASE = 8'hc0;
-  localparam int WRITE_START [5] = '{7, 18, 22, 23, 27};
-  localparam int READ_START [4] = '{7 + COLUMNS, 18 + COLUMNS, 22 + COLUMNS, 23 + COLUMNS};
+  localparam int WRITE_START [5] = '{8, 20, 25, 26, 31};
+  localparam int READ_START [4] = '{8 + COLUMNS, 20 + COLUMNS, 25 + COLUMNS, 26 + COLUMNS};
 
   // Scalar result tags
   localparam logic [4:0] T_EPS1 = 5'h10;
@@ -395,7 +395,7 @@
     .quotient (quotient)
   );
 
-  // Scalar program of a step. Each result is used four cycles after its last
+  // Scalar program of a step. Each result is used five cycles after its last
   // product is issued and a quotient 33 cycles after its start.
   always_comb begin
     scalar_issue      = 1'b0;
@@ -450,13 +450,13 @@
           {scalar_a, scalar_b, scalar_round, scalar_tag} = {eta2, eps2, 5'd31, T_ENERGY};
         end
         // Normalized forward errors and the last gain entries
-        8'd15: begin
+        8'd16: begin
           divide_start    = 1'b1;
           dividend        = 64'(magnitude(eps1)) << 20;
           divide_negative = eps1[31];
           divisor         = energy;
         end
-        8'd48: begin
+        8'd49: begin
           divide_start    = 1'b1;
           dividend        = 64'(magnitude(eps2)) << 20;
           divide_negative = eps2[31];
@@ -465,31 +465,31 @@
           {scalar_init, scalar_init_shift, scalar_a, scalar_b} = {last_k, 6'd27, next_a, phi1};
           {scalar_round, scalar_tag} = {5'd27, T_KAPPA1};
         end
-        8'd81: begin
+        8'd82: begin
           {scalar_issue, scalar_first, scalar_last} = 3'b111;
           {scalar_init, scalar_init_shift, scalar_a, scalar_b} = {last_g, 6'd27, next_a, phi2};
           {scalar_round, scalar_tag} = {5'd27, T_KAPPA2};
         end
         // Denominator of the backward step and its inverse
-        8'd85: begin
+        8'd86: begin
           {scalar_issue, scalar_first, scalar_negate} = 3'b111;
           {scalar_init, scalar_init_shift, scalar_a, scalar_b} = {32'sd1, 6'd53, kappa1, zeta1};
         end
-        8'd86: begin
+        8'd87: begin
           {scalar_issue, scalar_last} = 2'b11;
           {scalar_a, scalar_b, scalar_round, scalar_tag} = {kappa2, zeta2, 5'd24, T_DEN};
         end
-        8'd90: begin
+        8'd92: begin
           divide_start = 1'b1;
           dividend     = 64'd1 << 53;
           divisor      = den;
         end
         // Scaled backward errors
-        8'd123: begin
+        8'd125: begin
           {scalar_issue, scalar_first, scalar_last} = 3'b111;
           {scalar_a, scalar_b, scalar_round, scalar_tag} = {rho, zeta1, 5'd24, T_SIGMA1};
         end
-        8'd124: begin
+        8'd126: begin
           {scalar_issue, scalar_first, scalar_last} = 3'b111;
           {scalar_a, scalar_b, scalar_round, scalar_tag} = {rho, zeta2, 5'd24, T_SIGMA2};
         end
@@ -839,7 +839,7 @@
         sample1 <= step_in_window ? capture_sample(read_word[32'(step[8]) + 2], step[1:0]) : 14'sd0;
       end
       if (divide_start) begin
-        divide_target <= (scalar_cycle == 8'd15) ? 2'd0 : (scalar_cycle == 8'd48) ? 2'd1 : 2'd2;
+        divide_target <= (scalar_cycle == 8'd16) ? 2'd0 : (scalar_cycle == 8'd49) ? 2'd1 : 2'd2;
       end
       if (divide_done) begin
         case (divide_target)
--- a/rtl/trainer/ec_trainer_column.sv
+++ b/rtl/trainer/ec_trainer_column.sv
@@ -138,7 +138,7 @@
     inner_offset     = 1'b0;
     inner_sum        = 4'd0;
 
-    // Update schedule of one group. A result can be used four cycles after
+    // Update schedule of one group. A result can be used five cycles after
     // its last product is issued.
     case (cycle)
       6'd0, 6'd2: begin
@@ -151,50 +151,50 @@
         {factor, scalar_select, op_kind, dest} = {F_GS, S_ETA2, OP_A, V_A};
         half = cycle == 6'd3;
       end
-      6'd5, 6'd7: begin
+      6'd6, 6'd8: begin
         {mac_issue, mac_first, mac_last} = 3'b111;
         {factor, scalar_select, init_kind, op_kind, dest} = {F_A, S_PHI1, V_EXTENDED_K, OP_GAIN, V_EXTENDED_K};
-        half = cycle == 6'd7;
+        half = cycle == 6'd8;
       end
-      6'd6, 6'd8: begin
+      6'd7, 6'd9: begin
         {mac_issue, mac_first, mac_last} = 3'b111;
         {factor, scalar_select, init_kind, op_kind, dest} = {F_A, S_PHI2, V_EXTENDED_G, OP_GAIN, V_EXTENDED_G};
-        half = cycle == 6'd8;
+        half = cycle == 6'd9;
       end
-      6'd9, 6'd12: begin
+      6'd10, 6'd13: begin
         {mac_issue, mac_first} = 2'b11;
         {factor, scalar_select, op_kind} = {F_B, S_RHO, OP_B};
-        half = cycle == 6'd12;
+        half = cycle == 6'd13;
       end
-      6'd10, 6'd13: begin
+      6'd11, 6'd14: begin
         {mac_issue, mac_negate} = 2'b11;
         {factor, scalar_select, op_kind} = {F_EXTENDED_K, S_SIGMA1, OP_B};
-        half = cycle == 6'd13;
+        half = cycle == 6'd14;
       end
-      6'd11, 6'd14: begin
+      6'd12, 6'd15: begin
         {mac_issue, mac_last} = 2'b11;
         {factor, scalar_select, op_kind, dest} = {F_EXTENDED_G, S_SIGMA2, OP_B, V_B};
-        half = cycle == 6'd14;
+        half = cycle == 6'd15;
       end
-      6'd15, 6'd18: begin
+      6'd17, 6'd20: begin
         {mac_issue, mac_first, mac_last, mac_negate} = 4'b1111;
         {factor, scalar_select, init_kind, op_kind, dest} = {F_B, S_KAPPA1, V_EXTENDED_K, OP_SPLIT, V_K};
-        half = cycle == 6'd18;
+        half = cycle == 6'd20;
       end
-      6'd16, 6'd19: begin
+      6'd18, 6'd21: begin
         {mac_issue, mac_first, mac_last, mac_negate} = 4'b1111;
         {factor, scalar_select, init_kind, op_kind, dest} = {F_B, S_KAPPA2, V_EXTENDED_G, OP_SPLIT, V_G};
-        half = cycle == 6'd19;
+        half = cycle == 6'd21;
       end
-      6'd20, 6'd22: begin
+      6'd22, 6'd25: begin
         {mac_issue, mac_first} = 2'b11;
         {factor, scalar_select, init_kind, op_kind} = {F_K, S_E1, V_W, OP_W};
-        half = cycle == 6'd22;
+        half = cycle == 6'd25;
       end
-      6'd21, 6'd23: begin
+      6'd23, 6'd26: begin
         {mac_issue, mac_last, mac_negate} = 3'b111;
         {factor, scalar_select, op_kind, dest} = {F_G, S_E2, OP_W, V_W};
-        half = cycle == 6'd23;
+        half = cycle == 6'd26;
       end
       default: begin
       end
@@ -202,47 +202,47 @@
 
     // Inner product schedule of one group
     case (cycle)
-      6'd5, 6'd6, 6'd7, 6'd8: begin
+      6'd6, 6'd7, 6'd8, 6'd9: begin
         inner_issue = 1'b1;
         inner_kind  = V_A;
-        inner_half  = cycle >= 6'd7;
-        inner_old   = cycle == 6'd6 || cycle == 6'd8;
+        inner_half  = cycle >= 6'd8;
+        inner_old   = cycle == 6'd7 || cycle == 6'd9;
         inner_sum   = inner_old ? 4'd1 : 4'd0;
       end
-      6'd15, 6'd16, 6'd18, 6'd19: begin
+      6'd17, 6'd18, 6'd20, 6'd21: begin
         inner_issue = 1'b1;
         inner_kind  = V_B;
-        inner_half  = cycle >= 6'd18;
-        inner_old   = cycle == 6'd16 || cycle == 6'd19;
+        inner_half  = cycle >= 6'd20;
+        inner_old   = cycle == 6'd18 || cycle == 6'd21;
         inner_sum   = inner_old ? 4'd3 : 4'd2;
       end
-      6'd20, 6'd23: begin
+      6'd22, 6'd25: begin
         inner_issue  = 1'b1;
         inner_kind   = V_K;
-        inner_half   = cycle == 6'd23;
+        inner_half   = cycle == 6'd25;
         inner_offset = 1'b1;
         inner_sum    = 4'd4;
       end
-      6'd21, 6'd24: begin
+      6'd23, 6'd26: begin
         inner_issue  = 1'b1;
         inner_kind   = V_G;
-        inner_half   = cycle == 6'd24;
+        inner_half   = cycle == 6'd26;
         inner_offset = 1'b1;
         inner_sum    = 4'd5;
       end
-      6'd22, 6'd25: begin
+      6'd24, 6'd27: begin
         inner_issue  = 1'b1;
         inner_kind   = V_G;
-        inner_half   = cycle == 6'd25;
+        inner_half   = cycle == 6'd27;
         inner_old    = 1'b1;
         inner_offset = 1'b1;
         inner_sum    = 4'd6;
       end
-      6'd26, 6'd27, 6'd28, 6'd29: begin
+      6'd28, 6'd29, 6'd31, 6'd32: begin
         inner_issue = 1'b1;
         inner_kind  = V_W;
-        inner_half  = cycle >= 6'd28;
-        inner_old   = cycle == 6'd27 || cycle == 6'd29;
+        inner_half  = cycle >= 6'd31;
+        inner_old   = cycle == 6'd29 || cycle == 6'd32;
         inner_sum   = inner_old ? 4'd8 : 4'd7;
       end
       default: begin
--- a/rtl/trainer/ec_trainer_mac.sv
+++ b/rtl/trainer/ec_trainer_mac.sv
@@ -58,12 +58,13 @@
     end
   end
 
-  // Multiply
+  // Partial products of the low and high half of operand b
   logic               issue_1;
   logic               first_1;
   logic               last_1;
   logic               negate_1;
-  logic signed [63:0] product_1;
+  logic signed [47:0] partial_low_1;
+  logic signed [47:0] partial_high_1;
   logic signed [31:0] init_1;
   logic [5:0]         init_shift_1;
   logic [4:0]         round_1;
@@ -71,25 +72,62 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      issue_1  <= 1'b0;
-      first_1  <= 1'b0;
-      last_1   <= 1'b0;
-      negate_1 <= 1'b0;
-      product_1 <= '0;
-      init_1   <= '0;
-      init_shift_1 <= '0;
-      round_1  <= '0;
-      tag_1    <= '0;
+      issue_1        <= 1'b0;
+      first_1        <= 1'b0;
+      last_1         <= 1'b0;
+      negate_1       <= 1'b0;
+      partial_low_1  <= '0;
+      partial_high_1 <= '0;
+      init_1         <= '0;
+      init_shift_1   <= '0;
+      round_1        <= '0;
+      tag_1          <= '0;
     end else begin
-      issue_1  <= issue_0;
-      first_1  <= first_0;
-      last_1   <= last_0;
-      negate_1 <= negate_0;
-      product_1 <= 64'(a_0) * 64'(b_0);
-      init_1   <= init_0;
-      init_shift_1 <= init_shift_0;
-      round_1  <= round_0;
-      tag_1    <= tag_0;
+      issue_1        <= issue_0;
+      first_1        <= first_0;
+      last_1         <= last_0;
+      negate_1       <= negate_0;
+      partial_low_1  <= 48'(a_0) * 48'($signed({1'b0, b_0[15:0]}));
+      partial_high_1 <= 48'(a_0) * 48'($signed(b_0[31:16]));
+      init_1         <= init_0;
+      init_shift_1   <= init_shift_0;
+      round_1        <= round_0;
+      tag_1          <= tag_0;
+    end
+  end
+
+  // Sum the partial products
+  logic               issue_2;
+  logic               first_2;
+  logic               last_2;
+  logic               negate_2;
+  logic signed [63:0] product_2;
+  logic signed [31:0] init_2;
+  logic [5:0]         init_shift_2;
+  logic [4:0]         round_2;
+  logic [4:0]         tag_2;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      issue_2      <= 1'b0;
+      first_2      <= 1'b0;
+      last_2       <= 1'b0;
+      negate_2     <= 1'b0;
+      product_2    <= '0;
+      init_2       <= '0;
+      init_shift_2 <= '0;
+      round_2      <= '0;
+      tag_2        <= '0;
+    end else begin
+      issue_2      <= issue_1;
+      first_2      <= first_1;
+      last_2       <= last_1;
+      negate_2     <= negate_1;
+      product_2    <= (64'(partial_high_1) <<< 16) + 64'(partial_low_1);
+      init_2       <= init_1;
+      init_shift_2 <= init_shift_1;
+      round_2      <= round_1;
+      tag_2        <= tag_1;
     end
   end
 
@@ -97,36 +135,36 @@
   // of a chain also adds half an output LSB, so the result needs no rounding
   // adder. The bit is free because every start value is shifted at least as
   // far as the result.
-  logic signed [ACCUMULATOR-1:0] acc_2;
+  logic signed [ACCUMULATOR-1:0] acc_3;
   logic signed [ACCUMULATOR-1:0] base;
   logic signed [ACCUMULATOR-1:0] addend;
 
   always_comb begin
-    if (first_1) begin
-      base = (ACCUMULATOR'(init_1) <<< init_shift_1) | (ACCUMULATOR'(1) << (round_1 - 5'd1));
+    if (first_2) begin
+      base = (ACCUMULATOR'(init_2) <<< init_shift_2) | (ACCUMULATOR'(1) << (round_2 - 5'd1));
     end else begin
-      base = acc_2;
+      base = acc_3;
     end
-    addend = ACCUMULATOR'(product_1) ^ {ACCUMULATOR{negate_1}};
+    addend = ACCUMULATOR'(product_2) ^ {ACCUMULATOR{negate_2}};
   end
 
-  logic                  last_2;
-  logic [4:0]            round_2;
-  logic [4:0]            tag_2;
+  logic                  last_3;
+  logic [4:0]            round_3;
+  logic [4:0]            tag_3;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      last_2  <= 1'b0;
-      acc_2   <= '0;
-      round_2 <= '0;
-      tag_2   <= '0;
+      last_3  <= 1'b0;
+      acc_3   <= '0;
+      round_3 <= '0;
+      tag_3   <= '0;
     end else begin
-      last_2 <= issue_1 & last_1;
-      if (issue_1) begin
-        acc_2 <= base + addend + ACCUMULATOR'(negate_1);
+      last_3 <= issue_2 & last_2;
+      if (issue_2) begin
+        acc_3 <= base + addend + ACCUMULATOR'(negate_2);
       end
-      round_2 <= round_1;
-      tag_2   <= tag_1;
+      round_3 <= round_2;
+      tag_3   <= tag_2;
     end
   end
 
@@ -134,18 +172,18 @@
   logic signed [ACCUMULATOR-1:0] shifted;
 
   always_comb begin
-    case (round_2)
-      5'd21:   shifted = acc_2 >>> 21;
-      5'd24:   shifted = acc_2 >>> 24;
-      5'd27:   shifted = acc_2 >>> 27;
-      5'd29:   shifted = acc_2 >>> 29;
-      default: shifted = acc_2 >>> 31;
+    case (round_3)
+      5'd21:   shifted = acc_3 >>> 21;
+      5'd24:   shifted = acc_3 >>> 24;
+      5'd27:   shifted = acc_3 >>> 27;
+      5'd29:   shifted = acc_3 >>> 29;
+      default: shifted = acc_3 >>> 31;
     endcase
   end
 
   // Saturate into the destination register of the caller
-  assign result_valid = last_2;
-  assign result_tag   = tag_2;
+  assign result_valid = last_3;
+  assign result_tag   = tag_3;
 
   always_comb begin
     if (shifted > ACCUMULATOR'(32'sh7fffffff)) begin
