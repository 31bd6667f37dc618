--- a/rtl/apb_bridge.v
+++ b/rtl/apb_bridge.v
@@ -33,7 +33,7 @@
     input  wire [19:0]  bist_result
 );
 
-    localparam [31:0] ID_VALUE = 32'h5EA1_0110;
+    localparam [31:0] ID_VALUE = 32'h5EA1_0120;
 
     localparam [1:0] BIST_IDLE    = 2'd0;
     localparam [1:0] BIST_ARM     = 2'd1;
--- a/rtl/core_registers.v
+++ b/rtl/core_registers.v
@@ -24,7 +24,8 @@
     output wire [159:0] init_gain_offset,
     input  wire [159:0] displacement,
     input  wire [159:0] gain_offset,
-    output wire [4:0]   seam_hold
+    output wire [4:0]   seam_hold,
+    output wire         gain_only
 );
 
     localparam [31:0] GAIN_OFFSET_RESET = 32'h0000_1000;
@@ -107,6 +108,17 @@
             seam_hold_q <= apb_wdata[4:0];
     end
 
+    // Gain-only hold, bit 8, written with bits 4:0 and cleared by the core
+    // reset only. It has the gate's enable on the free-running clock.
+    reg        gain_only_q;
+
+    always @(posedge clk) begin
+        if (rst)
+            gain_only_q <= 1'b0;
+        else if (write & is_seam_hold)
+            gain_only_q <= apb_wdata[8];
+    end
+
     // INIT registers, one pair a seam
     wire [31:0] seam_read [0:4];
 
@@ -161,7 +173,7 @@
     // Read data
     wire [31:0] status    = {lines_in, 14'd0, filled, order_error_q};
     wire [31:0] read_data = is_status ? status :
-                            is_seam_hold ? {27'd0, seam_hold_q} :
+                            is_seam_hold ? {23'd0, gain_only_q, 3'd0, seam_hold_q} :
                             seam_page ? seam_read[seam] :
                                         32'd0;
 
@@ -198,5 +210,6 @@
     assign apb_error     = ack_error_q;
     assign core_in_reset = in_reset_q;
     assign seam_hold     = seam_hold_q;
+    assign gain_only     = gain_only_q;
 
 endmodule
--- a/rtl/engine.v
+++ b/rtl/engine.v
@@ -41,6 +41,7 @@
     output wire [159:0]        displacement,
     input  wire [4:0]          seam_hold,
     output wire                line_held,
+    input  wire                gain_only,
     output wire [2:0]          current_seam,
     input  wire [15:0]         current_gain,
     input  wire [15:0]         current_offset,
@@ -131,6 +132,7 @@
         .init_displacement (init_displacement),
         .seam_hold         (seam_hold),
         .line_held         (line_held),
+        .gain_only         (gain_only),
         .seam_done         (seam_done),
         .engine_idle       (engine_idle),
         .current_seam      (current_seam),
--- a/rtl/engine_sequencer.v
+++ b/rtl/engine_sequencer.v
@@ -19,6 +19,7 @@
     input  wire [159:0] init_displacement,
     input  wire [4:0]   seam_hold,
     output reg          line_held,
+    input  wire         gain_only,
 
     output reg  [4:0]   seam_done,
     output reg          engine_idle,
@@ -255,13 +256,26 @@
             line_held <= hold_all[current_seam];
     end
 
+    // gain_only is sampled with the hold bit and travels with the line. A
+    // held line with it set keeps only its gain and offset: the displacement
+    // side sees hold_displacement, and the gain side keeps seeing line_held.
+    reg        line_gain_only;
+    wire       hold_displacement = line_held & ~line_gain_only;
+
+    always @(posedge clk) begin
+        if (rst)
+            line_gain_only <= 1'b0;
+        else if (start_seam)
+            line_gain_only <= gain_only;
+    end
+
     genvar seam;
     generate
         for (seam = 0; seam < 5; seam = seam + 1) begin : g_seam
             reg  [15:0] dx_q;
             reg  [15:0] dy_q;
             wire        load = (~filled_q & ~seam_hold[seam]) |
-                               (final_update & (current_seam == seam) & ~line_held);
+                               (final_update & (current_seam == seam) & ~hold_displacement);
             wire        seam_clk;
 
             clock_gate u_seam_gate (
@@ -291,7 +305,7 @@
     wire [15:0]  stored_dx = displacement_all[current_seam * 32 +: 16];
     wire [15:0]  stored_dy = displacement_all[current_seam * 32 + 16 +: 16];
     wire        update    = start_seam | solver_valid;
-    wire        use_stored = start_seam | (final_update & line_held);
+    wire        use_stored = start_seam | (final_update & hold_displacement);
     wire [15:0] source_dx = use_stored ? stored_dx : solver_dx;
     wire [15:0] source_dy = use_stored ? stored_dy : solver_dy;
     wire [3:0]  count_next = start_seam ? 4'd0 : solver_count_q + 4'd1;
--- a/rtl/seam_aligner.v
+++ b/rtl/seam_aligner.v
@@ -204,6 +204,7 @@
     wire [15:0]     current_offset;
     wire [4:0]      seam_hold;
     wire            line_held;
+    wire            gain_only;
     wire            engine_idle;
     wire            output_room;
     wire            output_empty;
@@ -249,6 +250,7 @@
         .displacement      (displacement),
         .seam_hold         (seam_hold),
         .line_held         (line_held),
+        .gain_only         (gain_only),
         .current_seam      (current_seam),
         .current_gain      (current_gain),
         .current_offset    (current_offset),
@@ -426,6 +428,7 @@
         .displacement      (displacement),
         .gain_offset       (gain_offset),
         .seam_hold         (seam_hold),
+        .gain_only         (gain_only),
         .order_error       (order_error),
         .lines_in          (lines_in),
         .filled            (filled)
