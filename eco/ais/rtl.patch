diff -ru a/rtl/ipoh_txf.sv b/rtl/ipoh_txf.sv
--- a/rtl/ipoh_txf.sv
+++ b/rtl/ipoh_txf.sv
@@ -65,6 +65,7 @@
     logic         page_select;
     logic         b1_source;
     logic         b2_source;
+    logic         ais_line;
     logic [7:0]   a1a2_mask;
     logic [7:0]   b1_mask;
     logic [7:0]   b2_mask;
@@ -89,6 +90,7 @@
     logic [7:0]   frame_a1a2_mask;
     logic [7:0]   frame_b1_mask;
     logic [7:0]   frame_b2_mask;
+    logic         select_ais;
     logic         b2_update;
     logic [3:0]   b2_group;
     logic         b2_first;
@@ -246,6 +248,7 @@
         .page_select     (page_select),
         .b1_source       (b1_source),
         .b2_source       (b2_source),
+        .ais_line        (ais_line),
         .a1a2_mask       (a1a2_mask),
         .b1_mask         (b1_mask),
         .b2_mask         (b2_mask)
@@ -261,6 +264,7 @@
         .page_select     (page_select),
         .b1_source       (b1_source),
         .b2_source       (b2_source),
+        .ais_line        (ais_line),
         .a1a2_mask_in    (a1a2_mask),
         .b1_mask_in      (b1_mask),
         .b2_mask_in      (b2_mask),
@@ -284,6 +288,7 @@
         .frame_a1a2_mask (frame_a1a2_mask),
         .frame_b1_mask   (frame_b1_mask),
         .frame_b2_mask   (frame_b2_mask),
+        .select_ais      (select_ais),
         .b2_update       (b2_update),
         .b2_group        (b2_group),
         .b2_first        (b2_first),
@@ -358,6 +363,8 @@
         .b1_computed   (b1_computed),
         .spe_word      (spe_word),
         .spe_fill      (spe_fill),
+        .ais           (select_ais),
+        .line_slot     (b2_update),
         .template_word (template_word),
         .insert_data   (insert_data)
     );
diff -ru a/rtl/txf_frame_timer.sv b/rtl/txf_frame_timer.sv
--- a/rtl/txf_frame_timer.sv
+++ b/rtl/txf_frame_timer.sv
@@ -8,6 +8,7 @@
     input  logic       page_select,
     input  logic       b1_source,
     input  logic       b2_source,
+    input  logic       ais_line,
     input  logic [7:0] a1a2_mask_in,       // mask register
     input  logic [7:0] b1_mask_in,
     input  logic [7:0] b2_mask_in,
@@ -31,6 +32,7 @@
     output logic [7:0] frame_a1a2_mask,
     output logic [7:0] frame_b1_mask,
     output logic [7:0] frame_b2_mask,
+    output logic       select_ais,         // stage D, in step with the inserter's selects
     output logic       b2_update,          // stage D
     output logic [3:0] b2_group,
     output logic       b2_first,
@@ -140,6 +142,7 @@
     logic frame_page;
     logic frame_alternate;
     logic frame_b2_source;
+    logic frame_ais;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -148,6 +151,7 @@
             frame_alternate <= 1'b0;
             frame_b1_source <= 1'b0;
             frame_b2_source <= 1'b0;
+            frame_ais       <= 1'b0;
             frame_a1a2_mask <= '0;
             frame_b1_mask   <= '0;
             frame_b2_mask   <= '0;
@@ -157,6 +161,7 @@
             frame_alternate <= page_mode;
             frame_b1_source <= b1_source;
             frame_b2_source <= b2_source;
+            frame_ais       <= ais_line;
             frame_a1a2_mask <= a1a2_mask_in;
             frame_b1_mask   <= b1_mask_in;
             frame_b2_mask   <= b2_mask_in;
@@ -241,6 +246,18 @@
     assign slot_b1       = slot_c.b1;
     assign slot_b2       = slot_c.b2;
 
+    // LINE AIS
+    // The frame set is taken three slots before the frame's first word reaches the inserter's
+    // select stage, so the AIS flag is copied again when that word gets there. The last slots of
+    // the frame before are then never forced, and those of the last AIS frame always are.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            select_ais <= 1'b0;
+        end else if (slot_c.late.first) begin
+            select_ais <= frame_ais;
+        end
+    end
+
     assign b2_update     = slot_d.b2_update;
     assign b2_group      = slot_d.group;
     assign b2_first      = slot_d.b2_first;
diff -ru a/rtl/txf_inserter.sv b/rtl/txf_inserter.sv
--- a/rtl/txf_inserter.sv
+++ b/rtl/txf_inserter.sv
@@ -15,6 +15,8 @@
     input  logic [7:0]   b1_computed,
     input  logic [383:0] spe_word,
     input  logic         spe_fill,         // SPE slot without a valid word
+    input  logic         ais,              // line AIS, select stage
+    input  logic         line_slot,        // slot outside the section overhead, select stage
     input  logic [383:0] template_word,
     output logic [383:0] insert_data
 );
@@ -71,11 +73,16 @@
     end
 
     // LANE MUXES
-    // An SPE slot without a valid word is sent as all ones.
+    // An SPE slot without a valid word is sent as all ones. Line AIS sends every slot outside the
+    // section overhead the same way, through the SPE fill and take terms.
+    logic         fill_ones;
+    logic         take_lanes;
     logic [383:0] spe_lanes;
     logic [383:0] lane_data;
 
-    assign spe_lanes = (spe_word | {384{spe_fill}}) & {384{take_spe}};
+    assign fill_ones  = spe_fill || ais;
+    assign take_lanes = take_spe || (ais && line_slot);
+    assign spe_lanes  = (spe_word | {384{fill_ones}}) & {384{take_lanes}};
 
     assign lane_data[383 -: 8] = spe_lanes[383 -: 8]
                                | ((template_word[383 -: 8] ^ first_template_mask) & {8{first_take_template}})
diff -ru a/rtl/txf_regs.sv b/rtl/txf_regs.sv
--- a/rtl/txf_regs.sv
+++ b/rtl/txf_regs.sv
@@ -16,6 +16,7 @@
     output logic        page_select,
     output logic        b1_source,
     output logic        b2_source,
+    output logic        ais_line,
     output logic [7:0]  a1a2_mask,
     output logic [7:0]  b1_mask,
     output logic [7:0]  b2_mask
@@ -27,9 +28,9 @@
     localparam logic [7:0] INDEX_STATUS = 8'd3;
     localparam logic [7:0] INDEX_FRAME_COUNT = 8'd4;
     localparam logic [31:0] ID_VALUE = 32'h0768_0100;
-    localparam logic [5:0] CONTROL_RESET = 6'b000010;    // scrambler on, transmit off
+    localparam logic [6:0] CONTROL_RESET = 7'b0000010;   // scrambler on, transmit off
 
-    logic [5:0]  control;
+    logic [6:0]  control;
     logic [23:0] mask;
     logic        underrun_seen;
     logic        error_seen;
@@ -61,7 +62,7 @@
             mask <= '0;
         end else begin
             if (write_control) begin
-                control <= reg_wr_data[5:0];
+                control <= reg_wr_data[6:0];
             end
 
             if (write_mask) begin
@@ -104,7 +105,7 @@
     always_comb begin
         case (reg_index)
             INDEX_ID: read_word = ID_VALUE;
-            INDEX_CONTROL: read_word = {26'd0, control};
+            INDEX_CONTROL: read_word = {25'd0, control};
             INDEX_MASK: read_word = {8'd0, mask};
             INDEX_STATUS: read_word = {30'd0, error_seen, underrun_seen};
             INDEX_FRAME_COUNT: read_word = frame_count;
@@ -121,6 +122,7 @@
     assign page_select = control[3];
     assign b1_source = control[4];
     assign b2_source = control[5];
+    assign ais_line = control[6];
     assign a1a2_mask = mask[7:0];
     assign b1_mask = mask[15:8];
     assign b2_mask = mask[23:16];
