--- a/tb/seam_aligner_tb.sv
+++ b/tb/seam_aligner_tb.sv
@@ -8,19 +8,21 @@
     localparam int FIRST_ESTIMATED = 43;
     localparam int LINE_BUDGET     = 9500;
     localparam int LINE_PLAN       = 7910;
+    localparam int SEAM_READ_CYCLES = 1152;
     localparam int BIST_BUDGET     = 20000;
     localparam int MARCH_CYCLES    = 2560;
-    localparam int SCENE_BEATS     = 8192;
-    localparam int SCENE_STRIP     = 1024;
-    localparam int SCENE_RECORDS   = 64;
+    localparam int SCENE_BEATS     = 24576;
+    localparam int SCENE_STRIP     = 9216;
+    localparam int SCENE_RECORDS   = 576;
     localparam int STREAM_BEATS    = 32768;
-    localparam int EXPECT_STRIP    = 4096;
-    localparam int EXPECT_RECORDS  = 256;
-    localparam int MAX_LINES       = 64;
+    localparam int EXPECT_STRIP    = 9216;
+    localparam int EXPECT_RECORDS  = 576;
+    localparam int MAX_LINES       = 160;
     localparam int MAX_EPOCHS      = 4;
     localparam int IDLE_LIMIT      = 30000;
-    localparam int RUN_LIMIT       = 1000000;
+    localparam int RUN_LIMIT       = 2000000;
     localparam int APB_WAIT_LIMIT  = 64;
+    localparam int HOLD_WRITE_DELAY = 600;
 
     // Register map
     localparam logic [11:0] ADDR_ID           = 12'h000;
@@ -29,7 +31,8 @@
     localparam logic [11:0] ADDR_BIST_FAIL    = 12'h00C;
     localparam logic [11:0] ADDR_STATUS       = 12'h010;
     localparam logic [11:0] ADDR_STATUS_CLEAR = 12'h014;
-    localparam logic [31:0] ID_VALUE          = 32'h5EA1_0100;
+    localparam logic [11:0] ADDR_SEAM_HOLD    = 12'h018;
+    localparam logic [31:0] ID_VALUE          = 32'h5EA1_0110;
     localparam logic [31:0] GAIN_ONE          = 32'h0000_1000;
 
     localparam logic [31:0] BIST_DONE     = 32'h1;
@@ -248,6 +251,22 @@
         end
     endtask
 
+    // SEAM_HOLD bits that each line of a held case samples
+    logic [7:0] scene_hold [0:2*MAX_LINES-1];
+
+    task automatic load_hold(input int slot, input string name);
+        for (int n = 0; n < MAX_LINES; n++)
+            scene_hold[slot*MAX_LINES + n] = 8'hFF;
+        $readmemh({cases_dir, "/", name, "/hold.hex"}, scene_hold, slot*MAX_LINES);
+        for (int n = 0; n < scene_lines[slot]; n++)
+            if ($isunknown(scene_hold[slot*MAX_LINES + n]) || scene_hold[slot*MAX_LINES + n][7:5] != 3'b000)
+                fail($sformatf("case %s: hold.hex entry %0d missing", name, n));
+    endtask
+
+    function automatic logic [4:0] scene_hold_bits(input int slot, input int line);
+        return scene_hold[slot*MAX_LINES + line][4:0];
+    endfunction
+
     function automatic logic [31:0] scene_init_displacement(input int slot, input int seam);
         return scene_init[slot*5 + seam][31:0];
     endfunction
@@ -357,6 +376,8 @@
     int          epoch_record_base [0:MAX_EPOCHS-1];
     int          strip_taken = 0;
     int          record_taken = 0;
+    logic [66:0] record_log   [0:EXPECT_RECORDS-1];
+    int          record_cycle [0:EXPECT_RECORDS-1];
     int          flush_strip_to = 0;
     int          flush_record_to = 0;
 
@@ -535,10 +556,14 @@
                 fail($sformatf("record of seam %0d where seam %0d was due", isp_record_seam, record_seam_next));
             if (record_taken >= expect_record_count)
                 fail($sformatf("unexpected record %h", record_word));
-            else if (record_word !== expect_record[record_taken])
-                fail($sformatf("record of line %0d seam %0d: got %h, expected %h",
-                               expect_record_line[record_taken], record_seam_next,
-                               record_word, expect_record[record_taken]));
+            else begin
+                if (record_word !== expect_record[record_taken])
+                    fail($sformatf("record of line %0d seam %0d: got %h, expected %h",
+                                   expect_record_line[record_taken], record_seam_next,
+                                   record_word, expect_record[record_taken]));
+                record_log[record_taken] = record_word;
+                record_cycle[record_taken] = cycle;
+            end
             record_taken++;
             record_checked++;
             record_seam_next = (record_seam_next + 1) % 5;
@@ -800,6 +825,7 @@
     endtask
 
     task automatic check_reset_registers();
+        expect_register(ADDR_SEAM_HOLD, 32'h0, '1);
         for (int s = 0; s < 5; s++) begin
             expect_register(init_displacement_addr(s), 32'h0, '1);
             expect_register(init_gain_offset_addr(s), GAIN_ONE, '1);
@@ -886,6 +912,95 @@
             fail($sformatf("BIST started by %s ended after %0d clk cycles, shorter than March C-", how, cycles));
     endtask
 
+    // Seam hold
+    function automatic int record_index(input int epoch, input int line, input int seam);
+        return epoch_record_base[epoch] + (line - FIRST_ESTIMATED) * 5 + seam;
+    endfunction
+
+    function automatic int strip_index(input int epoch, input int line, input int seam);
+        return epoch_strip_base[epoch] + (line - FIRST_ESTIMATED) * 80 + 16 * seam;
+    endfunction
+
+    task automatic wait_record(input int epoch, input int line, input int seam);
+        while (record_taken <= record_index(epoch, line, seam))
+            @(posedge clk);
+    endtask
+
+    // The engine starts seam s as soon as the record of seam s - 1 has been
+    // taken, and blends only at the end of the estimate, so a write placed
+    // here lands in the middle of seam s's line and must wait for its next one.
+    task automatic write_hold_during(input int epoch, input int line, input int seam, input logic [4:0] bits);
+        int previous;
+        if (seam < 1 || line < FIRST_ESTIMATED)
+            fail($sformatf("SEAM_HOLD change in seam %0d of line %0d cannot be placed", seam, line));
+        previous = record_index(epoch, line, seam - 1);
+        wait_record(epoch, line, seam - 1);
+        if (cycle - record_cycle[previous] > HOLD_WRITE_DELAY)
+            fail($sformatf("SEAM_HOLD write for seam %0d of line %0d started late", seam, line));
+        while (cycle - record_cycle[previous] < HOLD_WRITE_DELAY)
+            @(posedge clk);
+        write_register(ADDR_SEAM_HOLD, {27'h0, bits});
+        if (strip_taken > strip_index(epoch, line, seam))
+            fail($sformatf("SEAM_HOLD write ended after seam %0d of line %0d had blended", seam, line));
+    endtask
+
+    task automatic read_seam_state(input int seam, output logic [31:0] displacement, output logic [31:0] gain_offset);
+        read_register(displacement_addr(seam), displacement);
+        read_register(gain_offset_addr(seam), gain_offset);
+    endtask
+
+    task automatic check_held_record(input int index, input int seam, input logic [31:0] displacement,
+                                     input logic [31:0] gain_offset, input string what);
+        if (record_log[index] !== {3'(seam), gain_offset, displacement})
+            fail($sformatf("%s: record of seam %0d is %h, the held state is %h %h",
+                           what, seam, record_log[index][63:0], gain_offset, displacement));
+    endtask
+
+    // Every held line of a case reports the state it started from: the record
+    // of the line before if that was held too, and its displacement if not.
+    task automatic check_held_records(input int slot, input int epoch);
+        for (int n = FIRST_ESTIMATED + 1; n < scene_lines[slot]; n++)
+            for (int s = 0; s < 5; s++) begin
+                logic [4:0] bits;
+                logic [4:0] bits_before;
+                logic [66:0] record;
+                logic [66:0] previous;
+                bits = scene_hold_bits(slot, n);
+                bits_before = scene_hold_bits(slot, n - 1);
+                if (!bits[s])
+                    continue;
+                record = record_log[record_index(epoch, n, s)];
+                previous = record_log[record_index(epoch, n - 1, s)];
+                if (bits_before[s] ? record !== previous : record[31:0] !== previous[31:0])
+                    fail($sformatf("held record of seam %0d line %0d is %h after %h", s, n, record[63:0], previous[63:0]));
+            end
+    endtask
+
+    // Seam 2 takes its bit in the middle of its line 44, which is still
+    // estimated, and keeps that line's result across the BIST run that follows.
+    task automatic hold_seam_2_before_bist(output logic [31:0] displacement, output logic [31:0] gain_offset);
+        write_hold_during(0, FIRST_ESTIMATED + 1, 2, 5'b00100);
+        wait_record(0, FIRST_ESTIMATED + 1, 2);
+        read_seam_state(2, displacement, gain_offset);
+        if (displacement !== record_log[record_index(0, FIRST_ESTIMATED + 1, 2)][31:0])
+            fail($sformatf("DISPLACEMENT(2) reads %h after the record of line 44", displacement));
+    endtask
+
+    // During the refill after the run seam 2 keeps its state and seam 0 loads the new INIT.
+    task automatic check_held_refill(input int slot, input logic [31:0] displacement, input logic [31:0] gain_offset);
+        expect_register(ADDR_SEAM_HOLD, 32'h4, '1);
+        expect_register(displacement_addr(2), displacement, '1);
+        expect_register(gain_offset_addr(2), gain_offset, '1);
+        expect_register(displacement_addr(0), clamp_displacement(scene_init_displacement(slot, 0)), '1);
+        expect_register(gain_offset_addr(0), scene_init_gain_offset(slot, 0), '1);
+    endtask
+
+    task automatic check_first_held_record(input logic [31:0] displacement, input logic [31:0] gain_offset);
+        wait_record(1, FIRST_ESTIMATED, 2);
+        check_held_record(record_index(1, FIRST_ESTIMATED, 2), 2, displacement, gain_offset,
+                          "first line after BIST");
+    endtask
+
     // Runs
     string main_scene;
 
@@ -925,6 +1040,22 @@
         check_final_state(0, 1'b0);
     endtask
 
+    // A further scene after the shortest core reset, as the run's next epoch
+    task automatic scene_after_reset(input string name);
+        mark_reset_epoch();
+        core_reset_pulse(4);
+        wait_core_registers();
+        check_reset_registers();
+        load_scene(1, name);
+        write_scene_init(1);
+        check_loaded_state(1);
+        append_reset_prefix(1, 1'b1);
+        append_scene(1, 1);
+        expect_outputs(1, 1, scene_lines[1] - 1);
+        wait_outputs();
+        check_final_state(1, 1'b0);
+    endtask
+
     task automatic bist_run();
         check_bist_result(32'h0, 20'h0);
         expect_register(ADDR_BIST_CONTROL, 32'h0, '1);
@@ -1009,6 +1140,49 @@
         wait_bist_done();
         check_bist_duration("bist_start after a core reset");
         check_bist_result(BIST_DONE, 20'h0);
+
+        bist_pin_hold();
+    endtask
+
+    // Traffic with seam 2 held across a run started by the pin from idle
+    task automatic bist_pin_hold();
+        logic [31:0] held_displacement;
+        logic [31:0] held_gain_offset;
+        int first_second;
+        int drained;
+
+        mark_reset_epoch();
+        core_reset_pulse(4);
+        wait_core_registers();
+        load_scene(0, "workload");
+        load_scene(1, "second_held");
+        load_hold(1, "second_held");
+        write_scene_init(0);
+        append_reset_prefix(0, 1'b0);
+        for (int n = 0; n <= FIRST_ESTIMATED + 1; n++)
+            append_line(0, n, n, 0);
+        first_second = stream_tail;
+        rx_stop = first_second;
+        append_scene(1, 1);
+        expect_outputs(0, 0, FIRST_ESTIMATED + 1);
+        drained = expect_strip_count;
+        expect_outputs(1, 1, scene_lines[1] - 1);
+
+        hold_seam_2_before_bist(held_displacement, held_gain_offset);
+        while (strip_taken < drained || record_taken < epoch_record_base[1] || rx_head != first_second)
+            @(posedge clk);
+        write_scene_init(1);
+        start_bist_pin();
+        wait_bist_done();
+        check_bist_duration("bist_start with seam 2 held");
+        check_bist_result(BIST_DONE, 20'h0);
+        check_held_refill(1, held_displacement, held_gain_offset);
+
+        rx_stop = -1;
+        check_first_held_record(held_displacement, held_gain_offset);
+        wait_outputs();
+        check_held_records(1, 1);
+        check_final_state(1, 1'b0);
     endtask
 
     // Same rule as the SRAM models: PATH must end the macro's name, with '/' taken as '.'
@@ -1083,6 +1257,73 @@
         check_bist_result(BIST_DONE | BIST_ANY_FAIL, expected);
     endtask
 
+    // The limits scene, then a BIST run and a calibration: INIT beyond the
+    // range written with the bits clear, read back clamped, and the seams held
+    // from a line of the refill on
+    task automatic limits_run();
+        logic [4:0] bits;
+        int calibration_line;
+        int first_second;
+
+        traffic_run("limits", 1'b0);
+
+        load_scene(1, "limits_calibration");
+        load_hold(1, "limits_calibration");
+        bits = scene_hold_bits(1, scene_lines[1] - 1);
+        calibration_line = 0;
+        while (calibration_line < scene_lines[1] && scene_hold_bits(1, calibration_line) == 5'h0)
+            calibration_line++;
+        if (bits == 5'h0 || calibration_line == 0 || calibration_line >= FIRST_ESTIMATED)
+            fail("case limits_calibration: hold.hex sets no bit during the refill");
+        for (int n = calibration_line; n < scene_lines[1]; n++)
+            if (scene_hold_bits(1, n) != bits)
+                fail($sformatf("case limits_calibration: hold.hex changes at line %0d", n));
+
+        first_second = stream_tail;
+        rx_stop = first_second;
+        append_scene(1, 1);
+        expect_outputs(1, 1, scene_lines[1] - 1);
+        // The receiver starts the next scene only once the run has ended, since
+        // a line taken before the core sees the request would be lost to it.
+        start_bist_register();
+        wait_bist_done();
+        check_bist_duration("BIST_CONTROL after the limits scene");
+        check_bist_result(BIST_DONE, 20'h0);
+        rx_stop = first_second + calibration_line * LINE_BEATS;
+        while (rx_head != rx_stop)
+            @(posedge clk);
+
+        write_scene_init(1);
+        check_loaded_state(1);
+        write_register(ADDR_SEAM_HOLD, {27'h0, bits});
+        expect_register(ADDR_SEAM_HOLD, {27'h0, bits}, '1);
+
+        // The refill goes on for the seams left clear and stops for the held ones
+        for (int s = 0; s < 5; s++) begin
+            write_register(init_displacement_addr(s), 32'h0);
+            write_register(init_gain_offset_addr(s), GAIN_ONE);
+        end
+        for (int s = 0; s < 5; s++) begin
+            expect_register(displacement_addr(s),
+                            bits[s] ? clamp_displacement(scene_init_displacement(1, s)) : 32'h0, '1);
+            expect_register(gain_offset_addr(s), bits[s] ? scene_init_gain_offset(1, s) : GAIN_ONE, '1);
+            if (!bits[s]) begin
+                write_register(init_displacement_addr(s), scene_init_displacement(1, s));
+                write_register(init_gain_offset_addr(s), scene_init_gain_offset(1, s));
+            end
+        end
+        check_loaded_state(1);
+        rx_stop = -1;
+
+        wait_outputs();
+        for (int n = FIRST_ESTIMATED; n < scene_lines[1]; n++)
+            for (int s = 0; s < 5; s++)
+                if (bits[s])
+                    check_held_record(record_index(1, n, s), s, clamp_displacement(scene_init_displacement(1, s)),
+                                      scene_init_gain_offset(1, s), "calibration");
+        check_final_state(1, 1'b0);
+    endtask
+
     task automatic stalls_run();
         int base;
 
@@ -1151,11 +1392,39 @@
                 fail($sformatf("INIT_DISPLACEMENT(2) reads %h after a write cut by a short core reset", value));
         end
         write_register(init_displacement_addr(2), 32'h0);
+        for (int trial = 0; trial < 17; trial++) begin
+            logic [31:0] written;
+            written = 32'(trial % 31 + 1);
+            write_register(ADDR_SEAM_HOLD, written);
+            schedule_reset_pulse(1'b0, 2.0 * trial);
+            apb_access(1'b0, ADDR_SEAM_HOLD, '0);
+            if (!apb_error && apb_rdata !== written)
+                fail($sformatf("SEAM_HOLD read during a short core reset returns %h without pslverr, written %h", apb_rdata, written));
+            wait_reset_pulse();
+            wait_core_registers();
+            expect_register(ADDR_SEAM_HOLD, 32'h0, '1);
+        end
+        for (int trial = 0; trial < 17; trial++) begin
+            logic [31:0] written;
+            written = 32'(30 - trial);
+            schedule_reset_pulse(1'b0, 2.0 * trial);
+            apb_access(1'b1, ADDR_SEAM_HOLD, written);
+            wait_reset_pulse();
+            wait_core_registers();
+            read_register(ADDR_SEAM_HOLD, value);
+            if (value !== 32'h0 && (apb_error || value !== written))
+                fail($sformatf("SEAM_HOLD reads %h after a write cut by a short core reset", value));
+        end
+        write_register(ADDR_SEAM_HOLD, 32'h0);
 
         // Traffic, then a core reset in the middle of a strip
         load_scene(0, "workload");
         load_scene(1, "second");
         write_scene_init(0);
+
+        // Seams 3 and 4 of line 43 never start before the reset, so their bits
+        // change no output of the first scene, but they would hold the second.
+        write_register(ADDR_SEAM_HOLD, 32'h18);
         append_reset_prefix(0, 1'b0);
         for (int n = 0; n <= FIRST_ESTIMATED; n++)
             append_line(0, n, n, 0);
@@ -1168,6 +1437,7 @@
         mark_reset_epoch();
         expect_outputs(1, 1, scene_lines[1] - 1);
 
+        expect_register(ADDR_SEAM_HOLD, 32'h18, '1);
         while (rx_head < cut)
             @(posedge clk);
         @(negedge clk);
@@ -1175,12 +1445,15 @@
         repeat (40) @(posedge clk);
         expect_error(1'b0, ADDR_STATUS, 1'b1);
         expect_error(1'b1, init_displacement_addr(0), 1'b1);
+        expect_error(1'b0, ADDR_SEAM_HOLD, 1'b1);
+        expect_error(1'b1, ADDR_SEAM_HOLD, 1'b1);
         expect_register(ADDR_ID, ID_VALUE, '1);
         @(negedge clk);
         rst_n = 1'b1;
         expect_error(1'b0, init_displacement_addr(0), 1'b1);
         expect_register(ADDR_ID, ID_VALUE, '1);
         wait_core_registers();
+        expect_register(ADDR_SEAM_HOLD, 32'h0, '1);
         for (int s = 0; s < 5; s++) begin
             expect_register(init_displacement_addr(s), 32'h0, '1);
             expect_register(init_gain_offset_addr(s), GAIN_ONE, '1);
@@ -1213,7 +1486,9 @@
             expect_register(init_gain_offset_addr(3), scene_init_gain_offset(0, 3), '1);
         end
 
-        // APB reset during an open read
+        // APB reset during an open read. The seam bits set here only stop the
+        // refill, whose state is already INIT, and are clear before line 43.
+        write_register(ADDR_SEAM_HOLD, 32'h0A);
         schedule_reset_pulse(1'b1, 7.0);
         apb_access(1'b0, init_displacement_addr(0), '0);
         if (!apb_aborted && (apb_error || apb_rdata !== scene_init_displacement(0, 0)))
@@ -1221,8 +1496,22 @@
         wait_reset_pulse();
         wait_apb_reset_end();
         expect_register(init_displacement_addr(2), scene_init_displacement(0, 2), '1);
+        expect_register(ADDR_SEAM_HOLD, 32'h0A, '1);
         expect_register(ADDR_ID, ID_VALUE, '1);
         check_bist_result(32'h0, 20'h0);
+
+        // APB reset during an open SEAM_HOLD write
+        schedule_reset_pulse(1'b1, 12.0);
+        apb_access(1'b1, ADDR_SEAM_HOLD, 32'h15);
+        wait_reset_pulse();
+        wait_apb_reset_end();
+        read_register(ADDR_SEAM_HOLD, value);
+        if (value !== 32'h15 && value !== 32'h0A)
+            fail($sformatf("SEAM_HOLD reads %h after a write cut by an APB reset", value));
+        write_register(ADDR_SEAM_HOLD, 32'h0);
+        expect_register(ADDR_SEAM_HOLD, 32'h0, '1);
+        if (rx_head >= FIRST_ESTIMATED * LINE_BEATS)
+            fail("SEAM_HOLD cleared only after line 43 had arrived");
         while (rx_head < 20 * LINE_BEATS)
             expect_register(ADDR_STATUS, 32'h0, 32'h3);
 
@@ -1244,12 +1533,15 @@
     endtask
 
     task automatic bist_traffic_run();
+        logic [31:0] held_displacement;
+        logic [31:0] held_gain_offset;
         int first_second;
         int drained;
         int drain_cycle;
 
         load_scene(0, "workload");
-        load_scene(1, "second");
+        load_scene(1, "second_held");
+        load_hold(1, "second_held");
         write_scene_init(0);
         append_reset_prefix(0, 1'b0);
         for (int n = 0; n <= FIRST_ESTIMATED + 1; n++)
@@ -1273,6 +1565,7 @@
         // The INIT values of the next scene must wait for the refill after BIST.
         write_scene_init(1);
         strip_hold = 1'b0;
+        hold_seam_2_before_bist(held_displacement, held_gain_offset);
 
         while (strip_taken < drained || record_taken < epoch_record_base[1])
             @(posedge clk);
@@ -1285,11 +1578,14 @@
         wait_bist_done();
         isp_quiet = 1'b0;
         check_bist_result(BIST_DONE, 20'h0);
+        check_held_refill(1, held_displacement, held_gain_offset);
+        check_first_held_record(held_displacement, held_gain_offset);
 
         wait_outputs();
         if (epoch_first_accept[1] < drain_cycle + MARCH_CYCLES)
             fail($sformatf("receiver resumed %0d cycles after the links drained, during BIST",
                            epoch_first_accept[1] - drain_cycle));
+        check_held_records(1, 1);
         check_final_state(1, 1'b0);
     endtask
 
@@ -1344,6 +1640,113 @@
         expect_register(ADDR_STATUS, 32'h0, 32'h1);
     endtask
 
+    // The moving scene with the SEAM_HOLD changes of its hold.hex, each written
+    // in the middle of the line before the one that must take it
+    task automatic hold_run();
+        logic [31:0] held_displacement;
+        logic [31:0] held_gain_offset;
+        logic [31:0] value;
+        int lines;
+        int held_lines;
+        int longest;
+        int shortest [0:1];
+
+        load_scene(0, "moving");
+        load_hold(0, "moving");
+        lines = scene_lines[0];
+        for (int n = 0; n <= FIRST_ESTIMATED; n++)
+            if (scene_hold_bits(0, n) != 5'h0)
+                fail($sformatf("case moving: hold.hex holds a seam in line %0d", n));
+        write_scene_init(0);
+        check_loaded_state(0);
+        append_reset_prefix(0, 1'b1);
+        append_scene(0, 0);
+        expect_outputs(0, 0, lines - 1);
+
+        held_lines = 0;
+        for (int n = FIRST_ESTIMATED; n + 1 < lines; n++) begin
+            logic [4:0] bits;
+            logic [4:0] changed;
+            int seam;
+            bits = scene_hold_bits(0, n);
+            changed = scene_hold_bits(0, n + 1) ^ bits;
+            seam = -1;
+            for (int s = 0; s < 5; s++)
+                if (changed[s])
+                    seam = s;
+            if (seam == 0)
+                fail($sformatf("case moving: a change of seam 0 alone at line %0d cannot be placed", n + 1));
+            if (seam > 0 && seam <= 2)
+                write_hold_during(0, n, seam, scene_hold_bits(0, n + 1));
+
+            // Seam 2 reads and reports the state that its first held line started from
+            if (changed[2] && !bits[2]) begin
+                wait_record(0, n, 2);
+                read_seam_state(2, held_displacement, held_gain_offset);
+                if (held_displacement !== record_log[record_index(0, n, 2)][31:0])
+                    fail($sformatf("DISPLACEMENT(2) reads %h after the record of line %0d", held_displacement, n));
+            end
+            if (bits[2]) begin
+                wait_record(0, n, 2);
+                check_held_record(record_index(0, n, 2), 2, held_displacement, held_gain_offset, "seam 2 held");
+                held_lines++;
+                if (held_lines % 10 == 0) begin
+                    expect_register(displacement_addr(2), held_displacement, '1);
+                    expect_register(gain_offset_addr(2), held_gain_offset, '1);
+                end
+
+                // APB resets alone, one cutting a write of the same bits, keep the register
+                if (held_lines == 20 || held_lines == 70) begin
+                    if (held_lines == 20) begin
+                        schedule_reset_pulse(1'b1, 12.0);
+                        apb_access(1'b1, ADDR_SEAM_HOLD, {27'h0, bits});
+                        wait_reset_pulse();
+                    end else
+                        apb_reset_pulse(4);
+                    wait_apb_reset_end();
+                    expect_register(ADDR_SEAM_HOLD, {27'h0, bits}, '1);
+                end
+            end
+
+            if (seam > 2)
+                write_hold_during(0, n, seam, scene_hold_bits(0, n + 1));
+        end
+        if (held_lines < 100)
+            fail($sformatf("case moving: seam 2 held for %0d lines", held_lines));
+
+        wait_outputs();
+        check_held_records(0, 0);
+
+        // A held seam still runs its nine iterations, whose reads alone take
+        // 3 x (272 + 85 + 27) cycles, and every line keeps to the cycle plan.
+        for (int k = 0; k < 2; k++)
+            shortest[k] = RUN_LIMIT;
+        longest = 0;
+        for (int n = FIRST_ESTIMATED; n < lines; n++) begin
+            logic [4:0] bits;
+            bits = scene_hold_bits(0, n);
+            for (int s = 1; s < 5; s++) begin
+                int seam_cycles;
+                seam_cycles = record_cycle[record_index(0, n, s)] - record_cycle[record_index(0, n, s - 1)];
+                if (seam_cycles < shortest[bits[s]])
+                    shortest[bits[s]] = seam_cycles;
+            end
+            if (n > FIRST_ESTIMATED && n + 1 < lines && line_start_cycle[n + 1] - line_start_cycle[n] > longest)
+                longest = line_start_cycle[n + 1] - line_start_cycle[n];
+        end
+        $display("seam lines take at least %0d cycles estimated and %0d held, lines at most %0d cycles",
+                 shortest[0], shortest[1], longest);
+        if (shortest[0] < SEAM_READ_CYCLES || shortest[1] < SEAM_READ_CYCLES)
+            fail($sformatf("a seam's line took fewer than the %0d cycles of its iterations' reads", SEAM_READ_CYCLES));
+        if (longest > LINE_PLAN)
+            fail($sformatf("a line took %0d cycles, over the cycle plan of %0d", longest, LINE_PLAN));
+
+        read_register(ADDR_SEAM_HOLD, value);
+        if (value !== {27'h0, scene_hold_bits(0, lines - 1)})
+            fail($sformatf("SEAM_HOLD reads %h at the end", value));
+        check_final_state(0, 1'b0);
+    endtask
+
     task automatic registers_run();
         logic [31:0] displacement [0:4];
         logic [31:0] gain_offset [0:4];
@@ -1416,7 +1819,7 @@
         expect_register(ADDR_STATUS, 32'h0, '1);
 
         // Unmapped addresses
-        unmapped[0] = 12'h018;
+        unmapped[0] = 12'h020;
         unmapped[1] = 12'h01C;
         unmapped[2] = 12'h0FC;
         unmapped[3] = 12'h150;
@@ -1435,13 +1838,18 @@
             expect_register(init_gain_offset_addr(s), gain_offset[s], '1);
         end
         expect_register(ADDR_ID, ID_VALUE, '1);
+        expect_register(ADDR_SEAM_HOLD, 32'h0, '1);
+
+        seam_hold_registers(displacement, gain_offset);
 
         // APB reset keeps the core registers
+        write_register(ADDR_SEAM_HOLD, 32'h0000_0019);
         apb_reset_pulse(4);
         wait_apb_reset_end();
         expect_register(init_displacement_addr(3), displacement[3], '1);
         for (int s = 0; s < 5; s++)
             expect_register(init_gain_offset_addr(s), gain_offset[s], '1);
+        expect_register(ADDR_SEAM_HOLD, 32'h0000_0019, '1);
 
         // Core registers refused during a core reset, cleared after it
         @(negedge clk);
@@ -1450,6 +1858,8 @@
         expect_error(1'b0, init_displacement_addr(0), 1'b1);
         expect_error(1'b1, init_gain_offset_addr(1), 1'b1);
         expect_error(1'b0, ADDR_STATUS, 1'b1);
+        expect_error(1'b0, ADDR_SEAM_HOLD, 1'b1);
+        expect_error(1'b1, ADDR_SEAM_HOLD, 1'b1);
         expect_register(ADDR_ID, ID_VALUE, '1);
         expect_register(ADDR_BIST_STATUS, 32'h0, '1);
         @(negedge clk);
@@ -1461,6 +1871,44 @@
         test_mode_resets();
     endtask
 
+    // SEAM_HOLD read and write, and the refill it stops while no line is in
+    task automatic seam_hold_registers(input logic [31:0] displacement [0:4], input logic [31:0] gain_offset [0:4]);
+        logic [31:0] pattern [0:3];
+
+        pattern[0] = 32'hFFFF_FFFF;
+        pattern[1] = 32'hA5A5_A5F5;
+        pattern[2] = 32'h5A5A_5A0A;
+        pattern[3] = 32'hFFFF_FFE0;
+        for (int i = 0; i < 4; i++) begin
+            write_register(ADDR_SEAM_HOLD, pattern[i]);
+            expect_register(ADDR_SEAM_HOLD, {27'h0, pattern[i][4:0]}, '1);
+        end
+
+        // Held seams keep their state while INIT changes, the others follow
+        write_register(ADDR_SEAM_HOLD, 32'h15);
+        for (int s = 0; s < 5; s++) begin
+            write_register(init_displacement_addr(s), ~displacement[s]);
+            write_register(init_gain_offset_addr(s), ~gain_offset[s]);
+        end
+        for (int s = 0; s < 5; s++) begin
+            bit held;
+            held = s % 2 == 0;
+            expect_register(displacement_addr(s), clamp_displacement(held ? displacement[s] : ~displacement[s]), '1);
+            expect_register(gain_offset_addr(s), held ? gain_offset[s] : ~gain_offset[s], '1);
+        end
+
+        // Released seams load INIT again
+        write_register(ADDR_SEAM_HOLD, 32'h0);
+        for (int s = 0; s < 5; s++) begin
+            expect_register(displacement_addr(s), clamp_displacement(~displacement[s]), '1);
+            expect_register(gain_offset_addr(s), ~gain_offset[s], '1);
+            write_register(init_displacement_addr(s), displacement[s]);
+            write_register(init_gain_offset_addr(s), gain_offset[s]);
+        end
+        for (int s = 0; s < 5; s++)
+            expect_register(displacement_addr(s), clamp_displacement(displacement[s]), '1);
+    endtask
+
     // test_mode changes only while both resets are held, as on a tester.
     task automatic test_mode_resets();
         logic [31:0] written;
@@ -1484,6 +1932,8 @@
         written = 32'h0312_0A50;
         write_register(init_displacement_addr(2), written);
         expect_register(init_displacement_addr(2), written, '1);
+        write_register(ADDR_SEAM_HOLD, 32'h0000_0013);
+        expect_register(ADDR_SEAM_HOLD, 32'h0000_0013, '1);
         start_bist_register();
         wait_bist_done();
         check_bist_duration("BIST_CONTROL in test mode");
@@ -1500,6 +1950,7 @@
         wait_apb_reset_end();
         check_bist_result(32'h0, 20'h0);
         expect_register(init_displacement_addr(2), written, '1);
+        expect_register(ADDR_SEAM_HOLD, 32'h0000_0013, '1);
 
         // Core reset, seen on rx_ready one clk edge after rst_n falls
         repeat (20) @(posedge clk);
@@ -1532,11 +1983,14 @@
         if (test_name == "workload")
             traffic_run("workload", 1'b1);
         else if (test_name == "limits")
-            traffic_run("limits", 1'b0);
+            limits_run();
         else if (test_name == "edge") begin
             throttle = 1'b1;
             traffic_run("edge", 1'b0);
-        end else if (test_name == "bist")
+            scene_after_reset("faint");
+        end else if (test_name == "hold")
+            hold_run();
+        else if (test_name == "bist")
             bist_run();
         else if (test_name == "bist_fault")
             bist_fault_run();
@@ -1552,8 +2006,6 @@
             order_error_run();
         else if (test_name == "registers")
             registers_run();
-        else if (test_name == "faint")
-            traffic_run("faint", 1'b0);
         else
             fail($sformatf("unknown +test=%s", test_name));
 
