// Self-checking top-level testbench of seam_aligner
`timescale 1ns/1ps

module seam_aligner_tb;

    // Sizes and limits
    localparam int LINE_BEATS      = 160;
    localparam int FIRST_ESTIMATED = 43;
    localparam int LINE_BUDGET     = 9500;
    localparam int LINE_PLAN       = 7910;
    localparam int BIST_BUDGET     = 20000;
    localparam int MARCH_CYCLES    = 2560;
    localparam int SCENE_BEATS     = 8192;
    localparam int SCENE_STRIP     = 1024;
    localparam int SCENE_RECORDS   = 64;
    localparam int STREAM_BEATS    = 32768;
    localparam int EXPECT_STRIP    = 4096;
    localparam int EXPECT_RECORDS  = 256;
    localparam int MAX_LINES       = 64;
    localparam int MAX_EPOCHS      = 4;
    localparam int IDLE_LIMIT      = 30000;
    localparam int RUN_LIMIT       = 1000000;
    localparam int APB_WAIT_LIMIT  = 64;

    // Register map
    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_BIST_CONTROL = 12'h004;
    localparam logic [11:0] ADDR_BIST_STATUS  = 12'h008;
    localparam logic [11:0] ADDR_BIST_FAIL    = 12'h00C;
    localparam logic [11:0] ADDR_STATUS       = 12'h010;
    localparam logic [11:0] ADDR_STATUS_CLEAR = 12'h014;
    localparam logic [31:0] ID_VALUE          = 32'h5EA1_0100;
    localparam logic [31:0] GAIN_ONE          = 32'h0000_1000;

    localparam logic [31:0] BIST_DONE     = 32'h1;
    localparam logic [31:0] BIST_BUSY     = 32'h2;
    localparam logic [31:0] BIST_ABORTED  = 32'h4;
    localparam logic [31:0] BIST_ANY_FAIL = 32'h8;

    function automatic logic [11:0] init_displacement_addr(input int seam);
        return 12'h100 + 12'(16 * seam);
    endfunction

    function automatic logic [11:0] init_gain_offset_addr(input int seam);
        return 12'h104 + 12'(16 * seam);
    endfunction

    function automatic logic [11:0] displacement_addr(input int seam);
        return 12'h108 + 12'(16 * seam);
    endfunction

    function automatic logic [11:0] gain_offset_addr(input int seam);
        return 12'h10C + 12'(16 * seam);
    endfunction

    // Ports
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;

    logic        rx_valid = 1'b0;
    wire         rx_ready;
    logic [47:0] rx_data = '0;
    logic [2:0]  rx_seam = '0;
    logic        rx_side = 1'b0;
    logic        rx_last = 1'b0;

    wire         isp_strip_valid;
    logic        isp_strip_ready = 1'b0;
    wire  [47:0] isp_strip_data;
    wire  [2:0]  isp_strip_seam;
    wire         isp_strip_last;

    wire         isp_record_valid;
    logic        isp_record_ready = 1'b0;
    wire  [63:0] isp_record_data;
    wire  [2:0]  isp_record_seam;

    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;

    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    logic        bist_start = 1'b0;
    wire         bist_done;
    wire  [19:0] bist_fail;

    seam_aligner dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .rx_valid         (rx_valid),
        .rx_ready         (rx_ready),
        .rx_data          (rx_data),
        .rx_seam          (rx_seam),
        .rx_side          (rx_side),
        .rx_last          (rx_last),
        .isp_strip_valid  (isp_strip_valid),
        .isp_strip_ready  (isp_strip_ready),
        .isp_strip_data   (isp_strip_data),
        .isp_strip_seam   (isp_strip_seam),
        .isp_strip_last   (isp_strip_last),
        .isp_record_valid (isp_record_valid),
        .isp_record_ready (isp_record_ready),
        .isp_record_data  (isp_record_data),
        .isp_record_seam  (isp_record_seam),
        .pclk             (pclk),
        .presetn          (presetn),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .paddr            (paddr),
        .pwdata           (pwdata),
        .prdata           (prdata),
        .pready           (pready),
        .pslverr          (pslverr),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .bist_start       (bist_start),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail)
    );

    // Clocks
    real clk_period_ns = 1.0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    // Offset so that pclk edges fall between clk edges
    initial begin
        #0.37;
        forever #2.5 pclk = ~pclk;
    end

    // Run state
    string test_name = "";
    string cases_dir = "tests/cases";
    bit    failed = 1'b0;
    int    cycle = 0;
    int    idle_cycles = 0;

    function automatic void fail(input string message);
        if (!failed)
            $display("BENCH FAIL %s: %s (clk cycle %0d)", test_name, message, cycle);
        failed = 1'b1;
        $finish;
    endfunction

    int strip_checked = 0;
    int record_checked = 0;
    int rx_accepted = 0;

    task automatic pass();
        repeat (20) @(posedge clk);
        $display("checked %0d blended beats and %0d records, %0d sensor beats taken",
                 strip_checked, record_checked, rx_accepted);
        if (!failed)
            $display("BENCH PASS");
        $finish;
    endtask

    // Scenes
    // Entries are preset to all ones, and the unused top bits of each word show whether the file filled it.
    logic [55:0] scene_rx     [0:2*SCENE_BEATS-1];
    logic [55:0] scene_strip  [0:2*SCENE_STRIP-1];
    logic [71:0] scene_record [0:2*SCENE_RECORDS-1];
    logic [67:0] scene_init   [0:9];
    logic [31:0] scene_meta   [0:7];
    int          scene_lines  [0:1];

    task automatic load_scene(input int slot, input string name);
        string directory;
        int lines;
        int strip_beats;
        int records;
        int position;

        directory = {cases_dir, "/", name, "/"};

        for (int i = 0; i < 4; i++)
            scene_meta[slot*4 + i] = '0;
        for (int i = 0; i < SCENE_BEATS; i++)
            scene_rx[slot*SCENE_BEATS + i] = {56{1'b1}};
        for (int i = 0; i < SCENE_STRIP; i++)
            scene_strip[slot*SCENE_STRIP + i] = {56{1'b1}};
        for (int i = 0; i < SCENE_RECORDS; i++)
            scene_record[slot*SCENE_RECORDS + i] = {72{1'b1}};
        for (int i = 0; i < 5; i++)
            scene_init[slot*5 + i] = {68{1'b1}};

        $readmemh({directory, "meta.hex"}, scene_meta, slot*4);
        lines       = int'(scene_meta[slot*4]);
        strip_beats = int'(scene_meta[slot*4 + 1]);
        records     = int'(scene_meta[slot*4 + 2]);
        if (lines <= FIRST_ESTIMATED || lines >= MAX_LINES
                || strip_beats != (lines - FIRST_ESTIMATED) * 80
                || records != (lines - FIRST_ESTIMATED) * 5)
            fail($sformatf("scene %s: meta.hex missing or inconsistent (%0d lines, %0d beats, %0d records)",
                           name, lines, strip_beats, records));
        scene_lines[slot] = lines;

        $readmemh({directory, "rx.hex"}, scene_rx, slot*SCENE_BEATS);
        $readmemh({directory, "strip.hex"}, scene_strip, slot*SCENE_STRIP);
        $readmemh({directory, "record.hex"}, scene_record, slot*SCENE_RECORDS);
        $readmemh({directory, "init.hex"}, scene_init, slot*5);

        // Vector sanity
        for (int i = 0; i < lines * LINE_BEATS; i++) begin
            logic [55:0] beat;
            int strip;
            beat = scene_rx[slot*SCENE_BEATS + i];
            strip = (i % LINE_BEATS) / 16;
            if ($isunknown(beat) || beat[55:53] != 3'b000 || beat[50:48] != 3'(strip / 2)
                    || beat[51] != 1'(strip % 2) || beat[52] != (i % 16 == 15))
                fail($sformatf("scene %s: rx.hex entry %0d missing or out of order", name, i));
        end
        for (int i = 0; i < strip_beats; i++) begin
            logic [55:0] beat;
            beat = scene_strip[slot*SCENE_STRIP + i];
            if ($isunknown(beat) || beat[55:52] != 4'h0 || beat[50:48] != 3'((i / 16) % 5)
                    || beat[51] != (i % 16 == 15))
                fail($sformatf("scene %s: strip.hex entry %0d missing or out of order", name, i));
        end
        for (int i = 0; i < records; i++) begin
            logic [71:0] record;
            record = scene_record[slot*SCENE_RECORDS + i];
            if ($isunknown(record) || record[71:67] != 5'h0 || record[66:64] != 3'(i % 5))
                fail($sformatf("scene %s: record.hex entry %0d missing or out of order", name, i));
        end
        for (int i = 0; i < 5; i++) begin
            position = slot*5 + i;
            if ($isunknown(scene_init[position]) || scene_init[position][67:64] != 4'h0)
                fail($sformatf("scene %s: init.hex entry %0d missing", name, i));
        end
    endtask

    function automatic logic [31:0] scene_init_displacement(input int slot, input int seam);
        return scene_init[slot*5 + seam][31:0];
    endfunction

    function automatic logic [31:0] scene_init_gain_offset(input int slot, input int seam);
        return scene_init[slot*5 + seam][63:32];
    endfunction

    function automatic logic [63:0] scene_last_record(input int slot, input int seam);
        return scene_record[slot*SCENE_RECORDS + (scene_lines[slot] - FIRST_ESTIMATED - 1) * 5 + seam][63:0];
    endfunction

    // Sensor stream
    // stream_line is the number the block must give the line in its epoch, or -1 for a beat it must discard.
    logic [52:0] stream_beat  [0:STREAM_BEATS-1];
    int          stream_line  [0:STREAM_BEATS-1];
    int          stream_epoch [0:STREAM_BEATS-1];
    int          stream_index [0:STREAM_BEATS-1];
    int          stream_tail = 0;
    int          rx_head = 0;
    int          rx_stop = -1;

    task automatic append_beat(input logic [52:0] beat, input int line, input int epoch, input int index);
        if (stream_tail >= STREAM_BEATS)
            fail("sensor stream too long");
        stream_beat[stream_tail]  = beat;
        stream_line[stream_tail]  = line;
        stream_epoch[stream_tail] = epoch;
        stream_index[stream_tail] = index;
        stream_tail++;
    endtask

    task automatic append_line(input int slot, input int scene_line, input int line, input int epoch);
        for (int b = 0; b < LINE_BEATS; b++)
            append_beat(scene_rx[slot*SCENE_BEATS + scene_line*LINE_BEATS + b][52:0], line, epoch, b);
    endtask

    task automatic append_scene(input int slot, input int epoch);
        for (int n = 0; n < scene_lines[slot]; n++)
            append_line(slot, n, n, epoch);
    endtask

    // After a reset the block discards up to the end of seam 4 right, so a whole line or its last strip goes first.
    task automatic append_reset_prefix(input int slot, input bit whole_line);
        for (int b = whole_line ? 0 : 144; b < LINE_BEATS; b++)
            append_beat(scene_rx[slot*SCENE_BEATS + b][52:0], -1, 0, b);
    endtask

    // Order errors
    localparam int ERROR_SIDE         = 0;
    localparam int ERROR_EARLY_LAST   = 1;
    localparam int ERROR_MISSING_LAST = 2;
    localparam int ERROR_SEAM_CHANGE  = 3;
    localparam int ERROR_WRONG_SEAM   = 4;

    int error_position [0:7];
    int error_count = 0;

    task automatic append_bad_line(input int slot, input int scene_line, input int kind);
        for (int b = 0; b < LINE_BEATS; b++) begin
            logic [52:0] beat;
            int strip;
            int index;
            bit wrong;
            beat = scene_rx[slot*SCENE_BEATS + scene_line*LINE_BEATS + b][52:0];
            strip = b / 16;
            index = b % 16;
            wrong = 1'b0;
            case (kind)
                ERROR_SIDE: if (strip == 1) begin
                    beat[51] = 1'b0;
                    wrong = index == 0;
                end
                ERROR_EARLY_LAST: if (strip == 3 && index == 6) begin
                    beat[52] = 1'b1;
                    wrong = 1'b1;
                end
                ERROR_MISSING_LAST: if (strip == 4 && index == 15) begin
                    beat[52] = 1'b0;
                    wrong = 1'b1;
                end
                ERROR_SEAM_CHANGE: if (strip == 6 && index == 9) begin
                    beat[50:48] = 3'd4;
                    wrong = 1'b1;
                end
                default: if (strip == 4) begin
                    beat[50:48] = 3'd3;
                    wrong = index == 0;
                end
            endcase
            if (wrong) begin
                error_position[error_count] = stream_tail;
                error_count++;
            end
            append_beat(beat, -1, 0, b);
        end
    endtask

    // Expected outputs
    logic [51:0] expect_strip       [0:EXPECT_STRIP-1];
    int          expect_strip_line  [0:EXPECT_STRIP-1];
    logic [66:0] expect_record      [0:EXPECT_RECORDS-1];
    int          expect_record_line [0:EXPECT_RECORDS-1];
    int          expect_strip_count = 0;
    int          expect_record_count = 0;
    int          epoch_strip_base  [0:MAX_EPOCHS-1];
    int          epoch_record_base [0:MAX_EPOCHS-1];
    int          strip_taken = 0;
    int          record_taken = 0;
    int          flush_strip_to = 0;
    int          flush_record_to = 0;

    task automatic expect_outputs(input int slot, input int epoch, input int last_line);
        epoch_strip_base[epoch]  = expect_strip_count;
        epoch_record_base[epoch] = expect_record_count;
        for (int n = FIRST_ESTIMATED; n <= last_line; n++) begin
            for (int i = 0; i < 80; i++) begin
                expect_strip[expect_strip_count] = scene_strip[slot*SCENE_STRIP + (n - FIRST_ESTIMATED)*80 + i][51:0];
                expect_strip_line[expect_strip_count] = n;
                expect_strip_count++;
            end
            for (int s = 0; s < 5; s++) begin
                expect_record[expect_record_count] = scene_record[slot*SCENE_RECORDS + (n - FIRST_ESTIMATED)*5 + s][66:0];
                expect_record_line[expect_record_count] = n;
                expect_record_count++;
            end
        end
    endtask

    // A core reset drops the outputs still owed. When the reset reaches the outputs, the monitor skips to these marks.
    task automatic mark_reset_epoch();
        flush_strip_to  = expect_strip_count;
        flush_record_to = expect_record_count;
    endtask

    // Traffic controls
    bit strip_hold = 1'b0;
    bit record_hold = 1'b0;
    bit throttle = 1'b0;
    int line_start_cycle [0:MAX_LINES-1];
    int epoch_first_accept [0:MAX_EPOCHS-1];
    int rx_quiet_from = 0;
    int rx_quiet_until = 0;
    bit isp_quiet = 1'b0;
    logic [31:0] random_state = 32'h1234_5678;

    function automatic int next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return int'(random_state & 32'h7FFF_FFFF);
    endfunction

    // Core-side monitor and drivers
    int   reset_low_run = 0;
    int   reset_since_rise = 1000;
    int   reset_last_pulse = 0;
    bit   core_started = 1'b0;
    bit   core_quiet;
    bit   reset_exempt;
    int   couple_strip_base = 0;
    int   couple_record_base = 0;
    int   strip_beat = 0;
    int   strip_seam_next = 0;
    int   record_seam_next = 0;
    int   rx_gap = 0;
    bit   strip_waiting = 1'b0;
    bit   record_waiting = 1'b0;
    logic [51:0] strip_word_q = '0;
    logic [66:0] record_word_q = '0;

    initial begin
        for (int i = 0; i < MAX_LINES; i++)
            line_start_cycle[i] = -1;
        for (int i = 0; i < MAX_EPOCHS; i++) begin
            epoch_first_accept[i] = -1;
            epoch_strip_base[i] = 0;
            epoch_record_base[i] = 0;
        end
    end

    always @(posedge clk) begin
        logic [51:0] strip_word;
        logic [66:0] record_word;
        bit strip_transfer;
        bit record_transfer;
        bit accepted;

        cycle++;
        idle_cycles++;
        if (idle_cycles > IDLE_LIMIT)
            fail($sformatf("watchdog: nothing moved for %0d cycles", IDLE_LIMIT));
        if (cycle > RUN_LIMIT)
            fail("watchdog: run too long");

        // Core reset as seen at the pin
        if (rst_n === 1'b1) begin
            if (reset_low_run > 0)
                reset_last_pulse = reset_low_run;
            reset_low_run = 0;
            if (reset_since_rise < 1000)
                reset_since_rise++;
        end else begin
            reset_low_run++;
            reset_since_rise = 0;
        end
        // In test mode the internal reset follows the pin, so the outputs fall one edge after it.
        if (test_mode === 1'b1)
            core_quiet = reset_low_run >= 2 || (reset_low_run == 0 && reset_since_rise <= 1 && reset_last_pulse >= 2);
        else
            core_quiet = reset_low_run >= 4 || (reset_low_run == 0 && reset_since_rise <= 3 && reset_last_pulse >= 4);
        reset_exempt = reset_low_run > 0 || reset_since_rise <= 3;

        if (reset_low_run == 4) begin
            core_started = 1'b1;
            if (strip_taken < flush_strip_to)
                strip_taken = flush_strip_to;
            if (record_taken < flush_record_to)
                record_taken = flush_record_to;
            couple_strip_base = strip_taken;
            couple_record_base = record_taken;
            strip_beat = 0;
            strip_seam_next = 0;
            record_seam_next = 0;
        end

        // Control outputs
        if (core_started && $isunknown({rx_ready, isp_strip_valid, isp_record_valid}))
            fail("rx_ready or an ISP valid is unknown");
        if (core_quiet && (rx_ready !== 1'b0 || isp_strip_valid !== 1'b0 || isp_record_valid !== 1'b0))
            fail("rx_ready or an ISP valid is high while the core is in reset");
        if (cycle >= rx_quiet_from && cycle < rx_quiet_until && rx_ready !== 1'b0)
            fail("rx_ready is high during BIST");
        if (isp_quiet && (isp_strip_valid !== 1'b0 || isp_record_valid !== 1'b0))
            fail("an ISP valid is high during BIST");

        // Blended strip link
        strip_word = {isp_strip_last, isp_strip_seam, isp_strip_data};
        // Nothing is judged before the first reset has reached the outputs,
        // since a netlist may start from any state.
        strip_transfer = core_started && isp_strip_valid === 1'b1 && isp_strip_ready === 1'b1;
        if (strip_waiting && !reset_exempt) begin
            if (isp_strip_valid !== 1'b1)
                fail("isp_strip_valid withdrawn before the beat was taken");
            else if (strip_word !== strip_word_q)
                fail("blended beat changed while waiting for isp_strip_ready");
        end
        if (strip_transfer) begin
            idle_cycles = 0;
            if ($isunknown({isp_strip_last, isp_strip_seam}))
                fail("isp_strip_last or isp_strip_seam unknown");
            if (int'(isp_strip_seam) != strip_seam_next)
                fail($sformatf("blended strip of seam %0d where seam %0d was due", isp_strip_seam, strip_seam_next));
            if (isp_strip_last !== (strip_beat == 15))
                fail($sformatf("isp_strip_last is %b on beat %0d of a strip", isp_strip_last, strip_beat));
            if (strip_taken >= expect_strip_count)
                fail($sformatf("unexpected blended beat %h", strip_word));
            else if (strip_word !== expect_strip[strip_taken])
                fail($sformatf("blended beat %0d of line %0d seam %0d: got %h, expected %h",
                               strip_beat, expect_strip_line[strip_taken], strip_seam_next,
                               strip_word, expect_strip[strip_taken]));
            strip_taken++;
            strip_checked++;
            if (strip_beat == 15) begin
                strip_beat = 0;
                strip_seam_next = (strip_seam_next + 1) % 5;
            end else
                strip_beat++;
        end

        // Record link
        record_word = {isp_record_seam, isp_record_data};
        record_transfer = core_started && isp_record_valid === 1'b1 && isp_record_ready === 1'b1;
        if (record_waiting && !reset_exempt) begin
            if (isp_record_valid !== 1'b1)
                fail("isp_record_valid withdrawn before the record was taken");
            else if (record_word !== record_word_q)
                fail("record changed while waiting for isp_record_ready");
        end
        if (record_transfer) begin
            idle_cycles = 0;
            if ($isunknown(isp_record_seam))
                fail("isp_record_seam unknown");
            if (int'(isp_record_seam) != record_seam_next)
                fail($sformatf("record of seam %0d where seam %0d was due", isp_record_seam, record_seam_next));
            if (record_taken >= expect_record_count)
                fail($sformatf("unexpected record %h", record_word));
            else if (record_word !== expect_record[record_taken])
                fail($sformatf("record of line %0d seam %0d: got %h, expected %h",
                               expect_record_line[record_taken], record_seam_next,
                               record_word, expect_record[record_taken]));
            record_taken++;
            record_checked++;
            record_seam_next = (record_seam_next + 1) % 5;
        end

        // A seam starts only with the FIFO and the record buffer empty, so neither link can run a seam ahead.
        if (strip_taken - couple_strip_base > 16 * (record_taken - couple_record_base + 1))
            fail("blended strip of a seam started before the previous record was taken");
        if (record_taken - couple_record_base > (strip_taken - couple_strip_base) / 16 + 1)
            fail("record sent before the previous blended strip was complete");

        strip_waiting  = core_started && isp_strip_valid === 1'b1 && isp_strip_ready !== 1'b1;
        record_waiting = core_started && isp_record_valid === 1'b1 && isp_record_ready !== 1'b1;
        strip_word_q   = strip_word;
        record_word_q  = record_word;

        // Receiver link
        accepted = rx_valid === 1'b1 && rx_ready === 1'b1;
        if (accepted) begin
            int line;
            int epoch;
            int index;
            idle_cycles = 0;
            line  = stream_line[rx_head];
            epoch = stream_epoch[rx_head];
            index = stream_index[rx_head];
            if (line >= 0 && epoch_first_accept[epoch] < 0)
                epoch_first_accept[epoch] = cycle;
            if (line >= 0 && index == 0 && epoch == 0)
                line_start_cycle[line] = cycle;

            // At most one line ahead of the engine
            if (line > FIRST_ESTIMATED && index % 32 == 0) begin
                int finished;
                finished = 5 * (line - 1 - FIRST_ESTIMATED) + index / 32;
                if (record_taken - epoch_record_base[epoch] < finished
                        || strip_taken - epoch_strip_base[epoch] < 16 * finished)
                    fail($sformatf("seam %0d of line %0d taken before seam %0d of line %0d was finished",
                                   index / 32, line, index / 32, line - 1));
            end
            rx_head++;
            rx_accepted++;
        end

        if (!(rx_valid === 1'b1 && !accepted)) begin
            if (throttle && accepted && next_random() % 8 == 0)
                rx_gap = 1 + next_random() % 3;
            if (rx_gap > 0) begin
                rx_gap--;
                rx_valid <= 1'b0;
            end else if (rx_head < stream_tail && rx_head != rx_stop) begin
                rx_valid <= 1'b1;
                {rx_last, rx_side, rx_seam, rx_data} <= stream_beat[rx_head];
            end else
                rx_valid <= 1'b0;
        end

        isp_strip_ready  <= !strip_hold && !(throttle && next_random() % 4 == 0);
        isp_record_ready <= !record_hold && !(throttle && next_random() % 2 == 0);
    end

    // APB-side monitor
    int  apb_reset_low_run = 0;
    bit  apb_started = 1'b0;

    always @(posedge pclk) begin
        if (presetn === 1'b1)
            apb_reset_low_run = 0;
        else begin
            apb_reset_low_run++;
            if (apb_reset_low_run >= 4)
                apb_started = 1'b1;
        end
        if (apb_started && $isunknown({pready, bist_done, bist_fail}))
            fail("pready, bist_done or bist_fail is unknown");
    end

    // APB master
    logic [31:0] apb_rdata;
    logic        apb_error;
    int          apb_waits;
    bit          apb_aborted;

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(negedge pclk);
        penable = 1'b1;
        apb_waits = 0;
        apb_aborted = 1'b0;
        forever begin
            @(posedge pclk);
            if (presetn !== 1'b1) begin
                apb_aborted = 1'b1;
                break;
            end
            if (pready === 1'b1)
                break;
            if ($isunknown(pready))
                fail($sformatf("pready unknown during an access to %h", address));
            apb_waits++;
            if (apb_waits > APB_WAIT_LIMIT)
                fail($sformatf("APB access to %h never completes", address));
        end
        apb_rdata = prdata;
        apb_error = pslverr;
        if (!apb_aborted) begin
            idle_cycles = 0;
            if ($isunknown(pslverr))
                fail($sformatf("pslverr unknown on an access to %h", address));
            if (!write && !pslverr && $isunknown(prdata))
                fail($sformatf("prdata reads %h on a read of %h", prdata, address));
        end
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    function automatic bit apb_side(input logic [11:0] address);
        return address < ADDR_STATUS;
    endfunction

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        apb_access(1'b0, address, '0);
        if (apb_error)
            fail($sformatf("read of %h ends with pslverr", address));
        if (apb_side(address) && apb_waits != 0)
            fail($sformatf("read of %h took %0d wait states", address, apb_waits));
        value = apb_rdata;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        apb_access(1'b1, address, value);
        if (apb_error)
            fail($sformatf("write of %h ends with pslverr", address));
        if (apb_side(address) && apb_waits != 0)
            fail($sformatf("write of %h took %0d wait states", address, apb_waits));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] value;
        read_register(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    endtask

    task automatic expect_error(input bit write, input logic [11:0] address, input bit first_cycle);
        apb_access(write, address, 32'hFFFF_FFFF);
        if (apb_error !== 1'b1)
            fail($sformatf("%s of %h completes without pslverr", write ? "write" : "read", address));
        if (first_cycle && apb_waits != 0)
            fail($sformatf("refused access to %h took %0d wait states", address, apb_waits));
    endtask

    // Core registers answer with pslverr until the in-reset flag has cleared.
    task automatic wait_core_registers();
        int tries = 0;
        do begin
            apb_access(1'b0, ADDR_STATUS, '0);
            tries++;
            if (tries > 40)
                fail("core registers still refused long after the core reset");
        end while (apb_error);
    endtask

    function automatic logic [31:0] clamp_displacement(input logic [31:0] value);
        int dx;
        int dy;
        dx = int'($signed(value[15:0]));
        dy = int'($signed(value[31:16]));
        if (dx > 4095)  dx = 4095;
        if (dx < -4096) dx = -4096;
        if (dy > 1792)  dy = 1792;
        if (dy < -1792) dy = -1792;
        return {dy[15:0], dx[15:0]};
    endfunction

    // Resets
    task automatic core_reset_pulse(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic apb_reset_pulse(input int cycles);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (cycles) @(negedge pclk);
        presetn = 1'b1;
    endtask

    // Shortest reset of one domain, started while an access is under way
    bit pulse_done = 1'b1;

    task automatic schedule_reset_pulse(input bit apb_domain, input real delay_ns);
        pulse_done = 1'b0;
        fork
            begin
                #(delay_ns);
                if (apb_domain)
                    apb_reset_pulse(4);
                else
                    core_reset_pulse(4);
                pulse_done = 1'b1;
            end
        join_none
    endtask

    task automatic wait_reset_pulse();
        while (!pulse_done)
            @(posedge clk);
    endtask

    // Returns once two pclk edges have sampled presetn high, so that the next access is the first the bridge can take.
    task automatic wait_apb_reset_end();
        int high_edges = 0;
        while (high_edges < 2) begin
            @(posedge pclk);
            high_edges = presetn === 1'b1 ? high_edges + 1 : 0;
        end
    endtask

    task automatic power_on();
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (8) @(posedge pclk);
        repeat (20) @(posedge clk);
        @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        wait_apb_reset_end();
        wait_core_registers();
    endtask

    // Register access tasks
    task automatic write_scene_init(input int slot);
        for (int s = 0; s < 5; s++) begin
            write_register(init_displacement_addr(s), scene_init_displacement(slot, s));
            write_register(init_gain_offset_addr(s), scene_init_gain_offset(slot, s));
        end
        for (int s = 0; s < 5; s++) begin
            expect_register(init_displacement_addr(s), scene_init_displacement(slot, s), '1);
            expect_register(init_gain_offset_addr(s), scene_init_gain_offset(slot, s), '1);
        end
    endtask

    // Valid while fewer than 44 lines are in, when the core keeps loading its INIT registers.
    task automatic check_loaded_state(input int slot);
        for (int s = 0; s < 5; s++) begin
            expect_register(displacement_addr(s), clamp_displacement(scene_init_displacement(slot, s)), '1);
            expect_register(gain_offset_addr(s), scene_init_gain_offset(slot, s), '1);
        end
    endtask

    task automatic check_reset_registers();
        for (int s = 0; s < 5; s++) begin
            expect_register(init_displacement_addr(s), 32'h0, '1);
            expect_register(init_gain_offset_addr(s), GAIN_ONE, '1);
            expect_register(displacement_addr(s), 32'h0, '1);
            expect_register(gain_offset_addr(s), GAIN_ONE, '1);
        end
    endtask

    task automatic wait_outputs();
        while (strip_taken < expect_strip_count || record_taken < expect_record_count || rx_head < stream_tail)
            @(posedge clk);
        repeat (2000) @(posedge clk);
    endtask

    // Final displacement of the last line, lines counted, filled
    task automatic check_final_state(input int slot, input bit order_error);
        for (int s = 0; s < 5; s++)
            expect_register(displacement_addr(s), scene_last_record(slot, s)[31:0], '1);
        expect_register(ADDR_STATUS, {16'(scene_lines[slot]), 14'h0, 1'b1, order_error}, '1);
    endtask

    // BIST tasks
    real bist_start_time;
    real bist_done_time;

    task automatic wait_bist_done();
        int polls = 0;
        do begin
            @(posedge pclk);
            polls++;
            if (polls > 6000)
                fail("bist_done never rises");
        end while (bist_done !== 1'b1);
        bist_done_time = $realtime;
    endtask

    function automatic int bist_cycles();
        return int'($ceil((bist_done_time - bist_start_time) / clk_period_ns));
    endfunction

    task automatic start_bist_register();
        write_register(ADDR_BIST_CONTROL, 32'h1);
        bist_start_time = $realtime;
    endtask

    task automatic pulse_bist_start();
        @(negedge pclk);
        bist_start = 1'b1;
        repeat (4) @(negedge pclk);
        bist_start = 1'b0;
    endtask

    task automatic start_bist_pin();
        real edge_time;
        @(negedge pclk);
        edge_time = $realtime;
        bist_start = 1'b1;
        repeat (4) @(negedge pclk);
        bist_start = 1'b0;
        bist_start_time = edge_time;
    endtask

    task automatic check_bist_result(input logic [31:0] status, input logic [19:0] flags);
        expect_register(ADDR_BIST_STATUS, status, '1);
        expect_register(ADDR_BIST_FAIL, {12'h0, flags}, '1);
        if (bist_done !== status[0] || bist_fail !== flags)
            fail($sformatf("BIST pins show done %b fail %h, expected %b and %h", bist_done, bist_fail, status[0], flags));
    endtask

    // The first run's result must stay put, which also shows that no ignored start was queued.
    task automatic check_no_new_run(input logic [31:0] status);
        repeat (500) @(posedge clk);
        if (bist_done !== 1'b1)
            fail("a further BIST run started after the run ended");
        expect_register(ADDR_BIST_STATUS, status, '1);
    endtask

    task automatic check_bist_duration(input string how);
        int cycles;
        cycles = bist_cycles();
        if (cycles > BIST_BUDGET)
            fail($sformatf("BIST started by %s took %0d clk cycles", how, cycles));
        if (cycles < MARCH_CYCLES)
            fail($sformatf("BIST started by %s ended after %0d clk cycles, shorter than March C-", how, cycles));
    endtask

    // Runs
    string main_scene;

    task automatic traffic_run(input string default_scene, input bit figure);
        if (!$value$plusargs("scene=%s", main_scene))
            main_scene = default_scene;
        load_scene(0, main_scene);
        write_scene_init(0);
        check_loaded_state(0);

        append_reset_prefix(0, 1'b1);
        append_scene(0, 0);
        expect_outputs(0, 0, scene_lines[0] - 1);
        wait_outputs();

        if (figure) begin
            int longest = 0;
            int intervals = 0;
            for (int n = FIRST_ESTIMATED + 1; n + 1 < scene_lines[0]; n++) begin
                if (line_start_cycle[n] >= 0 && line_start_cycle[n + 1] >= 0) begin
                    if (line_start_cycle[n + 1] - line_start_cycle[n] > longest)
                        longest = line_start_cycle[n + 1] - line_start_cycle[n];
                    intervals++;
                end
            end
            if (intervals == 0)
                fail("no steady-state line interval measured");
            $display("FIGURE line_cycles %0d", longest);
            if (longest > LINE_BUDGET)
                fail($sformatf("line_cycles %0d is over the line budget of %0d", longest, LINE_BUDGET));
            // A slower line means that an engine pass makes reads the plan does not count,
            // even when every output matches.
            if (longest > LINE_PLAN)
                fail($sformatf("line_cycles %0d is over the cycle plan of %0d", longest, LINE_PLAN));
        end

        check_final_state(0, 1'b0);
    endtask

    task automatic bist_run();
        check_bist_result(32'h0, 20'h0);
        expect_register(ADDR_BIST_CONTROL, 32'h0, '1);

        // Start by register, from idle
        start_bist_register();
        rx_quiet_from  = cycle + 200;
        rx_quiet_until = cycle + MARCH_CYCLES;
        isp_quiet = 1'b1;
        repeat (100) @(posedge clk);
        expect_register(ADDR_BIST_STATUS, BIST_BUSY, BIST_BUSY | BIST_DONE);
        if (bist_done !== 1'b0)
            fail("bist_done high while a run is busy");
        repeat (400) @(posedge clk);
        write_register(ADDR_BIST_CONTROL, 32'h1);
        pulse_bist_start();
        wait_bist_done();
        isp_quiet = 1'b0;
        $display("FIGURE bist_cycles %0d", bist_cycles());
        check_bist_duration("BIST_CONTROL");
        check_bist_result(BIST_DONE, 20'h0);
        expect_register(ADDR_BIST_CONTROL, 32'h0, '1);
        check_no_new_run(BIST_DONE);

        // Start by pin
        start_bist_pin();
        repeat (100) @(posedge clk);
        expect_register(ADDR_BIST_STATUS, BIST_BUSY, BIST_BUSY | BIST_DONE);
        if (bist_done !== 1'b0)
            fail("bist_done high while the run started by bist_start is busy");
        wait_bist_done();
        check_bist_duration("bist_start");
        check_bist_result(BIST_DONE, 20'h0);

        // Register and pin in one cycle
        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = 1'b1;
        paddr   = ADDR_BIST_CONTROL;
        pwdata  = 32'h1;
        @(negedge pclk);
        penable    = 1'b1;
        bist_start = 1'b1;
        bist_start_time = $realtime;
        @(posedge pclk);
        if (pready !== 1'b1 || pslverr !== 1'b0)
            fail("BIST_CONTROL write with wait states or pslverr");
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
        repeat (3) @(negedge pclk);
        bist_start = 1'b0;
        wait_bist_done();
        check_bist_duration("BIST_CONTROL and bist_start together");
        check_bist_result(BIST_DONE, 20'h0);
        check_no_new_run(BIST_DONE);

        // APB reset during a run: the result is not reported
        start_bist_register();
        repeat (1000) @(posedge clk);
        apb_reset_pulse(4);
        wait_apb_reset_end();
        check_bist_result(32'h0, 20'h0);
        repeat (3000) @(posedge clk);
        check_bist_result(32'h0, 20'h0);
        start_bist_register();
        wait_bist_done();
        check_bist_duration("BIST_CONTROL after an APB reset");
        check_bist_result(BIST_DONE, 20'h0);

        // Core reset during a run: aborted, every flag set
        start_bist_register();
        repeat (1000) @(posedge clk);
        core_reset_pulse(20);
        wait_bist_done();
        check_bist_result(BIST_DONE | BIST_ABORTED | BIST_ANY_FAIL, 20'hFFFFF);
        wait_core_registers();
        start_bist_pin();
        repeat (100) @(posedge clk);
        expect_register(ADDR_BIST_STATUS, BIST_BUSY, BIST_BUSY | BIST_DONE);
        wait_bist_done();
        check_bist_duration("bist_start after a core reset");
        check_bist_result(BIST_DONE, 20'h0);
    endtask

    // Same rule as the SRAM models: PATH must end the macro's name, with '/' taken as '.'
    function automatic bit names_macro(input string name, input string path);
        int name_index;
        int path_index;
        name_index = name.len() - 1;
        path_index = path.len() - 1;
        if (path_index < 0)
            return 1'b0;
        while (path_index >= 0) begin
            byte expected;
            if (path[path_index] == "\\" || path[path_index] == " ") begin
                path_index--;
                continue;
            end
            expected = path[path_index] == "/" ? "." : path[path_index];
            if (name_index < 0 || name[name_index] != expected)
                return 1'b0;
            name_index--;
            path_index--;
        end
        return 1'b1;
    endfunction

    task automatic bist_fault_run();
        string faults;
        string banks [0:3];
        logic [19:0] expected = '0;
        int start = 0;

        banks[0] = "u_ref";
        banks[1] = "u_even";
        banks[2] = "u_odd";
        banks[3] = "u_pyr";
        if (!$value$plusargs("sram_fault=%s", faults))
            fail("bist_fault needs +sram_fault=PATH[:BIT[:VALUE]][,...]");

        // Each entry must name at least one macro
        for (int index = 0; index <= faults.len(); index++) begin
            if (index == faults.len() || faults[index] == ",") begin
                string entry;
                string path;
                int fault_bit;
                int colon;
                logic [19:0] named;
                entry = faults.substr(start, index - 1);
                start = index + 1;
                colon = entry.len();
                for (int position = entry.len() - 1; position >= 0; position--)
                    if (entry[position] == ":")
                        colon = position;
                path = entry.substr(0, colon - 1);
                fault_bit = colon + 1 < entry.len() ? entry.substr(colon + 1, entry.len() - 1).atoi() : 5;
                named = '0;
                for (int s = 0; s < 5; s++)
                    for (int k = 0; k < 4; k++)
                        if (names_macro($sformatf("seam_aligner_tb.dut.g_seam[%0d].u_slice.%s.u_macro", s, banks[k]), path)) begin
                            if (fault_bit >= (k == 0 ? 128 : 64))
                                fail($sformatf("+sram_fault entry %s: bit %0d is outside %s", entry, fault_bit, banks[k]));
                            named[4*s + k] = 1'b1;
                        end
                if (named == '0)
                    fail($sformatf("+sram_fault entry %s names no macro", entry));
                expected |= named;
            end
        end

        start_bist_register();
        wait_bist_done();
        check_bist_duration("BIST_CONTROL");
        check_bist_result(BIST_DONE | BIST_ANY_FAIL, expected);
    endtask

    task automatic stalls_run();
        int base;

        if (!$value$plusargs("scene=%s", main_scene))
            main_scene = "limits";
        load_scene(0, main_scene);
        write_scene_init(0);
        append_reset_prefix(0, 1'b0);
        append_scene(0, 0);
        expect_outputs(0, 0, scene_lines[0] - 1);
        base = epoch_strip_base[0];

        // Strip link stopped for 20 cycles after beat 3 of the first blended strip
        while (strip_taken < base + 4)
            @(posedge clk);
        strip_hold = 1'b1;
        repeat (20) @(posedge clk);
        strip_hold = 1'b0;

        // Record link stopped from the record of seam 2 for several seam times
        while (record_taken < epoch_record_base[0] + 2)
            @(posedge clk);
        record_hold = 1'b1;
        repeat (5000) @(posedge clk);
        record_hold = 1'b0;

        // Both links stopped for longer than a line, in the second estimated line
        while (strip_taken < base + 80 + 16 + 7)
            @(posedge clk);
        strip_hold = 1'b1;
        record_hold = 1'b1;
        repeat (12000) @(posedge clk);
        strip_hold = 1'b0;
        record_hold = 1'b0;

        wait_outputs();
        check_final_state(0, 1'b0);
    endtask

    task automatic core_reset_run();
        logic [31:0] value;
        int cut;

        // Shortest core reset during an open read and an open write
        for (int trial = 0; trial < 17; trial++) begin
            logic [31:0] written;
            written = 32'h0312_0A50 + 32'(trial);
            write_register(init_displacement_addr(1), written);
            schedule_reset_pulse(1'b0, 2.0 * trial);
            apb_access(1'b0, init_displacement_addr(1), '0);
            if (!apb_error && apb_rdata !== written)
                fail($sformatf("read during a short core reset returns %h without pslverr, written %h", apb_rdata, written));
            wait_reset_pulse();
            wait_core_registers();
            expect_register(init_displacement_addr(1), 32'h0, '1);
        end
        for (int trial = 0; trial < 17; trial++) begin
            logic [31:0] written;
            written = 32'h0211_0B40 + 32'(trial);
            schedule_reset_pulse(1'b0, 2.0 * trial);
            apb_access(1'b1, init_displacement_addr(2), written);
            wait_reset_pulse();
            wait_core_registers();
            read_register(init_displacement_addr(2), value);
            if (value !== 32'h0 && (apb_error || value !== written))
                fail($sformatf("INIT_DISPLACEMENT(2) reads %h after a write cut by a short core reset", value));
        end
        write_register(init_displacement_addr(2), 32'h0);

        // Traffic, then a core reset in the middle of a strip
        load_scene(0, "workload");
        load_scene(1, "second");
        write_scene_init(0);
        append_reset_prefix(0, 1'b0);
        for (int n = 0; n <= FIRST_ESTIMATED; n++)
            append_line(0, n, n, 0);
        cut = stream_tail + 3*16 + 8;
        for (int b = 0; b < LINE_BEATS; b++)
            append_beat(scene_rx[(FIRST_ESTIMATED + 1)*LINE_BEATS + b][52:0],
                        stream_tail < cut ? FIRST_ESTIMATED + 1 : -1, 0, b);
        append_scene(1, 1);
        expect_outputs(0, 0, scene_lines[0] - 1);
        mark_reset_epoch();
        expect_outputs(1, 1, scene_lines[1] - 1);

        while (rx_head < cut)
            @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (40) @(posedge clk);
        expect_error(1'b0, ADDR_STATUS, 1'b1);
        expect_error(1'b1, init_displacement_addr(0), 1'b1);
        expect_register(ADDR_ID, ID_VALUE, '1);
        @(negedge clk);
        rst_n = 1'b1;
        expect_error(1'b0, init_displacement_addr(0), 1'b1);
        expect_register(ADDR_ID, ID_VALUE, '1);
        wait_core_registers();
        for (int s = 0; s < 5; s++) begin
            expect_register(init_displacement_addr(s), 32'h0, '1);
            expect_register(init_gain_offset_addr(s), GAIN_ONE, '1);
        end
        write_scene_init(1);

        wait_outputs();
        if (epoch_first_accept[1] < 0)
            fail("second scene never accepted");
        check_final_state(1, 1'b0);
    endtask

    task automatic apb_reset_run();
        logic [31:0] value;
        logic [31:0] changed;
        int base;

        if (!$value$plusargs("scene=%s", main_scene))
            main_scene = "second";
        load_scene(0, main_scene);
        write_scene_init(0);
        append_reset_prefix(0, 1'b0);
        append_scene(0, 0);
        expect_outputs(0, 0, scene_lines[0] - 1);
        base = epoch_record_base[0];

        // Accesses while the lines fill
        while (rx_head < 10 * LINE_BEATS) begin
            expect_register(ADDR_ID, ID_VALUE, '1);
            expect_register(init_gain_offset_addr(3), scene_init_gain_offset(0, 3), '1);
        end

        // APB reset during an open read
        schedule_reset_pulse(1'b1, 7.0);
        apb_access(1'b0, init_displacement_addr(0), '0);
        if (!apb_aborted && (apb_error || apb_rdata !== scene_init_displacement(0, 0)))
            fail("read completed across an APB reset with a wrong value");
        wait_reset_pulse();
        wait_apb_reset_end();
        expect_register(init_displacement_addr(2), scene_init_displacement(0, 2), '1);
        expect_register(ADDR_ID, ID_VALUE, '1);
        check_bist_result(32'h0, 20'h0);
        while (rx_head < 20 * LINE_BEATS)
            expect_register(ADDR_STATUS, 32'h0, 32'h3);

        // APB reset during an open write, once the seams estimate
        while (record_taken < base + 2)
            @(posedge clk);
        changed = 32'h0005_FFF0;
        schedule_reset_pulse(1'b1, 12.0);
        apb_access(1'b1, init_displacement_addr(4), changed);
        wait_reset_pulse();
        wait_apb_reset_end();
        read_register(init_displacement_addr(4), value);
        if (value !== changed && value !== scene_init_displacement(0, 4))
            fail($sformatf("INIT_DISPLACEMENT(4) reads %h after a write cut by an APB reset", value));
        expect_register(ADDR_STATUS, 32'h2, 32'h3);

        wait_outputs();
        check_final_state(0, 1'b0);
    endtask

    task automatic bist_traffic_run();
        int first_second;
        int drained;
        int drain_cycle;

        load_scene(0, "workload");
        load_scene(1, "second");
        write_scene_init(0);
        append_reset_prefix(0, 1'b0);
        for (int n = 0; n <= FIRST_ESTIMATED + 1; n++)
            append_line(0, n, n, 0);
        first_second = stream_tail;
        append_scene(1, 1);
        expect_outputs(0, 0, FIRST_ESTIMATED + 1);
        drained = expect_strip_count;
        expect_outputs(1, 1, scene_lines[1] - 1);

        // Blended beat waiting on the ISP, 8 beats of seam 1 left of line 44 taken
        rx_stop = first_second - LINE_BEATS + 2*16 + 8;
        while (strip_taken < 16 + 4)
            @(posedge clk);
        strip_hold = 1'b1;
        while (rx_head < rx_stop || isp_strip_valid !== 1'b1)
            @(posedge clk);
        start_bist_register();
        rx_stop = -1;

        // The INIT values of the next scene must wait for the refill after BIST.
        write_scene_init(1);
        strip_hold = 1'b0;

        while (strip_taken < drained || record_taken < epoch_record_base[1])
            @(posedge clk);
        drain_cycle = cycle;
        rx_quiet_from  = cycle;
        rx_quiet_until = cycle + MARCH_CYCLES;
        isp_quiet = 1'b1;
        if (rx_head != first_second)
            fail("receiver did not stop at the end of the line");
        wait_bist_done();
        isp_quiet = 1'b0;
        check_bist_result(BIST_DONE, 20'h0);

        wait_outputs();
        if (epoch_first_accept[1] < drain_cycle + MARCH_CYCLES)
            fail($sformatf("receiver resumed %0d cycles after the links drained, during BIST",
                           epoch_first_accept[1] - drain_cycle));
        check_final_state(1, 1'b0);
    endtask

    task automatic order_error_run();
        int kinds [0:4];
        int error_line [0:4];
        int next_line;

        if (!$value$plusargs("scene=%s", main_scene))
            main_scene = "second";
        load_scene(0, main_scene);
        write_scene_init(0);
        append_reset_prefix(0, 1'b0);

        kinds[0] = ERROR_SIDE;         error_line[0] = 5;
        kinds[1] = ERROR_EARLY_LAST;   error_line[1] = 12;
        kinds[2] = ERROR_MISSING_LAST; error_line[2] = 20;
        kinds[3] = ERROR_SEAM_CHANGE;  error_line[3] = 28;
        kinds[4] = ERROR_WRONG_SEAM;   error_line[4] = FIRST_ESTIMATED + 1;
        next_line = 0;
        for (int e = 0; e < 5; e++) begin
            while (next_line < error_line[e]) begin
                append_line(0, next_line, next_line, 0);
                next_line++;
            end
            append_bad_line(0, next_line, kinds[e]);
        end
        while (next_line < scene_lines[0]) begin
            append_line(0, next_line, next_line, 0);
            next_line++;
        end
        expect_outputs(0, 0, scene_lines[0] - 1);

        while (rx_head < 2 * LINE_BEATS)
            @(posedge clk);
        expect_register(ADDR_STATUS, 32'h0, 32'h1);

        for (int e = 0; e < 5; e++) begin
            while (rx_head <= error_position[e])
                @(posedge clk);
            repeat (100) @(posedge clk);
            expect_register(ADDR_STATUS, 32'h1, 32'h1);
            if (e < 4) begin
                write_register(ADDR_STATUS_CLEAR, 32'h1);
                expect_register(ADDR_STATUS, 32'h0, 32'h1);
            end
        end

        wait_outputs();
        check_final_state(0, 1'b1);
        write_register(ADDR_STATUS_CLEAR, 32'h1);
        expect_register(ADDR_STATUS, 32'h0, 32'h1);
    endtask

    task automatic registers_run();
        logic [31:0] displacement [0:4];
        logic [31:0] gain_offset [0:4];
        logic [11:0] unmapped [0:9];
        logic [11:0] read_only [0:13];

        // Reset values
        expect_register(ADDR_ID, ID_VALUE, '1);
        expect_register(ADDR_BIST_CONTROL, 32'h0, '1);
        check_bist_result(32'h0, 20'h0);
        expect_register(ADDR_STATUS, 32'h0, '1);
        apb_access(1'b0, ADDR_STATUS_CLEAR, '0);
        if (apb_error)
            fail("read of STATUS_CLEAR ends with pslverr");
        check_reset_registers();

        // INIT registers, loaded and clamped while no line is in
        displacement[0] = 32'h0701_7FFF;
        displacement[1] = 32'hF8FF_8000;
        displacement[2] = 32'h0700_0FFF;
        displacement[3] = 32'hF900_F000;
        displacement[4] = 32'h0123_1234;
        gain_offset[0]  = 32'hA5A5_5A5A;
        gain_offset[1]  = 32'h5A5A_A5A5;
        gain_offset[2]  = 32'hFFFF_FFFF;
        gain_offset[3]  = 32'h0000_0000;
        gain_offset[4]  = 32'h8001_0FFE;
        for (int pattern = 0; pattern < 2; pattern++) begin
            if (pattern == 1)
                for (int s = 0; s < 5; s++) begin
                    displacement[s] = ~displacement[s];
                    gain_offset[s] = ~gain_offset[s];
                end
            for (int s = 0; s < 5; s++) begin
                write_register(init_displacement_addr(s), displacement[s]);
                write_register(init_gain_offset_addr(s), gain_offset[s]);
            end
            for (int s = 0; s < 5; s++) begin
                expect_register(init_displacement_addr(s), displacement[s], '1);
                expect_register(init_gain_offset_addr(s), gain_offset[s], '1);
                expect_register(displacement_addr(s), clamp_displacement(displacement[s]), '1);
                expect_register(gain_offset_addr(s), gain_offset[s], '1);
            end
        end

        // Read-only registers ignore writes
        read_only[0] = ADDR_ID;
        read_only[1] = ADDR_BIST_STATUS;
        read_only[2] = ADDR_BIST_FAIL;
        read_only[3] = ADDR_STATUS;
        for (int s = 0; s < 5; s++) begin
            read_only[4 + 2*s] = displacement_addr(s);
            read_only[5 + 2*s] = gain_offset_addr(s);
        end
        for (int i = 0; i < 14; i++)
            write_register(read_only[i], 32'h0F0F_0F0F);
        expect_register(ADDR_ID, ID_VALUE, '1);
        check_bist_result(32'h0, 20'h0);
        expect_register(ADDR_STATUS, 32'h0, '1);
        for (int s = 0; s < 5; s++) begin
            expect_register(displacement_addr(s), clamp_displacement(displacement[s]), '1);
            expect_register(gain_offset_addr(s), gain_offset[s], '1);
        end

        // Write-only registers
        write_register(ADDR_BIST_CONTROL, 32'h0);
        write_register(ADDR_STATUS_CLEAR, 32'h1);
        repeat (50) @(posedge clk);
        check_bist_result(32'h0, 20'h0);
        expect_register(ADDR_STATUS, 32'h0, '1);

        // Unmapped addresses
        unmapped[0] = 12'h018;
        unmapped[1] = 12'h01C;
        unmapped[2] = 12'h0FC;
        unmapped[3] = 12'h150;
        unmapped[4] = 12'h15C;
        unmapped[5] = 12'h1F0;
        unmapped[6] = 12'h200;
        unmapped[7] = 12'h500;
        unmapped[8] = 12'h900;
        unmapped[9] = 12'hFFC;
        for (int i = 0; i < 10; i++) begin
            expect_error(1'b0, unmapped[i], 1'b0);
            expect_error(1'b1, unmapped[i], 1'b0);
        end
        for (int s = 0; s < 5; s++) begin
            expect_register(init_displacement_addr(s), displacement[s], '1);
            expect_register(init_gain_offset_addr(s), gain_offset[s], '1);
        end
        expect_register(ADDR_ID, ID_VALUE, '1);

        // APB reset keeps the core registers
        apb_reset_pulse(4);
        wait_apb_reset_end();
        expect_register(init_displacement_addr(3), displacement[3], '1);
        for (int s = 0; s < 5; s++)
            expect_register(init_gain_offset_addr(s), gain_offset[s], '1);

        // Core registers refused during a core reset, cleared after it
        @(negedge clk);
        rst_n = 1'b0;
        repeat (40) @(posedge clk);
        expect_error(1'b0, init_displacement_addr(0), 1'b1);
        expect_error(1'b1, init_gain_offset_addr(1), 1'b1);
        expect_error(1'b0, ADDR_STATUS, 1'b1);
        expect_register(ADDR_ID, ID_VALUE, '1);
        expect_register(ADDR_BIST_STATUS, 32'h0, '1);
        @(negedge clk);
        rst_n = 1'b1;
        expect_error(1'b1, init_displacement_addr(4), 1'b1);
        wait_core_registers();
        check_reset_registers();

        test_mode_resets();
    endtask

    // test_mode changes only while both resets are held, as on a tester.
    task automatic test_mode_resets();
        logic [31:0] written;

        @(negedge pclk);
        presetn = 1'b0;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge pclk);
        test_mode = 1'b1;
        repeat (8) @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        wait_apb_reset_end();
        wait_core_registers();

        // Registers and BIST with the resets taken from the pins
        expect_register(ADDR_ID, ID_VALUE, '1);
        check_bist_result(32'h0, 20'h0);
        written = 32'h0312_0A50;
        write_register(init_displacement_addr(2), written);
        expect_register(init_displacement_addr(2), written, '1);
        start_bist_register();
        wait_bist_done();
        check_bist_duration("BIST_CONTROL in test mode");
        check_bist_result(BIST_DONE, 20'h0);

        // APB reset, seen on bist_done one pclk edge after presetn falls
        @(negedge pclk);
        presetn = 1'b0;
        @(negedge pclk);
        if (bist_done !== 1'b0)
            fail("bist_done still high one pclk edge into an APB reset in test mode");
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
        wait_apb_reset_end();
        check_bist_result(32'h0, 20'h0);
        expect_register(init_displacement_addr(2), written, '1);

        // Core reset, seen on rx_ready one clk edge after rst_n falls
        repeat (20) @(posedge clk);
        if (rx_ready !== 1'b1)
            fail("rx_ready low with the core idle in test mode");
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        if (rx_ready !== 1'b0)
            fail("rx_ready still high one clk edge into a core reset in test mode");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        wait_core_registers();
        check_reset_registers();
    endtask

    // Test selection
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        void'($value$plusargs("cases=%s", cases_dir));
        begin
            int seed;
            if ($value$plusargs("seed=%d", seed))
                random_state = 32'h1234_5678 ^ 32'(seed * 32'h9E37_79B9) | 32'h1;
        end

        power_on();

        if (test_name == "workload")
            traffic_run("workload", 1'b1);
        else if (test_name == "limits")
            traffic_run("limits", 1'b0);
        else if (test_name == "edge") begin
            throttle = 1'b1;
            traffic_run("edge", 1'b0);
        end else if (test_name == "bist")
            bist_run();
        else if (test_name == "bist_fault")
            bist_fault_run();
        else if (test_name == "stalls")
            stalls_run();
        else if (test_name == "core_reset")
            core_reset_run();
        else if (test_name == "apb_reset")
            apb_reset_run();
        else if (test_name == "bist_traffic")
            bist_traffic_run();
        else if (test_name == "order_error")
            order_error_run();
        else if (test_name == "registers")
            registers_run();
        else if (test_name == "faint")
            traffic_run("faint", 1'b0);
        else
            fail($sformatf("unknown +test=%s", test_name));

        pass();
    end

endmodule
