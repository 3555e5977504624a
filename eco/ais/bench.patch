diff -ru a/tb/ipoh_txf_tb.sv b/tb/ipoh_txf_tb.sv
--- a/tb/ipoh_txf_tb.sv
+++ b/tb/ipoh_txf_tb.sv
@@ -160,14 +160,14 @@
   } setting_t;
 
   setting_t settings[$];
-  logic [5:0] base_control = CONTROL_RESET;
+  control_t base_control = CONTROL_RESET;
   logic [23:0] base_mask = '0;
 
   // REGISTER SHADOW IN COMMAND ORDER
-  logic [5:0] shadow_control = CONTROL_RESET;
+  control_t shadow_control = CONTROL_RESET;
   logic [23:0] shadow_mask = '0;
   bit control_has_other = 1'b0;
-  logic [5:0] control_other = '0;
+  control_t control_other = '0;
   bit mask_has_other = 1'b0;
   logic [23:0] mask_other = '0;
   bit shadow_error = 1'b0;
@@ -287,11 +287,13 @@
   int candidate_count = 0;
   bit candidate_alive [CANDIDATES];
   int candidate_applied [CANDIDATES];
-  logic [5:0] candidate_control [CANDIDATES];
+  control_t candidate_control [CANDIDATES];
   logic [23:0] candidate_mask [CANDIDATES];
   bit candidate_page [CANDIDATES];
   logic [383:0] candidate_b2 [CANDIDATES][GROUPS];
   longint idle_words_bad = 0;
+  longint ais_frames = 0;
+  bit frame_ais = 1'b0;
 
   // OHP SIDE MONITOR
   always @(ohp_in_ready or ohp_rd_valid) begin
@@ -440,7 +442,7 @@
           if (settings[i].index == REG_CONTROL) begin
             if (control_has_other) fail("bench: two uncertain CONTROL writes");
             control_has_other = 1'b1;
-            control_other = previous_value[5:0];
+            control_other = previous_value[6:0];
           end else begin
             if (mask_has_other) fail("bench: two uncertain MASK writes");
             mask_has_other = 1'b1;
@@ -485,8 +487,8 @@
     case (index)
       REG_CONTROL: begin
         control_accepted = now;
-        add_setting(index, {26'h0, value[5:0]}, now);
-        shadow_control = value[5:0];
+        add_setting(index, 32'(value[6:0]), now);
+        shadow_control = value[6:0];
         control_has_other = 1'b0;
       end
       REG_MASK: begin
@@ -519,9 +521,9 @@
     case (index)
       REG_ID: reply.value = ID_VALUE;
       REG_CONTROL: begin
-        reply.value = {26'h0, shadow_control};
+        reply.value = 32'(shadow_control);
         reply.has_other = control_has_other;
-        reply.other = {26'h0, control_other};
+        reply.other = 32'(control_other);
       end
       REG_MASK: begin
         reply.value = {8'h0, shadow_mask};
@@ -878,11 +880,11 @@
   endfunction
 
   // FRAME SETTINGS
-  function automatic void settings_after(int count, output logic [5:0] control, output logic [23:0] mask);
+  function automatic void settings_after(int count, output control_t control, output logic [23:0] mask);
     control = base_control;
     mask = base_mask;
     for (int i = 0; i < count; i++) begin
-      if (settings[i].index == REG_CONTROL) control = settings[i].value[5:0];
+      if (settings[i].index == REG_CONTROL) control = settings[i].value[6:0];
       else mask = settings[i].value[23:0];
     end
   endfunction
@@ -917,13 +919,13 @@
 
   function automatic void absorb(int count);
     for (int i = 0; i < count; i++) begin
-      if (settings[0].index == REG_CONTROL) base_control = settings[0].value[5:0];
+      if (settings[0].index == REG_CONTROL) base_control = settings[0].value[6:0];
       else base_mask = settings[0].value[23:0];
       void'(settings.pop_front());
     end
   endfunction
 
-  function automatic bit choose_page(logic [5:0] control, bit consecutive);
+  function automatic bit choose_page(control_t control, bit consecutive);
     if (!control[PAGE_MODE] || !consecutive || !previous_page_mode) return control[PAGE_SELECT];
     return !previous_page;
   endfunction
@@ -931,7 +933,7 @@
   function automatic void start_frame(longint t, bit consecutive);
     int low;
     int high;
-    logic [5:0] control;
+    control_t control;
     logic [23:0] mask;
     frame_window(t, low, high);
     if (high - low + 1 > CANDIDATES) fail("bench: too many settings in flight at a frame start");
@@ -983,7 +985,7 @@
     int low;
     int high;
     int chosen;
-    logic [5:0] control;
+    control_t control;
     logic [23:0] mask;
     frame_window(t, low, high);
     chosen = -1;
@@ -1019,6 +1021,15 @@
     for (int g = 0; g < GROUPS; g++) next_b2[g] = candidate_b2[best][g];
     previous_page = candidate_page[best];
     previous_page_mode = candidate_control[best][PAGE_MODE];
+    frame_ais = candidate_control[best][AIS_LINE];
+
+    // Every B2 group of an AIS frame folds an odd count of all-ones words.
+    if (frame_ais) begin
+      ais_frames++;
+      for (int g = 0; g < GROUPS; g++) begin
+        if (next_b2[g] != '1) fail($sformatf("frame %0d: B2 group %0d over the AIS frame is not all ones", frames_started - 1, g));
+      end
+    end
     if (digest_on) $display("DIGEST %0d %016h", frames_completed, frame_digest);
     frames_completed++;
     line_state = LINE_BOUNDARY;
@@ -1042,7 +1053,7 @@
   // B2 leaves the accumulators only through the copy at each group's last update, after 800 reads of the
   // group in every frame. An accumulator bit inverted on every read cancels over that even count, so no input can show it.
   function automatic void toh_expect(int c, int row, int column, output logic [383:0] expect_word, output logic [383:0] other_word, output logic [5:0] other_chunks);
-    logic [5:0] control;
+    control_t control;
     logic [7:0] a_mask;
     logic [7:0] b1_mask;
     logic [7:0] b2_mask;
@@ -1160,7 +1171,11 @@
     dead_expect = '0;
     for (int c = 0; c < candidate_count; c++) begin
       if (!candidate_alive[c]) continue;
-      if (spe_slot) begin
+      if (candidate_control[c][AIS_LINE] && (spe_slot || row >= 3)) begin
+        expect_word = '1;
+        other_word = '1;
+        other_chunks = '0;
+      end else if (spe_slot) begin
         expect_word = pre_spe;
         other_word = pre_spe;
         other_chunks = '0;
@@ -1209,11 +1224,11 @@
 
   // The first frame must start within START_LIMIT cycles of the enable reaching the register.
   function automatic void idle_checks(longint t);
-    logic [5:0] control;
+    control_t control;
     control = base_control;
     foreach (settings[i]) begin
       if (reach_bound(i) < 0 || reach_bound(i) + START_LIMIT >= t) break;
-      if (settings[i].index == REG_CONTROL) control = settings[i].value[5:0];
+      if (settings[i].index == REG_CONTROL) control = settings[i].value[6:0];
     end
     if (control[TX_ENABLE] && !start_late_reported) begin
       fail("no line_fp 64 cycles after transmit enable was set");
@@ -1296,8 +1311,8 @@
     @(posedge ohp_clk);
   endtask
 
-  task automatic set_control(logic [5:0] control);
-    host.send_write(REG_CONTROL, {26'h0, control});
+  task automatic set_control(control_t control);
+    host.send_write(REG_CONTROL, 32'(control));
     host.send_read(REG_CONTROL);
     host_drain();
   endtask
@@ -1389,7 +1404,18 @@
   task automatic test_workload();
     realtime span;
     longint low_start;
+    string ais_text;
+    int ais_first;
+    int ais_count;
     digest_on = 1'b1;
+    ais_first = 0;
+    ais_count = 0;
+    if ($value$plusargs("ais=%s", ais_text)) begin
+      if ($sscanf(ais_text, "%d:%d", ais_first, ais_count) != 2 || ais_first < 1 || ais_count < 1) begin
+        fail($sformatf("bench: +ais=%s is not FIRST:COUNT with FIRST and COUNT at least 1", ais_text));
+        ais_count = 0;
+      end
+    end
     low_start = ready_low_cycles;
     host.load_page(0);
     host.load_page(1);
@@ -1399,11 +1425,21 @@
     host.send_write(REG_MASK, 32'h0000_0000);
     host.send_read(REG_CONTROL);
     host_drain();
+
+    // line AIS from frame ais_first for ais_count frames, each write in the middle of the frame before
+    if (ais_count > 0) begin
+      wait_frame(ais_first - 1, 4 * ROW_WORDS);
+      set_control(7'h47);
+      wait_frame(ais_first + ais_count - 1, 4 * ROW_WORDS);
+      set_control(7'h07);
+    end
+
     wait_frame(3, 0);
     span = fp_times[3] - fp_times[0];
     $display("FIGURE line_gbps %0.3f", 384.0 * 3.0 * FRAME_WORDS / span);
     $display("FIGURE frame_cycles %0d", frame_length);
     $display("FIGURE latency_cycles %0d", latency_seen);
+    if (ais_count > 0) wait_frame(ais_first + ais_count + 1, 0);
   endtask
 
   task automatic test_reset_tx();
@@ -1460,6 +1496,17 @@
     // LINE AFTER THE RESETS
     set_control(6'h03);
     wait_frame(frames_started + 1, 6 * ROW_WORDS);
+
+    // RESET IN AN AIS FRAME
+    // tx_rst_n clears ais_line with the rest of CONTROL, and the next start sends its first frame as usual.
+    set_control(7'h43);
+    wait_frame(frames_started, 3000);
+    if (frame_ais_now() != 1) fail("frame cut by tx_rst_n was not an AIS frame");
+    reset_pulse(1'b1, 1'b0);
+    host.send_read(REG_CONTROL);
+    host_drain();
+    set_control(6'h03);
+    wait_frame(frames_started, 6 * ROW_WORDS);
   endtask
 
   task automatic test_reset_ohp();
@@ -1617,10 +1664,26 @@
     host.send_read(REG_MASK);
     host_drain();
     wait_frame(2, 6 * ROW_WORDS);
+
+    // LINE AIS HELD FOR TWO FRAMES WITH EVERY MASK
+    // Frames 3 and 4 are AIS frames. Frame 5 carries B1 over frame 4 and B2 of 0xFF, each XOR a new mask.
+    host.send_write(REG_CONTROL, 32'h0000_0043);
+    host.send_write(REG_MASK, 32'h0066_990F);
+    host.send_read(REG_CONTROL);
+    host.send_read(REG_MASK);
+    host_drain();
+    wait_frame(4, 1000);
+    host.send_write(REG_CONTROL, 32'h0000_0003);
+    host.send_write(REG_MASK, 32'h0024_4200);
+    host.send_read(REG_CONTROL);
+    host.send_read(REG_MASK);
+    host_drain();
+    wait_frame(6, 0);
   endtask
 
   task automatic test_sources();
     longint boundary;
+    longint first;
     host.load_page(0);
     host.load_page(1);
     set_control(6'h03);
@@ -1650,6 +1713,71 @@
     host_drain();
 
     wait_frame(4, 0);
+    set_control(7'h03);
+    ais_sweep();
+
+    // LINE AIS WITH BOTH SOURCES FROM THE TEMPLATE
+    // The AIS frame takes B1 from the page, the frame after it takes B1 and B2 from the page, each XOR its mask.
+    first = frames_started - 1;
+    wait_frame(first, 3000);
+    host.send_write(REG_MASK, 32'h005A_A500);
+    set_control(7'h73);
+    wait_frame(first + 1, 3000);
+    set_control(7'h33);
+    wait_frame(first + 2, 3000);
+    set_control(7'h03);
+    wait_frame(first + 3, 0);
+  endtask
+
+  // ais_line of the frame in progress once the words sent so far leave one choice, else -1
+  function automatic int frame_ais_now();
+    int value;
+    value = -1;
+    for (int c = 0; c < candidate_count; c++) begin
+      if (!candidate_alive[c]) continue;
+      if (value >= 0 && value != int'(candidate_control[c][AIS_LINE])) return -1;
+      value = int'(candidate_control[c][AIS_LINE]);
+    end
+    return value;
+  endfunction
+
+  // Set ais_line at one frame end and clear it at the next, each write accepted at the same offset from the
+  // line_fp. Offsets from -16 to -10 bring the write to the registers around the cut of the frame set, so both
+  // outcomes must occur there, and each must switch whole frames.
+  task automatic ais_sweep();
+    int offsets [$];
+    longint boundary;
+    longint current;
+    int outcome;
+    int near_applied;
+    int near_waited;
+    string verdict;
+    control_t control;
+    offsets = '{-300, -16, -15, -14, -13, -12, -11, -10, 8};
+    near_applied = 0;
+    near_waited = 0;
+    foreach (offsets[i]) begin
+      for (int step = 0; step < 2; step++) begin
+        control = (step == 0) ? 7'h43 : 7'h03;
+        current = frames_started - 1;
+        wait_frame(current, FRAME_WORDS - 600);
+        boundary = last_fp_cycle + FRAME_WORDS;
+        timed_write(REG_CONTROL, 32'(control), boundary + offsets[i]);
+        host_drain();
+        wait_frame(current + 1, 2 * TOH_WORDS);
+        outcome = frame_ais_now();
+        if (outcome == int'(control[AIS_LINE])) verdict = "applies at F";
+        else verdict = "applies from the next frame";
+        $display("sources: ais_line %0d accepted at F%s, %s", control[AIS_LINE], relative(control_accepted - boundary), verdict);
+        if (offsets[i] >= -SETTING_LEAD && offsets[i] < 0) begin
+          if (outcome == int'(control[AIS_LINE])) near_applied++;
+          else near_waited++;
+        end
+      end
+    end
+    if (near_applied == 0 || near_waited == 0) begin
+      fail($sformatf("bench: AIS writes near the frame set applied %0d times and waited %0d times, so the sweep missed the cut", near_applied, near_waited));
+    end
   endtask
 
   task automatic test_pages();
@@ -1726,12 +1854,32 @@
     host.send_read(REG_CONTROL);
     host_drain();
     wait_frame(6, 0);
+
+    // LINE AIS WITH ALTERNATING PAGES
+    // Frames 7 and 8 are AIS frames on pages 1 and 0, and frame 9 is sent as usual on page 1. Row 6 of page 1,
+    // written in frame 7, must show in frame 9 only.
+    wait_frame(6, 3000);
+    set_control(7'h4F);
+    wait_frame(7, 3000);
+    host.send_row(1, 5, 3);
+    host.send_write(REG_MASK, 32'h0);
+    host.send_read(REG_ID);
+    host_drain();
+    wait_frame(8, 3000);
+    set_control(7'h0F);
+    wait_frame(10, 0);
   endtask
 
   task automatic test_noscramble();
     host.load_page(0);
     set_control(6'h01);
     wait_frame(1, 6 * ROW_WORDS);
+
+    // LINE AIS WITH THE SCRAMBLER OFF
+    set_control(7'h41);
+    wait_frame(2, 6 * ROW_WORDS);
+    set_control(7'h01);
+    wait_frame(4, 0);
   endtask
 
   task automatic test_underrun();
@@ -1777,6 +1925,22 @@
     host.send_read(REG_STATUS);
     host_drain();
     wait_frame(2, 6 * ROW_WORDS);
+
+    // FRAME 3: UNDERRUNS IN AN AIS FRAME
+    // The line is all ones there anyway, but the underrun bit must still be set.
+    slots = '{0, 700, 1391, 5000, 5001, 5002, 12527};
+    foreach (slots[i]) underrun_plan[3 * SPE_WORDS + slots[i]] = 1'b1;
+    set_control(7'h43);
+    underrun_active = 1'b1;
+    wait_frame(3, 6 * ROW_WORDS);
+    set_control(7'h03);
+    wait_frame(4, 200);
+    underrun_active = 1'b0;
+    host.send_read(REG_STATUS);
+    host.send_write(REG_STATUS, 32'h1);
+    host.send_read(REG_STATUS);
+    host_drain();
+    wait_frame(5, 0);
   endtask
 
   task automatic test_packets();
@@ -1905,6 +2069,15 @@
     host.send_read(REG_MASK);
     host_drain();
 
+    // AIS BIT ACROSS EACH RESET
+    // CONTROL holds 0x42, so ais_line is set while the line is idle. Only tx_rst_n clears it.
+    reset_pulse(1'b0, 1'b1);
+    host.send_read(REG_CONTROL);
+    host_drain();
+    reset_pulse(1'b1, 1'b0);
+    host.send_read(REG_CONTROL);
+    host_drain();
+
     set_control(6'h03);
     wait_frame(1, 2 * ROW_WORDS);
   endtask
@@ -1956,17 +2129,17 @@
 
   // Stop at the end of the frame in progress and set tx_enable again, accepted offset cycles after F, the
   // line_fp position that the stop skips. A set accepted after F must not apply to the frame at F.
-  task automatic restart_at(int offset, logic [5:0] control, logic [23:0] mask);
+  task automatic restart_at(int offset, control_t control, logic [23:0] mask);
     longint boundary;
     longint current;
     current = frames_started - 1;
     wait_frame(current, FRAME_WORDS - 1800);
     boundary = last_fp_cycle + FRAME_WORDS;
-    timed_write(REG_CONTROL, {26'h0, control & ~6'h01}, boundary - 1500);
+    timed_write(REG_CONTROL, 32'(control & ~7'h01), boundary - 1500);
     host.send_write(REG_MASK, {8'h0, mask});
     host.send_read(REG_MASK);
     host_drain();
-    timed_write(REG_CONTROL, {26'h0, control}, boundary + offset);
+    timed_write(REG_CONTROL, 32'(control), boundary + offset);
     host_drain();
     wait_frame(current + 1, 4 * ROW_WORDS + GROUPS);
     if (last_fp_cycle == boundary) begin
@@ -2029,7 +2202,7 @@
     // to more than 20 cycles after it. The port shows where the frame set lies: the last offset that runs on.
     for (int offset = -16; offset <= 10; offset++) begin
       logic [23:0] mask;
-      logic [5:0] control;
+      control_t control;
       mask = (offset % 6 == 0) ? 24'h0 : {8'h3C ^ 8'(offset), 8'hA5 ^ 8'(offset), 8'(offset & 8'h0F)};
       control = (offset % 8 == 4) ? 6'h01 : 6'h03;
       restart_at(offset, control, mask);
@@ -2068,6 +2241,22 @@
     end
     set_control(6'h03);
     wait_frame(frames_started, 6 * ROW_WORDS);
+
+    // LINE AIS FROM THE START
+    // tx_enable and ais_line in one write give an AIS frame first, which a stop then ends. The idle line after it
+    // stays zero, and the next start sends B1 and B2 of zero, not the all-ones B2 of the AIS frame.
+    wait_frame(frames_started - 1, 3000);
+    set_control(7'h02);
+    wait_idle();
+    wait_tx(500);
+    set_control(7'h43);
+    wait_frame(frames_started, 3000);
+    set_control(7'h42);
+    wait_idle();
+    if (!frame_ais) fail("first frame after tx_enable and ais_line in one write was not an AIS frame");
+    wait_tx(500);
+    set_control(7'h03);
+    wait_frame(frames_started, 6 * ROW_WORDS);
   endtask
 
   // WATCHDOG
@@ -2142,6 +2331,8 @@
       "workload": watchdog_us = 1000.0;
       "reset_min": watchdog_us = 1500.0;
       "enable": watchdog_us = 6000.0;
+      "sources": watchdog_us = 4500.0;
+      "pages": watchdog_us = 2000.0;
       default: watchdog_us = 1200.0;
     endcase
 
@@ -2192,8 +2383,8 @@
     wait_tx(4);
     if (replies.size() != 0) fail($sformatf("%0d reads never answered", replies.size()));
     $display("FIGURE cycles %0d", tx_cycle);
-    $display("run %s: %0d frames checked, %0d beats, %0d replies, %0d packets cut by tx_rst_n, %0d errors",
-             test_name, frames_completed, beats_accepted, replies_taken, packets_cut, errors);
+    $display("run %s: %0d frames checked, %0d with line AIS, %0d beats, %0d replies, %0d packets cut by tx_rst_n, %0d errors",
+             test_name, frames_completed, ais_frames, beats_accepted, replies_taken, packets_cut, errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
diff -ru a/tb/txf_tb_pkg.sv b/tb/txf_tb_pkg.sv
--- a/tb/txf_tb_pkg.sv
+++ b/tb/txf_tb_pkg.sv
@@ -18,7 +18,8 @@
   localparam logic [7:0] REG_STATUS = 8'd3;
   localparam logic [7:0] REG_FRAME_COUNT = 8'd4;
   localparam logic [31:0] ID_VALUE = 32'h0768_0100;
-  localparam logic [5:0] CONTROL_RESET = 6'h02;
+  typedef logic [6:0] control_t;
+  localparam control_t CONTROL_RESET = 7'h02;
   localparam logic [31:0] LOST_READ = 32'hBAD0_BAD0;
 
   // CONTROL FIELDS
@@ -28,6 +29,7 @@
   localparam int PAGE_SELECT = 3;
   localparam int B1_SOURCE = 4;
   localparam int B2_SOURCE = 5;
+  localparam int AIS_LINE = 6;
 
   // OPCODES
   localparam logic [3:0] OP_TEMPLATE = 4'd1;
