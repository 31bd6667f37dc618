--- a/rtl/apb_bridge.v
+++ b/rtl/apb_bridge.v
@@ -33,7 +33,7 @@
     input  wire [19:0]  bist_result
 );
 
-    localparam [31:0] ID_VALUE = 32'h5EA1_0100;
+    localparam [31:0] ID_VALUE = 32'h5EA1_0110;
 
     localparam [1:0] BIST_IDLE    = 2'd0;
     localparam [1:0] BIST_ARM     = 2'd1;
--- a/rtl/core_registers.v
+++ b/rtl/core_registers.v
@@ -23,7 +23,8 @@
     output wire [159:0] init_displacement,
     output wire [159:0] init_gain_offset,
     input  wire [159:0] displacement,
-    input  wire [159:0] gain_offset
+    input  wire [159:0] gain_offset,
+    output wire [4:0]   seam_hold
 );
 
     localparam [31:0] GAIN_OFFSET_RESET = 32'h0000_1000;
@@ -68,10 +69,11 @@
 
     wire       is_status       = (apb_addr == 12'h010);
     wire       is_status_clear = (apb_addr == 12'h014);
+    wire       is_seam_hold    = (apb_addr == 12'h018);
     wire [2:0] seam            = apb_addr[6:4];
     wire [1:0] register        = apb_addr[3:2];
     wire       seam_page       = (apb_addr[11:7] == 5'b00010) & (seam < 3'd5) & (apb_addr[1:0] == 2'b00);
-    wire       mapped          = is_status | is_status_clear | seam_page;
+    wire       mapped          = is_status | is_status_clear | is_seam_hold | seam_page;
     wire       access_error    = stale_q | ~mapped;
     wire       write           = access & apb_write & ~access_error;
 
@@ -87,6 +89,24 @@
             order_error_q <= 1'b0;
     end
 
+    // Seam hold, one bit a seam, cleared by the core reset only
+    reg  [4:0] seam_hold_q;
+    wire       seam_hold_clk;
+
+    clock_gate u_seam_hold_gate (
+        .clk         (clk),
+        .enable      (rst | (write & is_seam_hold)),
+        .test_enable (scan_en),
+        .gated_clk   (seam_hold_clk)
+    );
+
+    always @(posedge seam_hold_clk) begin
+        if (rst)
+            seam_hold_q <= 5'd0;
+        else
+            seam_hold_q <= apb_wdata[4:0];
+    end
+
     // INIT registers, one pair a seam
     wire [31:0] seam_read [0:4];
 
@@ -141,6 +161,7 @@
     // Read data
     wire [31:0] status    = {lines_in, 14'd0, filled, order_error_q};
     wire [31:0] read_data = is_status ? status :
+                            is_seam_hold ? {27'd0, seam_hold_q} :
                             seam_page ? seam_read[seam] :
                                         32'd0;
 
@@ -176,5 +197,6 @@
     assign apb_rdata     = ack_rdata_q;
     assign apb_error     = ack_error_q;
     assign core_in_reset = in_reset_q;
+    assign seam_hold     = seam_hold_q;
 
 endmodule
--- a/rtl/engine.v
+++ b/rtl/engine.v
@@ -39,6 +39,8 @@
 
     input  wire [159:0]        init_displacement,
     output wire [159:0]        displacement,
+    input  wire [4:0]          seam_hold,
+    output wire                line_held,
     output wire [2:0]          current_seam,
     input  wire [15:0]         current_gain,
     input  wire [15:0]         current_offset,
@@ -127,6 +129,8 @@
         .output_room       (output_room_q),
         .restart           (restart_q),
         .init_displacement (init_displacement),
+        .seam_hold         (seam_hold),
+        .line_held         (line_held),
         .seam_done         (seam_done),
         .engine_idle       (engine_idle),
         .current_seam      (current_seam),
--- a/rtl/engine_sequencer.v
+++ b/rtl/engine_sequencer.v
@@ -17,6 +17,8 @@
     input  wire         output_room,
     input  wire         restart,
     input  wire [159:0] init_displacement,
+    input  wire [4:0]   seam_hold,
+    output reg          line_held,
 
     output reg  [4:0]   seam_done,
     output reg          engine_idle,
@@ -241,12 +243,25 @@
     reg  [3:0] solver_count_q;
     wire       final_update = solver_valid & (solver_count_q == 4'd8);
 
+    // Each seam samples its hold bit when its line starts, and the bit stays
+    // with that line: a held line is blended at the stored displacement and
+    // leaves the seam's state as it was.
+    wire [7:0] hold_all = {3'b000, seam_hold};
+
+    always @(posedge clk) begin
+        if (rst)
+            line_held <= 1'b0;
+        else if (start_seam)
+            line_held <= hold_all[current_seam];
+    end
+
     genvar seam;
     generate
         for (seam = 0; seam < 5; seam = seam + 1) begin : g_seam
             reg  [15:0] dx_q;
             reg  [15:0] dy_q;
-            wire        load = ~filled_q | (final_update & (current_seam == seam));
+            wire        load = (~filled_q & ~seam_hold[seam]) |
+                               (final_update & (current_seam == seam) & ~line_held);
             wire        seam_clk;
 
             clock_gate u_seam_gate (
@@ -276,8 +291,9 @@
     wire [15:0]  stored_dx = displacement_all[current_seam * 32 +: 16];
     wire [15:0]  stored_dy = displacement_all[current_seam * 32 + 16 +: 16];
     wire        update    = start_seam | solver_valid;
-    wire [15:0] source_dx = start_seam ? stored_dx : solver_dx;
-    wire [15:0] source_dy = start_seam ? stored_dy : solver_dy;
+    wire        use_stored = start_seam | (final_update & line_held);
+    wire [15:0] source_dx = use_stored ? stored_dx : solver_dx;
+    wire [15:0] source_dy = use_stored ? stored_dy : solver_dy;
     wire [3:0]  count_next = start_seam ? 4'd0 : solver_count_q + 4'd1;
     wire [1:0]  next_level = (count_next < 4'd3) ? 2'd2 : ((count_next < 4'd6) ? 2'd1 : 2'd0);
 
--- a/rtl/gain_blend.v
+++ b/rtl/gain_blend.v
@@ -15,6 +15,8 @@
     input  wire                restart,
     input  wire [159:0]        init_gain_offset,
     output wire [159:0]        gain_offset,
+    input  wire [4:0]          seam_hold,
+    input  wire                line_held,
 
     input  wire [2:0]          current_seam,
     output reg  [15:0]         current_gain,
@@ -368,20 +370,23 @@
 
     // Seam state, {offset, gain}
     // The state follows the INIT registers while the committed line is not
-    // filled, and the reset is folded into each seam's gate enable.
+    // filled, unless the seam is held, and the reset is folded into each seam's
+    // gate enable. A held line leaves its seam's state as it was: the engine
+    // starts the next line only after this update, so line_held is still the
+    // held line's bit here.
     wire load = restart | ~line_filled;
 
     genvar seam;
     generate
         for (seam = 0; seam < 5; seam = seam + 1) begin : g_seam
-            wire        update_here = update_valid_q & (update_seam_q == seam);
+            wire        update_here = update_valid_q & (update_seam_q == seam) & ~line_held;
             wire        state_clk;
             reg  [15:0] gain_q;
             reg  [15:0] offset_q;
 
             clock_gate u_state_gate (
                 .clk         (clk),
-                .enable      (rst | load | update_here),
+                .enable      (rst | (load & ~seam_hold[seam]) | update_here),
                 .test_enable (scan_en),
                 .gated_clk   (state_clk)
             );
--- a/rtl/seam_aligner.v
+++ b/rtl/seam_aligner.v
@@ -202,6 +202,8 @@
     wire [2:0]      current_seam;
     wire [15:0]     current_gain;
     wire [15:0]     current_offset;
+    wire [4:0]      seam_hold;
+    wire            line_held;
     wire            engine_idle;
     wire            output_room;
     wire            output_empty;
@@ -245,6 +247,8 @@
         .pyr_q             (pyr_q),
         .init_displacement (init_displacement),
         .displacement      (displacement),
+        .seam_hold         (seam_hold),
+        .line_held         (line_held),
         .current_seam      (current_seam),
         .current_gain      (current_gain),
         .current_offset    (current_offset),
@@ -272,6 +276,8 @@
         .restart          (restart),
         .init_gain_offset (init_gain_offset),
         .gain_offset      (gain_offset),
+        .seam_hold        (seam_hold),
+        .line_held        (line_held),
         .current_seam     (current_seam),
         .current_gain     (current_gain),
         .current_offset   (current_offset),
@@ -419,6 +425,7 @@
         .init_gain_offset  (init_gain_offset),
         .displacement      (displacement),
         .gain_offset       (gain_offset),
+        .seam_hold         (seam_hold),
         .order_error       (order_error),
         .lines_in          (lines_in),
         .filled            (filled)
