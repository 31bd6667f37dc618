--- a/tb/seam_aligner_tb.sv
+++ b/tb/seam_aligner_tb.sv
@@ -32,8 +32,9 @@
     localparam logic [11:0] ADDR_STATUS       = 12'h010;
     localparam logic [11:0] ADDR_STATUS_CLEAR = 12'h014;
     localparam logic [11:0] ADDR_SEAM_HOLD    = 12'h018;
-    localparam logic [31:0] ID_VALUE          = 32'h5EA1_0110;
+    localparam logic [31:0] ID_VALUE          = 32'h5EA1_0120;
     localparam logic [31:0] GAIN_ONE          = 32'h0000_1000;
+    localparam logic [31:0] GAIN_ONLY         = 32'h0000_0100;
 
     localparam logic [31:0] BIST_DONE     = 32'h1;
     localparam logic [31:0] BIST_BUSY     = 32'h2;
@@ -251,15 +252,16 @@
         end
     endtask
 
-    // SEAM_HOLD bits that each line of a held case samples
-    logic [7:0] scene_hold [0:2*MAX_LINES-1];
+    // SEAM_HOLD value that each line of a held case samples
+    logic [11:0] scene_hold [0:2*MAX_LINES-1];
 
     task automatic load_hold(input int slot, input string name);
         for (int n = 0; n < MAX_LINES; n++)
-            scene_hold[slot*MAX_LINES + n] = 8'hFF;
+            scene_hold[slot*MAX_LINES + n] = 12'hFFF;
         $readmemh({cases_dir, "/", name, "/hold.hex"}, scene_hold, slot*MAX_LINES);
         for (int n = 0; n < scene_lines[slot]; n++)
-            if ($isunknown(scene_hold[slot*MAX_LINES + n]) || scene_hold[slot*MAX_LINES + n][7:5] != 3'b000)
+            if ($isunknown(scene_hold[slot*MAX_LINES + n]) || scene_hold[slot*MAX_LINES + n][11:9] != 3'b000
+                    || scene_hold[slot*MAX_LINES + n][7:5] != 3'b000)
                 fail($sformatf("case %s: hold.hex entry %0d missing", name, n));
     endtask
 
@@ -267,6 +269,14 @@
         return scene_hold[slot*MAX_LINES + line][4:0];
     endfunction
 
+    function automatic logic [31:0] scene_hold_word(input int slot, input int line);
+        return {23'h0, scene_hold[slot*MAX_LINES + line][8], 3'h0, scene_hold[slot*MAX_LINES + line][4:0]};
+    endfunction
+
+    function automatic bit scene_gain_only(input int slot, input int line, input int seam);
+        return scene_hold[slot*MAX_LINES + line][seam] && scene_hold[slot*MAX_LINES + line][8];
+    endfunction
+
     function automatic logic [31:0] scene_init_displacement(input int slot, input int seam);
         return scene_init[slot*5 + seam][31:0];
     endfunction
@@ -929,7 +939,7 @@
     // The engine starts seam s as soon as the record of seam s - 1 has been
     // taken, and blends only at the end of the estimate, so a write placed
     // here lands in the middle of seam s's line and must wait for its next one.
-    task automatic write_hold_during(input int epoch, input int line, input int seam, input logic [4:0] bits);
+    task automatic write_hold_during(input int epoch, input int line, input int seam, input logic [31:0] value);
         int previous;
         if (seam < 1 || line < FIRST_ESTIMATED)
             fail($sformatf("SEAM_HOLD change in seam %0d of line %0d cannot be placed", seam, line));
@@ -939,7 +949,7 @@
             fail($sformatf("SEAM_HOLD write for seam %0d of line %0d started late", seam, line));
         while (cycle - record_cycle[previous] < HOLD_WRITE_DELAY)
             @(posedge clk);
-        write_register(ADDR_SEAM_HOLD, {27'h0, bits});
+        write_register(ADDR_SEAM_HOLD, value);
         if (strip_taken > strip_index(epoch, line, seam))
             fail($sformatf("SEAM_HOLD write ended after seam %0d of line %0d had blended", seam, line));
     endtask
@@ -958,6 +968,7 @@
 
     // Every held line of a case reports the state it started from: the record
     // of the line before if that was held too, and its displacement if not.
+    // A gain-only line reports the gain and offset of a held line before it.
     task automatic check_held_records(input int slot, input int epoch);
         for (int n = FIRST_ESTIMATED + 1; n < scene_lines[slot]; n++)
             for (int s = 0; s < 5; s++) begin
@@ -971,7 +982,10 @@
                     continue;
                 record = record_log[record_index(epoch, n, s)];
                 previous = record_log[record_index(epoch, n - 1, s)];
-                if (bits_before[s] ? record !== previous : record[31:0] !== previous[31:0])
+                if (scene_gain_only(slot, n, s)) begin
+                    if (bits_before[s] && record[63:32] !== previous[63:32])
+                        fail($sformatf("gain-only record of seam %0d line %0d is %h after %h", s, n, record[63:0], previous[63:0]));
+                end else if (bits_before[s] ? record !== previous : record[31:0] !== previous[31:0])
                     fail($sformatf("held record of seam %0d line %0d is %h after %h", s, n, record[63:0], previous[63:0]));
             end
     endtask
@@ -979,7 +993,7 @@
     // Seam 2 takes its bit in the middle of its line 44, which is still
     // estimated, and keeps that line's result across the BIST run that follows.
     task automatic hold_seam_2_before_bist(output logic [31:0] displacement, output logic [31:0] gain_offset);
-        write_hold_during(0, FIRST_ESTIMATED + 1, 2, 5'b00100);
+        write_hold_during(0, FIRST_ESTIMATED + 1, 2, 32'h4);
         wait_record(0, FIRST_ESTIMATED + 1, 2);
         read_seam_state(2, displacement, gain_offset);
         if (displacement !== record_log[record_index(0, FIRST_ESTIMATED + 1, 2)][31:0])
@@ -987,8 +1001,9 @@
     endtask
 
     // During the refill after the run seam 2 keeps its state and seam 0 loads the new INIT.
-    task automatic check_held_refill(input int slot, input logic [31:0] displacement, input logic [31:0] gain_offset);
-        expect_register(ADDR_SEAM_HOLD, 32'h4, '1);
+    task automatic check_held_refill(input int slot, input logic [31:0] hold, input logic [31:0] displacement,
+                                     input logic [31:0] gain_offset);
+        expect_register(ADDR_SEAM_HOLD, hold, '1);
         expect_register(displacement_addr(2), displacement, '1);
         expect_register(gain_offset_addr(2), gain_offset, '1);
         expect_register(displacement_addr(0), clamp_displacement(scene_init_displacement(slot, 0)), '1);
@@ -1176,7 +1191,7 @@
         wait_bist_done();
         check_bist_duration("bist_start with seam 2 held");
         check_bist_result(BIST_DONE, 20'h0);
-        check_held_refill(1, held_displacement, held_gain_offset);
+        check_held_refill(1, 32'h4, held_displacement, held_gain_offset);
 
         rx_stop = -1;
         check_first_held_record(held_displacement, held_gain_offset);
@@ -1578,7 +1593,7 @@
         wait_bist_done();
         isp_quiet = 1'b0;
         check_bist_result(BIST_DONE, 20'h0);
-        check_held_refill(1, held_displacement, held_gain_offset);
+        check_held_refill(1, 32'h4, held_displacement, held_gain_offset);
         check_first_held_record(held_displacement, held_gain_offset);
 
         wait_outputs();
@@ -1641,7 +1656,8 @@
     endtask
 
     // The moving scene with the SEAM_HOLD changes of its hold.hex, each written
-    // in the middle of the line before the one that must take it
+    // in the middle of the line before the one that must take it, and then the
+    // gain-only epoch of case gain_held
     task automatic hold_run();
         logic [31:0] held_displacement;
         logic [31:0] held_gain_offset;
@@ -1657,6 +1673,11 @@
         for (int n = 0; n <= FIRST_ESTIMATED; n++)
             if (scene_hold_bits(0, n) != 5'h0)
                 fail($sformatf("case moving: hold.hex holds a seam in line %0d", n));
+
+        // gain_only with no seam bit up to seam 2's line 43, as case gain_held
+        // has it: the refill goes on and the first line is estimated as usual
+        write_register(ADDR_SEAM_HOLD, GAIN_ONLY);
+        expect_register(ADDR_SEAM_HOLD, GAIN_ONLY, '1);
         write_scene_init(0);
         check_loaded_state(0);
         append_reset_prefix(0, 1'b1);
@@ -1745,6 +1766,134 @@
         if (value !== {27'h0, scene_hold_bits(0, lines - 1)})
             fail($sformatf("SEAM_HOLD reads %h at the end", value));
         check_final_state(0, 1'b0);
+
+        gain_only_epoch();
+    endtask
+
+    // Highest seam whose line behaves otherwise under the next value: clear,
+    // held, or held gain-only. A change of gain_only alone is placed in seam 4.
+    function automatic int hold_change_seam(input logic [31:0] value, input logic [31:0] next);
+        for (int s = 4; s >= 0; s--)
+            if (value[s] != next[s] || (value[s] && value[8] != next[8]))
+                return s;
+        return value == next ? -1 : 4;
+    endfunction
+
+    // After the moving scene, a BIST run with seam 2 held gain-only, which
+    // keeps its state, and the fading scene of case gain_held. Seam 2's
+    // gain-only records follow dx and dy with the held gain and offset, and
+    // DISPLACEMENT(2) moves while GAIN_OFFSET(2) does not.
+    task automatic gain_only_epoch();
+        logic [31:0] held_displacement;
+        logic [31:0] held_gain_offset;
+        logic [31:0] displacement;
+        logic [31:0] gain_offset;
+        logic [31:0] hold;
+        logic [31:0] next;
+        logic [66:0] record;
+        int lines;
+        int first_second;
+        int gain_only_lines;
+        int moved;
+        int seam;
+
+        load_scene(1, "gain_held");
+        load_hold(1, "gain_held");
+        lines = scene_lines[1];
+        hold = scene_hold_word(1, 0);
+        if (!hold[2] || !hold[8])
+            fail("case gain_held: seam 2 is not held gain-only in line 0");
+        for (int n = 1; n <= FIRST_ESTIMATED; n++)
+            if (scene_hold_word(1, n) != hold)
+                fail($sformatf("case gain_held: hold.hex changes in line %0d of the refill", n));
+
+        first_second = stream_tail;
+        rx_stop = first_second;
+        append_scene(1, 1);
+        expect_outputs(1, 1, lines - 1);
+
+        // The refill after the run leaves seam 2 alone whatever gain_only says
+        write_register(ADDR_SEAM_HOLD, hold);
+        read_seam_state(2, held_displacement, held_gain_offset);
+        write_scene_init(1);
+        start_bist_register();
+        wait_bist_done();
+        check_bist_duration("BIST_CONTROL with seam 2 held gain-only");
+        check_bist_result(BIST_DONE, 20'h0);
+        check_held_refill(1, hold, held_displacement, held_gain_offset);
+        for (int s = 0; s < 5; s++)
+            if (s != 2) begin
+                expect_register(displacement_addr(s), clamp_displacement(scene_init_displacement(1, s)), '1);
+                expect_register(gain_offset_addr(s), scene_init_gain_offset(1, s), '1);
+            end
+        rx_stop = -1;
+
+        gain_only_lines = 0;
+        moved = 0;
+        for (int n = FIRST_ESTIMATED; n < lines; n++) begin
+            hold = scene_hold_word(1, n);
+            next = n + 1 < lines ? scene_hold_word(1, n + 1) : hold;
+            seam = hold_change_seam(hold, next);
+            if (seam == 0)
+                fail($sformatf("case gain_held: a change of seam 0 alone at line %0d cannot be placed", n + 1));
+
+            // SEAM_HOLD as the line starts: once the line is in, or once seam 4
+            // of the line before is out
+            if (n > FIRST_ESTIMATED)
+                wait_record(1, n - 1, 4);
+            else
+                while (rx_head < first_second + (n + 1) * LINE_BEATS)
+                    @(posedge clk);
+            expect_register(ADDR_SEAM_HOLD, hold, '1);
+            if (seam > 0 && seam <= 2)
+                write_hold_during(1, n, seam, next);
+
+            wait_record(1, n, 2);
+            record = record_log[record_index(1, n, 2)];
+            read_seam_state(2, displacement, gain_offset);
+            if (hold[2] && hold[8]) begin
+                if (record[63:32] !== held_gain_offset || gain_offset !== held_gain_offset)
+                    fail($sformatf("gain-only line %0d of seam 2: record %h and GAIN_OFFSET(2) %h, held %h",
+                                   n, record[63:0], gain_offset, held_gain_offset));
+                if (displacement !== record[31:0])
+                    fail($sformatf("DISPLACEMENT(2) reads %h after gain-only line %0d, whose record is %h",
+                                   displacement, n, record[63:0]));
+                if (record[31:0] !== held_displacement)
+                    moved++;
+                gain_only_lines++;
+
+                // An APB reset alone keeps gain_only with the seam bits
+                if (gain_only_lines == 2 && seam < 0) begin
+                    apb_reset_pulse(4);
+                    wait_apb_reset_end();
+                    expect_register(ADDR_SEAM_HOLD, hold, '1);
+                end
+            end else if (hold[2]) begin
+                check_held_record(record_index(1, n, 2), 2, held_displacement, held_gain_offset, "seam 2 held");
+                if (displacement !== held_displacement || gain_offset !== held_gain_offset)
+                    fail($sformatf("seam 2 held in line %0d reads %h %h, held %h %h",
+                                   n, gain_offset, displacement, held_gain_offset, held_displacement));
+            end
+            held_displacement = displacement;
+            if (hold[2])
+                held_gain_offset = gain_offset;
+
+            if (seam > 2)
+                write_hold_during(1, n, seam, next);
+        end
+        if (gain_only_lines < 4 || moved < 3)
+            fail($sformatf("case gain_held: %0d gain-only lines, %0d of them moved seam 2", gain_only_lines, moved));
+
+        wait_outputs();
+        check_held_records(1, 1);
+
+        // The seams never held track gain and offset through the scene
+        for (int s = 0; s < 5; s++)
+            if (s != 2 && record_log[record_index(1, FIRST_ESTIMATED, s)][63:32]
+                    === record_log[record_index(1, lines - 1, s)][63:32])
+                fail($sformatf("case gain_held: seam %0d ends at the gain and offset it started from", s));
+        expect_register(ADDR_SEAM_HOLD, scene_hold_word(1, lines - 1), '1);
+        check_final_state(1, 1'b0);
     endtask
 
     task automatic registers_run();
@@ -1843,13 +1992,13 @@
         seam_hold_registers(displacement, gain_offset);
 
         // APB reset keeps the core registers
-        write_register(ADDR_SEAM_HOLD, 32'h0000_0019);
+        write_register(ADDR_SEAM_HOLD, 32'h0000_0119);
         apb_reset_pulse(4);
         wait_apb_reset_end();
         expect_register(init_displacement_addr(3), displacement[3], '1);
         for (int s = 0; s < 5; s++)
             expect_register(init_gain_offset_addr(s), gain_offset[s], '1);
-        expect_register(ADDR_SEAM_HOLD, 32'h0000_0019, '1);
+        expect_register(ADDR_SEAM_HOLD, 32'h0000_0119, '1);
 
         // Core registers refused during a core reset, cleared after it
         @(negedge clk);
@@ -1881,7 +2030,7 @@
         pattern[3] = 32'hFFFF_FFE0;
         for (int i = 0; i < 4; i++) begin
             write_register(ADDR_SEAM_HOLD, pattern[i]);
-            expect_register(ADDR_SEAM_HOLD, {27'h0, pattern[i][4:0]}, '1);
+            expect_register(ADDR_SEAM_HOLD, {23'h0, pattern[i][8], 3'h0, pattern[i][4:0]}, '1);
         end
 
         // Held seams keep their state while INIT changes, the others follow
@@ -1907,6 +2056,32 @@
         end
         for (int s = 0; s < 5; s++)
             expect_register(displacement_addr(s), clamp_displacement(displacement[s]), '1);
+
+        // gain_only changes nothing here: seams 1 and 3 held, then none
+        write_register(ADDR_SEAM_HOLD, GAIN_ONLY | 32'h0A);
+        for (int s = 0; s < 5; s++) begin
+            write_register(init_displacement_addr(s), ~displacement[s]);
+            write_register(init_gain_offset_addr(s), ~gain_offset[s]);
+        end
+        for (int s = 0; s < 5; s++) begin
+            bit held;
+            held = s % 2 == 1;
+            expect_register(displacement_addr(s), clamp_displacement(held ? displacement[s] : ~displacement[s]), '1);
+            expect_register(gain_offset_addr(s), held ? gain_offset[s] : ~gain_offset[s], '1);
+        end
+        write_register(ADDR_SEAM_HOLD, GAIN_ONLY);
+        expect_register(ADDR_SEAM_HOLD, GAIN_ONLY, '1);
+        for (int s = 0; s < 5; s++) begin
+            expect_register(displacement_addr(s), clamp_displacement(~displacement[s]), '1);
+            expect_register(gain_offset_addr(s), ~gain_offset[s], '1);
+            write_register(init_displacement_addr(s), displacement[s]);
+            write_register(init_gain_offset_addr(s), gain_offset[s]);
+        end
+        for (int s = 0; s < 5; s++) begin
+            expect_register(displacement_addr(s), clamp_displacement(displacement[s]), '1);
+            expect_register(gain_offset_addr(s), gain_offset[s], '1);
+        end
+        write_register(ADDR_SEAM_HOLD, 32'h0);
     endtask
 
     // test_mode changes only while both resets are held, as on a tester.
@@ -1932,8 +2107,8 @@
         written = 32'h0312_0A50;
         write_register(init_displacement_addr(2), written);
         expect_register(init_displacement_addr(2), written, '1);
-        write_register(ADDR_SEAM_HOLD, 32'h0000_0013);
-        expect_register(ADDR_SEAM_HOLD, 32'h0000_0013, '1);
+        write_register(ADDR_SEAM_HOLD, 32'h0000_0113);
+        expect_register(ADDR_SEAM_HOLD, 32'h0000_0113, '1);
         start_bist_register();
         wait_bist_done();
         check_bist_duration("BIST_CONTROL in test mode");
@@ -1950,7 +2125,7 @@
         wait_apb_reset_end();
         check_bist_result(32'h0, 20'h0);
         expect_register(init_displacement_addr(2), written, '1);
-        expect_register(ADDR_SEAM_HOLD, 32'h0000_0013, '1);
+        expect_register(ADDR_SEAM_HOLD, 32'h0000_0113, '1);
 
         // Core reset, seen on rx_ready one clk edge after rst_n falls
         repeat (20) @(posedge clk);
