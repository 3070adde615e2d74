// Echo canceller bench
`timescale 1ns/1ps
module echo_canceller_tb;

    localparam realtime RESET_LENGTH = 160.0;
    localparam real     RING_PERIOD = 40.0;

    // Reset values that follow the partition's TAPS
    localparam logic [7:0] TAPS_VALUE = 8'd8;
    localparam logic [7:0] LEAD_RESET = TAPS_VALUE / 2;
    localparam logic [7:0] MOVE_LIMIT_RESET = 8'd16 * LEAD_RESET;
    localparam logic [9:0] DELAY_MAX = 10'd1024 - 10'(TAPS_VALUE);

    // Converter stream modes
    localparam int CONV_IDLE = 0;
    localparam int CONV_STREAM = 1;
    localparam int CONV_ZERO = 2;
    localparam int CONV_PATTERN = 3;

    // Framer comparison modes
    localparam int COMPARE_NONE = 0;
    localparam int COMPARE_EXACT = 1;
    localparam int COMPARE_DROPS = 2;
    localparam int COMPARE_IGNORE = 3;

    // Framer pacing patterns
    localparam logic [2:0] PATTERN_NONE = 3'd0;
    localparam logic [2:0] PATTERN_EVERY = 3'd1;
    localparam logic [2:0] PATTERN_RANDOM = 3'd2;
    localparam logic [2:0] PATTERN_SPARSE = 3'd3;
    localparam logic [2:0] PATTERN_GAPS = 3'd4;

    // Core-side cycle of a slot at which event writes are aimed
    localparam real EVENT_TARGET_CYCLE = 6.0;

    // Run selection
    string test_name = "workload";
    string case_root = "tests/cases";
    string also_case = "";
    int    seed = 1;
    real   core_period = 8.47;

    // Ports
    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic [31:0] conv_data = 32'h0;
    logic        conv_valid = 1'b0;
    logic [19:0] scan_in = 20'h0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic        framer_slot;
    logic [31:0] framer_data;
    logic [1:0]  framer_index;
    logic        framer_valid;
    logic [19:0] scan_out;
    logic [3:0]  ring_node_id = 4'h0;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;

    logic [2:0]  framer_pattern = PATTERN_NONE;
    bit          core_reset_seen = 1'b0;
    logic [31:0] framer_seed = 32'h1;

    echo_canceller dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .conv_data      (conv_data),
        .conv_valid     (conv_valid),
        .scan_in        (scan_in),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .framer_slot    (framer_slot),
        .framer_data    (framer_data),
        .framer_index   (framer_index),
        .framer_valid   (framer_valid),
        .scan_out       (scan_out),
        .ring_rst_n     (ring_rst_n),
        .ring_node_id   (ring_node_id),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame)
    );

    ring_host ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .node_id        (ring_node_id),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame)
    );

    framer_model framer (
        .core_clk     (core_clk),
        .checking     (core_reset_seen),
        .pattern      (framer_pattern),
        .seed         (framer_seed),
        .framer_slot  (framer_slot),
        .framer_valid (framer_valid)
    );

    // Core clock, which a held reset can stop low
    bit core_clock_held = 1'b0;

    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period))
            core_period = period;
        forever begin
            #(core_period / 2.0);
            if (core_clk || !core_clock_held)
                core_clk = ~core_clk;
        end
    end

    // Ring clock, with a phase offset that the seed selects
    initial begin
        int  value;
        real phase;
        value = 1;
        void'($value$plusargs("seed=%d", value));
        phase = 3.0 + ((value * 7919) % 3700) / 100.0;
        #(phase);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // Core cycle count
    int      core_cycle = 0;
    realtime core_cycle_time = 0.0;

    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        core_cycle_time = $realtime;
    end

    // Time of the rising edge that starts a core cycle
    function automatic realtime core_time(input real cycle_number);
        return core_cycle_time + (cycle_number - core_cycle) * core_period;
    endfunction

    // Errors and progress
    int error_count = 0;
    int mismatch_count = 0;

    function automatic void fail(input string text);
        error_count++;
        if (error_count <= 40)
            $display("ERROR core cycle %0d at %0.1f ns: %s", core_cycle, $realtime, text);
    endfunction

    function automatic void note(input string text);
        $display("[%0.1f ns] %s", $realtime, text);
    endfunction

    // Bench random numbers
    logic [31:0] random_state = 32'h1234_5678;

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_word() % limit);
    endfunction

    // Case contents
    logic [23:0] setup_lines [$];
    logic [32:0] conv_lines [$];
    logic [39:0] event_lines [$];
    logic [33:0] expected_words [$];
    logic [33:0] clean_words [$];
    logic [23:0] read_lines [$];
    string       case_text [$];
    string       case_name = "";
    int          first_valid_line = 0;
    logic [63:0] file_values [$];

    // Read one hex file, skipping comments
    function automatic int read_hex_file(input string path);
        int          fd;
        string       line;
        logic [63:0] value;
        int          first;
        file_values.delete();
        fd = $fopen(path, "r");
        if (fd == 0)
            return -1;
        while ($fgets(line, fd) > 0) begin
            first = 0;
            while (first < line.len() && (line[first] == " " || line[first] == "\t"))
                first++;
            if (first >= line.len() || line[first] == "\n" || line[first] == "\r")
                continue;
            if (first + 1 < line.len() && line[first] == "/" && line[first + 1] == "/")
                continue;
            if ($sscanf(line.substr(first, line.len() - 1), "%h", value) == 1)
                file_values.push_back(value);
        end
        $fclose(fd);
        return file_values.size();
    endfunction

    // Read the text description of a case
    function automatic int read_text_file(input string path);
        int    fd;
        string line;
        case_text.delete();
        fd = $fopen(path, "r");
        if (fd == 0)
            return -1;
        while ($fgets(line, fd) > 0)
            case_text.push_back(line);
        $fclose(fd);
        return case_text.size();
    endfunction

    // Load every file of a case
    function automatic bit load_case(input string name);
        string       folder;
        int          count;
        int          fd;
        string       line;
        int          counts [5];
        bit          counts_found;
        folder = {case_root, "/", name, "/"};
        case_name = name;
        setup_lines.delete();
        conv_lines.delete();
        event_lines.delete();
        expected_words.delete();
        clean_words.delete();
        read_lines.delete();

        count = read_hex_file({folder, "setup.hex"});
        if (count < 0) begin
            fail({"case file missing: ", folder, "setup.hex"});
            return 0;
        end
        foreach (file_values[i])
            setup_lines.push_back(file_values[i][23:0]);

        count = read_hex_file({folder, "conv.hex"});
        if (count <= 0) begin
            fail({"case file missing or empty: ", folder, "conv.hex"});
            return 0;
        end
        foreach (file_values[i])
            conv_lines.push_back(file_values[i][32:0]);

        count = read_hex_file({folder, "events.hex"});
        if (count < 0) begin
            fail({"case file missing: ", folder, "events.hex"});
            return 0;
        end
        foreach (file_values[i])
            event_lines.push_back(file_values[i][39:0]);

        count = read_hex_file({folder, "expected.hex"});
        if (count <= 0) begin
            fail({"case file missing or empty: ", folder, "expected.hex"});
            return 0;
        end
        foreach (file_values[i])
            expected_words.push_back(file_values[i][33:0]);

        count = read_hex_file({folder, "clean.hex"});
        foreach (file_values[i])
            clean_words.push_back(file_values[i][33:0]);

        count = read_hex_file({folder, "reads.hex"});
        if (count < 0) begin
            fail({"case file missing: ", folder, "reads.hex"});
            return 0;
        end
        foreach (file_values[i])
            read_lines.push_back(file_values[i][23:0]);

        // Check the line counts
        counts_found = 0;
        fd = $fopen({folder, "counts.hex"}, "r");
        if (fd != 0) begin
            while (!counts_found && $fgets(line, fd) > 0) begin
                if (line.len() >= 2 && line[0] == "/" && line[1] == "/")
                    continue;
                if ($sscanf(line, "%h %h %h %h %h", counts[0], counts[1], counts[2], counts[3], counts[4]) == 5)
                    counts_found = 1;
            end
            $fclose(fd);
        end
        if (!counts_found) begin
            fail({"case file missing or unreadable: ", folder, "counts.hex"});
            return 0;
        end
        if (counts[0] != setup_lines.size() || counts[1] != conv_lines.size() || counts[2] != event_lines.size()
            || counts[3] != expected_words.size() || counts[4] != read_lines.size()) begin
            fail($sformatf("case %s: counts.hex gives %0d %0d %0d %0d %0d lines, the files hold %0d %0d %0d %0d %0d",
                           name, counts[0], counts[1], counts[2], counts[3], counts[4], setup_lines.size(),
                           conv_lines.size(), event_lines.size(), expected_words.size(), read_lines.size()));
            return 0;
        end
        if (expected_words.size() % 4 != 0) begin
            fail($sformatf("case %s: %0d expected words is not a whole number of samples", name, expected_words.size()));
            return 0;
        end

        void'(read_text_file({folder, "case.txt"}));
        first_valid_line = -1;
        foreach (conv_lines[i]) begin
            if (first_valid_line < 0 && conv_lines[i][32])
                first_valid_line = i;
        end
        if (first_valid_line < 0) begin
            fail({"case ", name, ": conv.hex has no valid sample"});
            return 0;
        end
        note($sformatf("case %s: %0d setup writes, %0d stream cycles, %0d events, %0d samples, %0d reads, first sample in stream cycle %0d",
                       name, setup_lines.size(), conv_lines.size(), event_lines.size(), expected_words.size() / 4,
                       read_lines.size(), first_valid_line));
        foreach (case_text[i])
            $write("  case.txt: %s", case_text[i]);
        return 1;
    endfunction

    // Converter stream driver
    int          conv_mode = CONV_IDLE;
    int          stream_index = 0;
    int          stream_base_cycle = 0;
    bit          stream_done = 1'b0;
    int          zero_parity = 0;
    bit          odd_pulse_request = 1'b0;
    int          pulse_cycle = -1;
    int          pattern_start = 0;
    int          gap_first = -1;
    int          gap_last = -2;

    always @(negedge core_clk) begin
        logic        valid;
        logic [31:0] data;
        valid = 1'b0;
        data = 32'h0;
        case (conv_mode)
            CONV_STREAM: begin
                if (stream_index < conv_lines.size()) begin
                    if (stream_index == 0)
                        stream_base_cycle = core_cycle;
                    {valid, data} = conv_lines[stream_index];
                    stream_index++;
                end else begin
                    stream_done = 1'b1;
                    conv_mode = CONV_IDLE;
                end
            end
            CONV_ZERO: begin
                valid = ((core_cycle - zero_parity) & 1) == 0;
                if (odd_pulse_request && !valid) begin
                    valid = 1'b1;
                    odd_pulse_request = 1'b0;
                end
            end
            CONV_PATTERN:
                valid = core_cycle >= pattern_start && ((core_cycle - pattern_start) & 1) == 0
                        && !(core_cycle >= gap_first && core_cycle <= gap_last);
            default: ;
        endcase
        if (core_cycle == pulse_cycle)
            valid = 1'b1;
        conv_valid <= valid;
        conv_data <= data;
    end

    // Core cycle of a cycle of a top slot in the current stream
    function automatic real slot_cycle(input int slot, input real cycle_in_slot);
        return stream_base_cycle + first_valid_line + 16 * slot + 2 + cycle_in_slot;
    endfunction

    // Framer word collection and comparison
    int          compare_mode = COMPARE_NONE;
    int          word_count = 0;
    int          next_index = 0;
    int          next_sample = 0;
    int          skipped_samples = 0;
    int          core_release_cycle = -1000;
    logic [33:0] received_words [$];
    int          received_cycles [$];
    logic [33:0] word_group [4];
    bit          unknown_reported = 1'b0;

    function automatic void report_mismatch(input int position, input logic [33:0] expected, input logic [33:0] got);
        mismatch_count++;
        if (mismatch_count <= 10)
            $display("MISMATCH case %s word %0d (sample %0d carrier %0d) in core cycle %0d: expected %09h got %09h",
                     case_name, position, position / 4, position % 4, core_cycle, expected, got);
    endfunction

    // Match a whole sample against the expected samples that remain
    function automatic void match_group();
        int  found;
        bit  same;
        found = -1;
        for (int sample = next_sample; sample < expected_words.size() / 4 && found < 0; sample++) begin
            same = 1'b1;
            for (int carrier = 0; carrier < 4; carrier++)
                same &= word_group[carrier] === expected_words[4 * sample + carrier];
            if (same)
                found = sample;
        end
        if (found >= 0) begin
            skipped_samples += found - next_sample;
            next_sample = found + 1;
        end else if (next_sample < expected_words.size() / 4) begin
            report_mismatch(4 * next_sample, expected_words[4 * next_sample], word_group[0]);
        end
    endfunction

    function automatic void take_word(input logic [33:0] word);
        if (word[33:32] !== next_index[1:0])
            fail($sformatf("carrier order broken: word for carrier %0d where carrier %0d was due", word[33:32], next_index));
        next_index = (int'(word[33:32]) + 1) % 4;
        received_words.push_back(word);
        received_cycles.push_back(core_cycle);
        case (compare_mode)
            COMPARE_NONE: fail($sformatf("framer word %09h while none may come", word));
            COMPARE_EXACT: begin
                if (word_count < expected_words.size() && word !== expected_words[word_count])
                    report_mismatch(word_count, expected_words[word_count], word);
            end
            COMPARE_DROPS: begin
                word_group[word[33:32]] = word;
                if (word[33:32] == 2'd3)
                    match_group();
            end
            default: ;
        endcase
        word_count++;
    endfunction

    // Take each word, judging nothing before the first reset
    always @(negedge core_clk) begin
        if (core_reset_seen) begin
            if (core_rst_n !== 1'b1 || core_cycle <= core_release_cycle + 2) begin
                if (framer_valid === 1'b1)
                    fail("framer_valid high while the core logic is in reset");
            end else if (framer_valid === 1'b1) begin
                take_word({framer_index, framer_data});
            end else if (framer_valid !== 1'b0 && !unknown_reported) begin
                fail("framer_valid unknown after reset");
                unknown_reported = 1'b1;
            end
        end
    end

    // Restart the word order with a core reset
    always @(negedge core_rst_n) begin
        core_reset_seen = 1'b1;
        if (compare_mode != COMPARE_IGNORE)
            compare_mode = COMPARE_NONE;
        next_index = 0;
    end

    always @(posedge core_rst_n)
        core_release_cycle = core_cycle;

    // Watchdog
    realtime watchdog_limit = 1000000.0;

    initial begin
        forever begin
            #10000;
            if ($realtime > watchdog_limit) begin
                fail($sformatf("watchdog: run passed %0.0f ns", watchdog_limit));
                finish_run();
            end
        end
    end

    // Figures
    real figure_cycles_per_sample = -1.0;
    int  figure_step_recovery = -1;
    int  figure_delay_apply = -1;

    task automatic finish_run();
        int total;
        total = error_count + mismatch_count + ring.error_count + framer.error_count;
        note($sformatf("%0d bench errors, %0d output mismatches, %0d ring errors, %0d framer errors; %0d ring bytes checked",
                       error_count, mismatch_count, ring.error_count, framer.error_count, ring.checked_bytes));
        $display("FIGURE cycles %0d", core_cycle);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Keep reset edges clear of every clock edge
    function automatic bit clear_of_edges(input realtime at);
        real ring_offset;
        real core_offset;
        ring_offset = at - ring.cycle_time;
        ring_offset = ring_offset - $floor(ring_offset / RING_PERIOD) * RING_PERIOD;
        core_offset = at - core_cycle_time;
        core_offset = core_offset - $floor(core_offset / core_period) * core_period;
        return ring_offset > 1.0 && ring_offset < RING_PERIOD - 1.0
               && (ring_offset < RING_PERIOD / 2.0 - 1.0 || ring_offset > RING_PERIOD / 2.0 + 1.0)
               && core_offset > 0.4 && core_offset < core_period - 0.4
               && (core_offset < core_period / 2.0 - 0.4 || core_offset > core_period / 2.0 + 0.4);
    endfunction

    function automatic realtime reset_moment(input realtime at);
        realtime moment;
        moment = at;
        for (int k = 0; k < 400; k++) begin
            if (clear_of_edges(moment) && clear_of_edges(moment + RESET_LENGTH))
                return moment;
            moment += 0.1;
        end
        return moment;
    endfunction

    // Pulse one or both resets for the minimum length
    realtime reset_fall = 0.0;

    task automatic reset_pulse(input bit core_side, input bit ring_side, input realtime delay);
        realtime moment;
        moment = reset_moment($realtime + delay);
        #(moment - $realtime);
        reset_fall = $realtime;
        if (core_side)
            core_rst_n = 1'b0;
        if (ring_side)
            ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        if (core_side)
            core_rst_n = 1'b1;
        if (ring_side)
            ring_rst_n = 1'b1;
    endtask

    // Reset at power-up through the synchronizers' bypass, then again through the synchronizers
    realtime reset_origin = 0.0;

    task automatic initial_reset();
        realtime moment;

        // Assert both resets with test_mode high, so that every reset root follows its pin and falls with it.
        // A two-state start can hold a root at 0 from time 0, and registers behind a closed clock gate would
        // then see no reset edge.
        test_mode = 1'b1;
        #(0.5);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(0.5);
        test_mode = 1'b0;
        moment = reset_moment(reset_origin + 200.0);
        #(moment - $realtime);

        // Release once, then reset again through the synchronizers at the minimum length
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        moment = reset_moment($realtime + 130.0);
        #(moment - $realtime);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        moment = reset_moment($realtime + RESET_LENGTH);
        #(moment - $realtime);
        ring_rst_n = 1'b1;
        moment = reset_moment($realtime + 10.0 + random_below(60));
        #(moment - $realtime);
        core_rst_n = 1'b1;
        ring.wait_cycles(8);
        note("resets released");
    endtask

    // Register access with checks
    task automatic write_checked(input logic [2:0] block, input logic [7:0] address, input logic [7:0] value);
        logic [7:0] status;
        ring.write_register(block, address, value, status);
        if (status[3:0] !== 4'h0)
            fail($sformatf("write block %0d address %02h data %02h: status %02h", block, address, value, status));
    endtask

    task automatic read_value(input logic [2:0] block, input logic [7:0] address, output logic [7:0] value);
        logic [7:0] read_status;
        logic [7:0] fetch_status;
        ring.read_register(block, address, value, read_status, fetch_status);
        if (read_status[3:0] !== 4'h0)
            fail($sformatf("read block %0d address %02h: status %02h", block, address, read_status));
        if (fetch_status[3:0] !== 4'h1)
            fail($sformatf("fetch for block %0d address %02h: status %02h", block, address, fetch_status));
    endtask

    task automatic read_checked(input logic [2:0] block, input logic [7:0] address, input logic [7:0] expected,
                                input logic [7:0] mask, input string label);
        logic [7:0] value;
        read_value(block, address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: block %0d address %02h reads %02h, expected %02h (mask %02h)",
                           label, block, address, value, expected, mask));
    endtask

    // Perform the setup writes of a case
    task automatic do_setup();
        note($sformatf("setup: %0d register writes", setup_lines.size()));
        foreach (setup_lines[i]) begin
            if (setup_lines[i][23:19] != 0)
                fail($sformatf("setup line %0d names block %0d", i, setup_lines[i][23:16]));
            write_checked(setup_lines[i][18:16], setup_lines[i][15:8], setup_lines[i][7:0]);
        end
        ring.wait_cycles(12);
    endtask

    // Compare the register reads of a case
    task automatic do_case_reads();
        int prior;
        prior = error_count;
        note($sformatf("reads: %0d register reads", read_lines.size()));
        foreach (read_lines[i])
            read_checked(read_lines[i][18:16], read_lines[i][15:8], read_lines[i][7:0], 8'hFF,
                         $sformatf("reads.hex line %0d", i));
        note($sformatf("reads: %0d failed", error_count - prior));
    endtask

    // Bridge latency from the byte 2 edge to the core-side access
    real bridge_latency = 0.0;

    task automatic calibrate_bridge();
        int         align_cycle;
        int         start;
        logic [7:0] data;
        logic [7:0] status;
        logic [7:0] count;
        logic       complete;
        real        sum;
        int         used;
        real        latency;
        note("calibration: bridge latency from the missing-sample count");
        sum = 0.0;
        used = 0;
        for (int round = 0; round < 2; round++) begin

            // Align the slot timer with one sample, then let the count run
            align_cycle = core_cycle + 4;
            pulse_cycle = align_cycle;
            while (core_cycle < align_cycle + 4)
                @(negedge core_clk);
            pulse_cycle = -1;
            for (int r = 0; r < 4; r++) begin
                ring.wait_cycles(random_below(4));
                start = ring.free_start(8);
                ring.send_at(start, {ring_node_id, 1'b0, 3'd0}, 8'h11, 8'h00, 8'h00);
                ring.reply_of(start, data, status, complete);
                if (!complete || status[3:0] != 0) begin
                    fail($sformatf("calibration read: status %02h", status));
                    continue;
                end
                ring.send_at(start + 8, {ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8'h00);
                ring.reply_of(start + 8, count, status, complete);
                if (!complete || status[3:0] != 1) begin
                    fail($sformatf("calibration fetch: status %02h", status));
                    continue;
                end
                if (count == 0 || count > 250)
                    continue;

                // Take the access two and a half cycles behind the count, the middle of its 2-cycle step
                latency = core_time(align_cycle + 2.0 * count + 2.5) - ring.edge_time(start + 3);
                sum += latency;
                used++;
            end
            reset_pulse(1'b1, 1'b0, 5.0);
            ring.wait_cycles(10);
        end
        if (used < 4) begin
            fail("calibration: too few usable reads");
            bridge_latency = 60.0;
        end else begin
            bridge_latency = sum / used;
        end
        note($sformatf("calibration: %0.1f ns from the byte 2 edge to the access, over %0d reads", bridge_latency, used));
        if (bridge_latency < 0.0 || bridge_latency > 400.0)
            fail("calibration: latency out of the plausible range");
    endtask

    // Send the mid-run writes of a case into their slots
    bit events_done = 1'b1;

    task automatic run_events();
        int         slot;
        int         edge_cycle;
        int         start;
        logic [7:0] data;
        logic [7:0] status;
        logic       complete;
        realtime    target;
        events_done = 1'b0;
        foreach (event_lines[i]) begin
            slot = int'(event_lines[i][39:24]);
            target = core_time(slot_cycle(slot, EVENT_TARGET_CYCLE));
            edge_cycle = ring.nearest_edge(target - bridge_latency);
            start = edge_cycle - 3;
            while (ring.cycle < start - 3)
                @(ring.returned);
            if (start <= ring.cycle || start < ring.last_scheduled || start < ring.last_start + 8) begin
                fail($sformatf("event %0d for slot %0d cannot be sent in ring cycle %0d", i, slot, start));
                continue;
            end
            ring.send_at(start, {ring_node_id, 1'b1, event_lines[i][18:16]}, event_lines[i][15:8],
                         event_lines[i][7:0], 8'h00);
            ring.reply_of(start, data, status, complete);
            if (!complete || status[3:0] != 0)
                fail($sformatf("event %0d for slot %0d: status %02h", i, slot, status));
            note($sformatf("event %0d: block %0d address %02h data %02h aimed at slot %0d cycle %0.0f",
                           i, event_lines[i][18:16], event_lines[i][15:8], event_lines[i][7:0], slot,
                           EVENT_TARGET_CYCLE));
        end
        events_done = 1'b1;
    endtask

    // Start the stream of the loaded case
    task automatic start_stream(input int mode);
        word_count = 0;
        next_sample = 0;
        skipped_samples = 0;
        received_words.delete();
        received_cycles.delete();
        next_index = 0;
        compare_mode = mode;
        stream_index = 0;
        stream_done = 1'b0;
        @(negedge core_clk);
        conv_mode = CONV_STREAM;
        while (stream_index == 0)
            @(negedge core_clk);
        if (event_lines.size() > 0)
            fork
                run_events();
            join_none
    endtask

    // Wait until the stream has reached a line
    task automatic wait_stream_line(input int line);
        while (stream_index < line && !stream_done)
            @(negedge core_clk);
    endtask

    // Wait for the end of the stream and for every expected word
    task automatic finish_stream();
        int waited;
        while (!stream_done)
            @(negedge core_clk);
        wait (events_done);
        waited = 0;
        while (waited < 4000 && ((compare_mode == COMPARE_EXACT && word_count < expected_words.size())
                                 || (compare_mode == COMPARE_DROPS && next_sample < expected_words.size() / 4))) begin
            @(negedge core_clk);
            waited++;
        end
        if (compare_mode == COMPARE_EXACT && word_count < expected_words.size())
            fail($sformatf("only %0d of %0d expected words came out", word_count, expected_words.size()));
        if (compare_mode == COMPARE_DROPS && next_sample < expected_words.size() / 4)
            fail($sformatf("the last expected sample did not come out (next sample %0d of %0d)", next_sample,
                           expected_words.size() / 4));
        note($sformatf("stream ended: %0d words, %0d mismatches", word_count, mismatch_count));
    endtask

    // Mean cycles between the samples of each carrier
    function automatic real cycles_per_sample(input int words);
        real total;
        int  carriers;
        int  first_cycle;
        int  last_cycle;
        int  count;
        total = 0.0;
        carriers = 0;
        for (int carrier = 0; carrier < 4; carrier++) begin
            first_cycle = -1;
            count = 0;
            for (int i = carrier; i < words && i < received_cycles.size(); i += 4) begin
                if (first_cycle < 0)
                    first_cycle = received_cycles[i];
                last_cycle = received_cycles[i];
                count++;
            end
            if (count > 1) begin
                total += real'(last_cycle - first_cycle) / (count - 1);
                carriers++;
            end
        end
        return carriers > 0 ? total / carriers : -1.0;
    endfunction

    // Set the watchdog for a number of streams of the loaded case
    function automatic void allow_streams(input real streams, input realtime extra);
        watchdog_limit = $realtime + streams * conv_lines.size() * core_period + extra;
    endfunction

    // One case from reset to its reads
    task automatic run_case(input string name, input logic [2:0] pattern);
        if (!load_case(name))
            finish_run();
        allow_streams(1.2, 2000000.0);
        initial_reset();
        if (event_lines.size() > 0)
            calibrate_bridge();
        do_setup();
        framer_pattern = pattern;
        note($sformatf("stream: %0d cycles, framer pattern %0d", conv_lines.size(), pattern));
        start_stream(COMPARE_EXACT);
        finish_stream();
        compare_mode = COMPARE_IGNORE;
        do_case_reads();
    endtask

    // Register map entry: reset value, bits that exist, kind
    localparam logic [7:0] KIND_NONE = 8'd0;
    localparam logic [7:0] KIND_RW = 8'd1;
    localparam logic [7:0] KIND_READ = 8'd2;
    localparam logic [7:0] KIND_CLEAR = 8'd3;

    function automatic logic [23:0] register_info(input logic [2:0] block, input logic [5:0] address);
        if (block == 3'd0) begin
            case (address)
                6'h00: return {8'hEC, 8'hFF, KIND_READ};
                6'h01: return {8'h01, 8'h03, KIND_RW};
                6'h02: return {8'h00, 8'h03, KIND_RW};
                6'h03: return {8'h00, 8'hFF, KIND_RW};
                6'h04: return {8'h00, 8'h03, KIND_RW};
                6'h05: return {8'h1F, 8'h1F, KIND_RW};
                6'h06: return {8'h7F, 8'hFF, KIND_RW};
                6'h07: return {8'h20, 8'hFF, KIND_RW};
                6'h08: return {LEAD_RESET, 8'hFF, KIND_RW};
                6'h09: return {8'h03, 8'hFF, KIND_RW};
                6'h0A: return {8'h02, 8'h0F, KIND_RW};
                6'h0B: return {MOVE_LIMIT_RESET, 8'hFF, KIND_RW};
                6'h0C: return {8'h00, 8'hFF, KIND_RW};
                6'h0D: return {8'h00, 8'h03, KIND_RW};
                6'h10: return {8'h00, 8'h1F, KIND_CLEAR};
                6'h11, 6'h12, 6'h13: return {8'h00, 8'hFF, KIND_READ};
                6'h14: return {8'h02, 8'hFF, KIND_READ};
                6'h15: return {8'h00, 8'h03, KIND_READ};
                6'h16, 6'h17, 6'h18, 6'h19, 6'h1A: return {8'h00, 8'hFF, KIND_READ};
                6'h1B: return {8'h00, 8'h07, KIND_READ};
                default: return {8'h00, 8'h00, KIND_NONE};
            endcase
        end
        case (address)
            6'h00, 6'h01, 6'h02, 6'h03: return {8'h00, 8'hFF, KIND_RW};
            6'h04: return {8'h07, 8'h07, KIND_RW};
            6'h05: return {8'h04, 8'h0F, KIND_RW};
            6'h06: return {8'h01, 8'hFF, KIND_RW};
            6'h07: return {8'h08, 8'hFF, KIND_RW};
            6'h08: return {8'h00, 8'h01, KIND_CLEAR};
            6'h09: return {8'h02, 8'hFF, KIND_READ};
            6'h0A: return {8'h00, 8'h03, KIND_READ};
            6'h0B: return {TAPS_VALUE, 8'hFF, KIND_READ};
            default: return {8'h00, 8'h00, KIND_NONE};
        endcase
    endfunction

    // Addresses visited in a block: every register and a few empty ones
    function automatic int visit_count(input logic [2:0] block);
        return block == 3'd0 ? 31 : 15;
    endfunction

    function automatic logic [5:0] visit_address(input logic [2:0] block, input int index);
        if (block == 3'd0)
            return index < 28 ? 6'(index) : (index == 28 ? 6'h1C : (index == 29 ? 6'h2A : 6'h3F));
        return index < 12 ? 6'(index) : (index == 12 ? 6'h0C : (index == 13 ? 6'h20 : 6'h3F));
    endfunction

    // Expected register contents, kept by the bench
    logic [7:0] shadow [5][64];

    function automatic void shadow_reset();
        for (int block = 0; block < 5; block++)
            for (int address = 0; address < 64; address++)
                shadow[block][address] = register_info(3'(block), 6'(address))[23:16];
    endfunction

    // Check every register against its reset value
    task automatic check_reset_values(input string label);
        logic [23:0] info;
        logic [5:0]  address;
        int          prior;
        prior = error_count;
        for (int block = 0; block < 5; block++) begin
            for (int index = 0; index < visit_count(3'(block)); index++) begin
                address = visit_address(3'(block), index);
                info = register_info(3'(block), address);
                read_checked(3'(block), {2'b00, address}, info[23:16], 8'hFF, label);
            end
        end
        note($sformatf("%s: %0d registers read, %0d wrong", label, 31 + 4 * 15, error_count - prior));
    endtask

    // Pick a random RW register, avoiding the top control register
    task automatic random_register(output logic [2:0] block, output logic [5:0] address);
        logic [23:0] info;
        do begin
            block = 3'(random_below(5));
            address = 6'(random_below(block == 0 ? 14 : 8));
            info = register_info(block, address);
        end while (info[7:0] != KIND_RW || (block == 0 && address == 6'h01));
    endtask

    // Workload run
    task automatic test_workload();
        run_case("workload", PATTERN_EVERY);
        figure_cycles_per_sample = cycles_per_sample(expected_words.size());
        $display("FIGURE cycles_per_sample %0.3f", figure_cycles_per_sample);
        if (figure_cycles_per_sample < 0.0 || figure_cycles_per_sample > 16.0)
            fail($sformatf("cycles_per_sample %0.3f is above 16", figure_cycles_per_sample));
    endtask

    // Direct delay commands of the setup and the events, as (sample, value) pairs
    int command_samples [$];
    int command_values [$];

    function automatic void collect_direct_commands();
        logic [7:0] low;
        logic [7:0] high;
        command_samples.delete();
        command_values.delete();
        low = 8'h00;
        high = 8'h00;
        foreach (setup_lines[i]) begin
            if (setup_lines[i][23:16] == 0 && setup_lines[i][15:8] == 8'h0C)
                low = setup_lines[i][7:0];
            if (setup_lines[i][23:16] == 0 && setup_lines[i][15:8] == 8'h0D) begin
                high = setup_lines[i][7:0];
                command_samples.push_back(0);
                command_values.push_back(int'({high[1:0], low}));
            end
        end
        foreach (event_lines[i]) begin
            if (event_lines[i][23:16] == 0 && event_lines[i][15:8] == 8'h0C)
                low = event_lines[i][7:0];
            if (event_lines[i][23:16] == 0 && event_lines[i][15:8] == 8'h0D) begin
                high = event_lines[i][7:0];
                command_samples.push_back(int'(event_lines[i][39:24]));
                command_values.push_back(int'({high[1:0], low}));
            end
        end
    endfunction

    // Residual power of the received words against clean.hex over one block of samples
    function automatic real residual_power(input int first_sample, input int samples);
        real              total;
        logic signed [15:0] got_i;
        logic signed [15:0] got_q;
        logic signed [15:0] clean_i;
        logic signed [15:0] clean_q;
        real              difference_i;
        real              difference_q;
        int               word;
        total = 0.0;
        for (int sample = first_sample; sample < first_sample + samples; sample++) begin
            for (int carrier = 0; carrier < 4; carrier++) begin
                word = 4 * sample + carrier;
                got_i = received_words[word][31:16];
                got_q = received_words[word][15:0];
                clean_i = clean_words[word][31:16];
                clean_q = clean_words[word][15:0];
                difference_i = real'(got_i) - real'(clean_i);
                difference_q = real'(got_q) - real'(clean_q);
                total += difference_i * difference_i + difference_q * difference_q;
            end
        end
        return total;
    endfunction

    // Settled level and recovery after a one-sample step
    // The settled level is the mean residual over the 512 samples before the next command, which must begin
    // at least 400 samples after the step. The recovery is the first 16-sample block after the step from which
    // four blocks in a row, all before that window, lie at most 1 dB above the settled level.
    localparam int STEP_SETTLED_SAMPLES = 512;
    localparam int STEP_SETTLING = 400;
    localparam int STEP_BLOCK = 16;
    localparam int STEP_BLOCKS_IN_A_ROW = 4;
    localparam real STEP_LIMIT_RATIO = 1.2589254;

    function automatic int step_recovery(input int step, input int end_sample);
        real settled;
        int  window;
        int  in_a_row;
        window = end_sample - STEP_SETTLED_SAMPLES;
        settled = residual_power(window, STEP_SETTLED_SAMPLES) / STEP_SETTLED_SAMPLES;
        note($sformatf("step at sample %0d: settled level %0.2f dB over samples %0d to %0d", step,
                       10.0 * $log10(settled / 4.0), window, end_sample - 1));
        in_a_row = 0;
        for (int first = step; first + STEP_BLOCK <= window; first += STEP_BLOCK) begin
            if (residual_power(first, STEP_BLOCK) <= settled * STEP_BLOCK * STEP_LIMIT_RATIO)
                in_a_row++;
            else
                in_a_row = 0;
            if (in_a_row == STEP_BLOCKS_IN_A_ROW)
                return first - step - (STEP_BLOCKS_IN_A_ROW - 1) * STEP_BLOCK;
        end
        return -1;
    endfunction

    // Delay steps with the recovery measured from the outputs
    task automatic test_delay_step(input string name);
        int step;
        int end_sample;
        int recovery;
        int change;
        bit none;
        run_case(name, PATTERN_RANDOM);
        collect_direct_commands();
        if (clean_words.size() != expected_words.size()) begin
            fail("clean.hex missing or of the wrong length");
            return;
        end
        if (received_words.size() < expected_words.size()) begin
            fail("too few words for the recovery figure");
            return;
        end
        figure_step_recovery = -1;
        none = 1'b0;
        for (int i = 1; i < command_samples.size(); i++) begin
            step = command_samples[i];
            change = command_values[i] - command_values[i - 1];
            end_sample = i + 1 < command_samples.size() ? command_samples[i + 1] : expected_words.size() / 4;
            if (change != 1 && change != -1) begin
                note($sformatf("delay step %0d to %0d at sample %0d: not a one-sample step, not measured",
                               command_values[i - 1], command_values[i], step));
                continue;
            end
            if (end_sample - STEP_SETTLED_SAMPLES < step + STEP_SETTLING) begin
                fail($sformatf("the step at sample %0d leaves %0d samples before the next command, fewer than %0d",
                               step, end_sample - step, STEP_SETTLING + STEP_SETTLED_SAMPLES));
                none = 1'b1;
                continue;
            end
            recovery = step_recovery(step, end_sample);
            note($sformatf("delay step %0d to %0d at sample %0d: recovery %0d samples (-1: none before sample %0d)",
                           command_values[i - 1], command_values[i], step, recovery,
                           end_sample - STEP_SETTLED_SAMPLES));
            if (recovery < 0) begin
                fail($sformatf("no recovery after the one-sample step at sample %0d", step));
                none = 1'b1;
            end else if (recovery > figure_step_recovery)
                figure_step_recovery = recovery;
        end
        if (none)
            return;
        if (figure_step_recovery < 0) begin
            fail("the case has no one-sample delay step");
            return;
        end
        $display("FIGURE step_recovery_samples %0d", figure_step_recovery);
        if (figure_step_recovery > 200)
            fail($sformatf("step_recovery_samples %0d is above 200", figure_step_recovery));
    endtask

    // Reads of the delay registers during the stream, with the core cycle at which each lands
    int         poll_cycles [$];
    logic [2:0] poll_blocks [$];
    logic [7:0] poll_values [$];

    task automatic poll_delays(input int first_slot, input int last_slot);
        int         start;
        logic [2:0] block;
        logic [7:0] value;
        logic [7:0] status;
        logic [7:0] data;
        logic       complete;
        real        landing;
        block = 3'd0;
        while (core_cycle < slot_cycle(first_slot, 0) - 100)
            @(negedge core_clk);
        while (core_cycle < slot_cycle(last_slot, 0)) begin
            start = ring.free_start(8);
            ring.send_at(start, {ring_node_id, 1'b0, block}, block == 0 ? 8'h14 : 8'h09, 8'h00, 8'h00);
            ring.reply_of(start, data, status, complete);
            landing = core_cycle + (ring.edge_time(start + 3) + bridge_latency - core_cycle_time) / core_period;
            ring.send_at(start + 8, {ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8'h00);
            ring.reply_of(start + 8, value, status, complete);
            if (!complete || status[3:0] != 1) begin
                fail($sformatf("delay poll: fetch status %02h", status));
            end else begin
                poll_cycles.push_back(int'(landing));
                poll_blocks.push_back(block);
                poll_values.push_back(value);
            end
            block = block == 0 ? 3'd1 : 3'd0;
        end
    endtask

    // Check the polls on either side of a change of the delay register
    function automatic void check_polls(input logic [2:0] block, input real change_cycle, input logic [7:0] prior,
                                        input logic [7:0] after);
        int old_seen;
        int new_seen;
        old_seen = 0;
        new_seen = 0;
        foreach (poll_cycles[i]) begin
            if (poll_blocks[i] != block)
                continue;
            if (poll_cycles[i] < change_cycle - 10) begin
                old_seen++;
                if (poll_values[i] !== prior)
                    fail($sformatf("block %0d delay reads %02h %0.0f cycles before its change, expected %02h",
                                   block, poll_values[i], change_cycle - poll_cycles[i], prior));
            end else if (poll_cycles[i] > change_cycle + 10) begin
                new_seen++;
                if (poll_values[i] !== after)
                    fail($sformatf("block %0d delay reads %02h %0.0f cycles after its change, expected %02h",
                                   block, poll_values[i], poll_cycles[i] - change_cycle, after));
            end
        end
        note($sformatf("block %0d delay polls: %0d before and %0d after the change", block, old_seen, new_seen));
        if (old_seen == 0 || new_seen == 0)
            fail($sformatf("block %0d delay polls do not bracket the change", block));
    endfunction

    // Tracking-mode estimator with the delay apply figure
    task automatic test_estimator();
        int groups;
        int dwell;
        int search_slots;
        int decision_slot;
        int command_sample;
        int command_value;
        int previous_value;
        int first;
        int second;
        int sent;
        int command_slot;
        int decisions [$];
        real decision_cycle;
        real apply_cycle;
        if (!load_case("estimator"))
            finish_run();
        allow_streams(1.2, 2000000.0);

        // Search schedule from the setup writes
        groups = 31;
        dwell = 127;
        foreach (setup_lines[i]) begin
            if (setup_lines[i][23:8] == 16'h0005)
                groups = int'(setup_lines[i][4:0]);
            if (setup_lines[i][23:8] == 16'h0006)
                dwell = int'(setup_lines[i][7:0]);
        end
        search_slots = (groups + 1) * (16 + 16 * (dwell + 1));
        for (int k = 1; k * search_slots + 1 < expected_words.size() / 4; k++)
            decisions.push_back(k * search_slots + 1);
        note($sformatf("estimator: %0d groups, dwell %0d slots, a search every %0d slots", groups + 1,
                       16 * (dwell + 1), search_slots));

        // The first delay command from case.txt
        command_sample = -1;
        previous_value = 2;
        command_value = 2;
        foreach (case_text[i]) begin
            if ($sscanf(case_text[i], "Delay command %d sent in top slot %d, used from carrier sample %d", first, sent,
                        second) == 3 && command_sample < 0) begin
                if (second == 0) begin
                    previous_value = first;
                end else begin
                    command_value = first;
                    command_sample = second;
                    command_slot = sent;
                end
            end
        end
        if (command_sample < 0) begin
            fail("case.txt of estimator names no delay command");
            return;
        end
        decision_slot = -1;
        foreach (decisions[i])
            if (decisions[i] == command_slot)
                decision_slot = decisions[i];
        if (decision_slot < 0) begin
            fail($sformatf("delay command sent in slot %0d does not follow a search end of the schedule", command_slot));
            return;
        end

        initial_reset();
        if (event_lines.size() > 0)
            calibrate_bridge();
        do_setup();
        framer_pattern = PATTERN_RANDOM;
        note($sformatf("stream: %0d cycles, delay polls around slot %0d", conv_lines.size(), decision_slot));
        start_stream(COMPARE_EXACT);
        poll_delays(decision_slot - 16, decision_slot + 16);
        finish_stream();
        compare_mode = COMPARE_IGNORE;

        // Delay registers on either side of the decision
        decision_cycle = slot_cycle(decision_slot, 8);
        apply_cycle = slot_cycle(command_sample + 1, 2);
        check_polls(3'd0, decision_cycle, 8'(previous_value), 8'(command_value));
        check_polls(3'd1, apply_cycle, 8'(previous_value), 8'(command_value));

        // Figure from the decision register load to the partition slot that applies it
        if (mismatch_count == 0 && word_count >= expected_words.size()) begin
            figure_delay_apply = int'(apply_cycle - decision_cycle);
            note($sformatf("decision in top slot %0d cycle 8, first sample with D = %0d is %0d, read in partition slot %0d",
                           decision_slot, command_value, command_sample, command_sample + 1));
            $display("FIGURE delay_apply_cycles %0d", figure_delay_apply);
            if (figure_delay_apply > 24)
                fail($sformatf("delay_apply_cycles %0d is above 24", figure_delay_apply));
        end else begin
            fail("delay_apply_cycles not established: the outputs differ from the expected words");
        end
        do_case_reads();
    endtask

    // Cycles from wideband sample 8n at the converter pins to the word of sample n in the framer output registers
    int latency_low [4];
    int latency_high [4];

    function automatic void loop_latencies(input int samples);
        int latency;
        for (int carrier = 0; carrier < 4; carrier++) begin
            latency_low[carrier] = 1 << 30;
            latency_high[carrier] = -(1 << 30);
            for (int sample = 0; sample < samples; sample++) begin
                latency = received_cycles[4 * sample + carrier] - (stream_base_cycle + first_valid_line + 16 * sample);
                if (latency < latency_low[carrier])
                    latency_low[carrier] = latency;
                if (latency > latency_high[carrier])
                    latency_high[carrier] = latency;
            end
        end
    endfunction

    // Mean residual in dB over the last samples of the stream
    function automatic real settled_residual(input int first_sample, input int samples);
        return 10.0 * $log10(residual_power(first_sample, samples) / (4.0 * samples));
    endfunction

    // Longest loop delay of the requirements, at the end of the reference buffer
    task automatic test_loop_limit();
        localparam int LOOP_LIMIT_CYCLES = 15930;
        localparam int FILTER_DELAY_CYCLES = 340;
        localparam int SELECTED_CARRIER = 1;
        localparam real ECHO_SUPPRESSION_DB = 14.0;
        localparam int SUPPRESSION_SAMPLES = 512;
        localparam int SUPPRESSION_SETTLING = 400;
        real        loop_delay;
        int         external_cycles;
        int         block_latency;
        int         filter_cycles;
        int         first;
        int         last;
        real        value;
        real        settled;
        real        reference;
        int         reference_first;
        int         command_value;
        int         command_sample;
        int         sent;
        int         samples;
        int         expected_delay;
        int         found;
        real        model_suppression;
        int         suppression_first;
        int         suppression_found;
        int         count;
        real        echo_total;
        real        suppression;
        loop_delay = -1.0;
        suppression_found = 0;
        found = 0;
        reference_first = -1;
        command_value = -1;
        run_case("loop_limit", PATTERN_EVERY);
        samples = expected_words.size() / 4;
        if (mismatch_count != 0 || received_words.size() < expected_words.size()) begin
            fail("loop_limit: the outputs differ from the expected words, no figures taken");
            return;
        end

        // Loop delay, command and reference figure from case.txt
        foreach (case_text[i]) begin
            if ($sscanf(case_text[i], "Loop delay L = %f carrier samples: %d external cycles and %d cycles in the block, plus %d",
                        value, external_cycles, block_latency, filter_cycles) == 4) begin
                loop_delay = value;
                found++;
            end
            if ($sscanf(case_text[i], "Reference residual %f dB over the same samples", value) == 1) begin
                reference = value;
                found++;
            end
            if ($sscanf(case_text[i], "Settled residual %f dB over samples %d to %d", value, first, last) == 3) begin
                reference_first = first;
                found++;
            end
            if ($sscanf(case_text[i], "Settled echo suppression %f dB over samples %d to %d", value, first, last) == 3) begin
                model_suppression = value;
                suppression_first = first;
                suppression_found++;
            end
            if ($sscanf(case_text[i], "Delay command %d sent in top slot %d, used from carrier sample %d", first, sent,
                        last) == 3 && last > 0) begin
                command_value = first;
                command_sample = last;
            end
        end
        if (found != 3 || command_value < 0) begin
            fail("case.txt of loop_limit lacks the loop delay, the residual figures or a delay command");
            return;
        end

        // Loop delay from the external delay, the measured block latency and the filter delay
        loop_latencies(samples);
        for (int carrier = 0; carrier < 4; carrier++)
            note($sformatf("loop_limit: carrier %0d latency %0d to %0d cycles from the converter pins to the framer output",
                           carrier, latency_low[carrier], latency_high[carrier]));
        $display("FIGURE loop_latency_cycles %0d", latency_low[SELECTED_CARRIER]);
        if (latency_low[SELECTED_CARRIER] != block_latency || latency_high[SELECTED_CARRIER] != block_latency)
            fail($sformatf("loop_limit: carrier %0d latency %0d to %0d cycles, the case assumes %0d",
                           SELECTED_CARRIER, latency_low[SELECTED_CARRIER], latency_high[SELECTED_CARRIER],
                           block_latency));
        if (external_cycles != LOOP_LIMIT_CYCLES || filter_cycles != FILTER_DELAY_CYCLES
            || loop_delay * 16.0 != real'(external_cycles + block_latency + filter_cycles))
            fail($sformatf("loop_limit: L = %0.4f does not come from %0d external cycles, %0d in the block and %0d of filter",
                           loop_delay, LOOP_LIMIT_CYCLES, block_latency, FILTER_DELAY_CYCLES));

        // Command within the buffer and taken without clamping
        expected_delay = int'($floor(loop_delay + 0.5)) - int'(LEAD_RESET);
        note($sformatf("loop_limit: L = %0.4f samples needs D = %0d, the largest D is %0d; command %0d from sample %0d",
                       loop_delay, expected_delay, DELAY_MAX, command_value, command_sample));
        if (expected_delay > int'(DELAY_MAX))
            fail($sformatf("loop_limit: D = %0d for the echo peak on tap %0d lies beyond the largest D of %0d",
                           expected_delay, LEAD_RESET, DELAY_MAX));
        if (command_value != expected_delay)
            fail($sformatf("loop_limit: commanded D = %0d, expected %0d", command_value, expected_delay));
        read_checked(3'd0, 8'h14, 8'(expected_delay), 8'hFF, "loop_limit top delay_low");
        read_checked(3'd0, 8'h15, 8'(expected_delay >> 8), 8'hFF, "loop_limit top delay_high");
        for (int partition = 1; partition <= 4; partition++) begin
            read_checked(3'(partition), 8'h09, 8'(expected_delay), 8'hFF, "loop_limit partition delay_low");
            read_checked(3'(partition), 8'h0A, 8'(expected_delay >> 8), 8'hFF, "loop_limit partition delay_high");
            read_checked(3'(partition), 8'h08, 8'h00, 8'h01, "loop_limit partition delay_clamped");
        end

        // Settled residual against the same stream at a short loop delay
        if (reference_first <= command_sample || reference_first >= samples) begin
            fail("loop_limit: the residual window does not follow the command");
            return;
        end
        settled = settled_residual(reference_first, samples - reference_first);
        $display("FIGURE loop_settled_residual_db %0.2f", settled);
        note($sformatf("loop_limit: settled residual %0.2f dB over samples %0d to %0d, reference %0.2f dB",
                       settled, reference_first, samples - 1, reference));
        if (settled > reference + 1.0)
            fail($sformatf("loop_limit: settled residual %0.2f dB is more than 1 dB above the reference %0.2f dB",
                           settled, reference));

        // Settled echo suppression over the same samples, echo power from echo.hex
        if (suppression_found != 1 || suppression_first != reference_first) begin
            fail("loop_limit: case.txt lacks the settled echo suppression over the residual's samples");
            return;
        end
        if (samples - reference_first != SUPPRESSION_SAMPLES || reference_first - command_sample < SUPPRESSION_SETTLING)
            fail($sformatf("loop_limit: samples %0d to %0d are not %0d samples from %0d after the command",
                           reference_first, samples - 1, SUPPRESSION_SAMPLES, SUPPRESSION_SETTLING));
        count = read_hex_file({case_root, "/loop_limit/echo.hex"});
        if (count != samples) begin
            fail("loop_limit: echo.hex missing or of the wrong length");
            return;
        end
        echo_total = 0.0;
        for (int sample = reference_first; sample < samples; sample++)
            echo_total += real'(file_values[sample]);
        if (echo_total <= 0.0) begin
            fail("loop_limit: echo.hex holds no echo over the residual's samples");
            return;
        end
        suppression = 10.0 * $log10(echo_total / residual_power(reference_first, samples - reference_first));
        $display("FIGURE loop_echo_suppression_db %0.2f", suppression);
        note($sformatf("loop_limit: settled echo suppression %0.2f dB over samples %0d to %0d, model %0.2f dB, at least %0.1f dB",
                       suppression, reference_first, samples - 1, model_suppression, ECHO_SUPPRESSION_DB));
        if (suppression < ECHO_SUPPRESSION_DB)
            fail($sformatf("loop_limit: settled echo suppression %0.2f dB is under %0.1f dB", suppression,
                           ECHO_SUPPRESSION_DB));
        if (suppression > model_suppression + 0.006 || suppression < model_suppression - 0.006)
            fail($sformatf("loop_limit: settled echo suppression %0.2f dB differs from the model's %0.2f dB",
                           suppression, model_suppression));
    endtask

    // A write right after a reset: performed in full, or not at all
    task automatic access_after_reset(input logic [7:0] address, input logic [7:0] value, input logic [7:0] prior,
                                      input string label);
        int         start;
        int         byte2_edge;
        logic [7:0] data;
        logic [7:0] status;
        logic       complete;
        logic [7:0] now_value;
        string      outcome;
        start = ($realtime < ring.cycle_time + RING_PERIOD / 2.0 - 1.0) ? ring.cycle : ring.cycle + 1;
        byte2_edge = start + 3 - ring.cycle;
        ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, address, value, 8'h00);
        ring.reply_of(start, data, status, complete);
        ring.wait_cycles(8);
        read_value(3'd0, address, now_value);
        if (complete && status[3:0] == 4'h0) begin
            outcome = "performed";
            if (now_value !== value)
                fail($sformatf("%s: write accepted in the first ring cycle reads back %02h, expected %02h", label,
                               now_value, value));
        end else if (complete && status[3:0] == 4'h2) begin
            outcome = "refused as busy";
            if (now_value !== prior)
                fail($sformatf("%s: write refused as busy reads back %02h, expected %02h", label, now_value, prior));
        end else if (complete) begin
            outcome = "wrong status";
            fail($sformatf("%s: status %02h for a write in the first ring cycle", label, status));
        end else begin
            outcome = "lost on the ring";
            if (now_value !== prior)
                fail($sformatf("%s: a write lost on the ring reads back %02h, expected %02h", label, now_value, prior));
        end
        note($sformatf("%s: access in ring cycle %0d, the first after the release, byte 2 at ring edge %0d, %s", label,
                       start, byte2_edge, outcome));

        // Check that the next access works, then restore
        write_checked(3'd0, address, prior);
        read_checked(3'd0, address, prior, 8'hFF, {label, ": access after the reset"});
    endtask

    // A write packet sent while a reset is low
    task automatic packet_in_reset(input bit ring_side, input logic [7:0] address, input logic [7:0] value);
        int         start;
        logic [7:0] data;
        logic [7:0] status;
        logic       complete;
        wait (core_rst_n == 1'b0 || ring_rst_n == 1'b0);
        start = ($realtime < ring.cycle_time + RING_PERIOD / 2.0 - 1.0) ? ring.cycle : ring.cycle + 1;
        ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, address, value, 8'h00);
        ring.reply_of(start, data, status, complete);
        if (!ring_side && (!complete || status[3:0] != 4'h2))
            fail($sformatf("packet during the core reset: status %02h, expected busy", status));
    endtask

    // Writes across a core reset from window.hex of a case, each line the ring edge after the rise of core_rst_n
    // that takes byte 2, block, address, data, and the model's status bits and read-back
    logic [47:0] window_lines [$];

    // Rise of the core reset after a ring edge, clear of the edges that reset_moment avoids
    localparam real WINDOW_PHASES [3] = '{1.5, 17.0, 37.0};

    function automatic bit load_window(input string name);
        string path;
        int    early;
        int    late;
        path = {case_root, "/", name, "/window.hex"};
        window_lines.delete();
        if (read_hex_file(path) <= 0) begin
            fail({"case file missing or empty: ", path});
            return 0;
        end
        early = 0;
        late = 0;
        foreach (file_values[i]) begin
            window_lines.push_back(file_values[i][47:0]);
            if (file_values[i][47:40] == 8'd2)
                early++;
            else if (file_values[i][47:40] == 8'd4)
                late++;
            else
                fail($sformatf("%s line %0d: byte 2 at ring edge %0d, not 2 or 4", path, i, file_values[i][47:40]));
        end
        if (early == 0 || late == 0) begin
            fail($sformatf("%s: %0d writes at ring edge 2 and %0d at edge 4, at least one of each needed", path,
                           early, late));
            return 0;
        end
        note($sformatf("window: %0d writes at ring edge 2 and %0d at ring edge 4 after a core reset", early, late));
        return 1;
    endfunction

    // Send one write of window.hex across a core reset of its own, and check its status and the register
    // The reset rises rise_phase ns after a ring edge. Just after an edge, ring edge 1 comes late and a busy
    // answer at edge 2 is the hardest; just before one, edge 1 comes early and an accepted one at edge 4 is.
    task automatic window_write(input logic [47:0] line, input real rise_phase, input string label,
                                output bit performed);
        int         byte2_edge;
        int         rise_cycle;
        int         start;
        realtime    at;
        realtime    fall;
        logic [7:0] sent_status;
        logic [7:0] reply;
        logic [7:0] status;
        logic       complete;
        byte2_edge = int'(line[47:40]);

        // Place the reset so that ring edge byte2_edge after its rise takes byte 2
        // The reset lasts four ring cycles, so its fall and its rise lie at one ring phase.
        at = ring.edge_time(ring.cycle + 2) + rise_phase;
        do begin
            fall = reset_moment(at);
            rise_cycle = ring.cycle + int'($floor((fall + RESET_LENGTH - ring.cycle_time) / RING_PERIOD));
            start = rise_cycle + byte2_edge - 3;
            at += RING_PERIOD;
        end while (start < ring.free_start(8));
        sent_status = ring.status_out();
        ring.send_at(start, {ring_node_id, 1'b1, line[34:32]}, line[31:24], line[23:16], sent_status);

        // Pulse the core reset alone
        #(fall - $realtime);
        core_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        if (ring.cycle != rise_cycle)
            fail($sformatf("%s: core_rst_n rose in ring cycle %0d, placed in cycle %0d", label, ring.cycle, rise_cycle));
        if ($realtime - ring.cycle_time > rise_phase + 2.0 || $realtime - ring.cycle_time < rise_phase)
            fail($sformatf("%s: core_rst_n rose %0.2f ns after a ring edge, placed at %0.2f ns", label,
                           $realtime - ring.cycle_time, rise_phase));

        // Status byte and register, bit for bit
        ring.reply_of(start, reply, status, complete);
        performed = complete && status[3:0] == 4'h0;
        note($sformatf("%s: ring edge 1 %0.2f ns after the rise, byte 2 at ring edge %0d, status %02h", label,
                       ring.edge_time(rise_cycle + 1) - (fall + RESET_LENGTH), byte2_edge, status));
        if (!complete || status !== {sent_status[7:4], line[11:8]})
            fail($sformatf("%s: byte 2 at ring edge %0d after the core reset, status %02h, the model gives %02h",
                           label, byte2_edge, complete ? status : 8'hFF, {sent_status[7:4], line[11:8]}));
        ring.wait_cycles(8);
        read_checked(line[34:32], line[31:24], line[7:0], 8'hFF, label);
    endtask

    // Ring reset alone while the stream runs
    task automatic ring_reset_in_traffic();
        logic [7:0] prior;
        prior = shadow[0][6'h0C];
        fork
            begin
                reset_pulse(1'b0, 1'b1, 20.0);
                access_after_reset(8'h0C, prior ^ 8'h33, prior, "ring reset");
            end
            packet_in_reset(1'b1, 8'h09, shadow[0][6'h09] ^ 8'h5A);
        join
        read_checked(3'd0, 8'h09, shadow[0][6'h09], 8'hFF, "ring reset: write sent during the reset");
    endtask

    // Core reset, alone or with the ring reset, while the stream runs
    task automatic core_reset_in_traffic(input bit ring_too, input string label);
        fork
            begin
                reset_pulse(1'b1, ring_too, 20.0);
                conv_mode = CONV_IDLE;
                access_after_reset(8'h07, 8'hA5, 8'h20, label);
            end
            packet_in_reset(ring_too, 8'h09, 8'h5A);
        join
        read_checked(3'd0, 8'h09, 8'h03, 8'hFF, {label, ": write sent during the reset"});
        shadow_reset();
    endtask

    // Core reset through the synchronizers' bypass with the core clock stopped
    // The clock stops low in top slot cycle 6, in which the partitions' output valid registers are high, so that
    // only their asynchronous reset keeps a word from coming out at the first edge after the reset.
    task automatic held_clock_reset();
        int      slot;
        realtime moment;

        // Stop the clock in the output cycle of a coming slot
        slot = (stream_index - first_valid_line) / 16 + 2;
        while (core_cycle < slot_cycle(slot, 6))
            @(negedge core_clk);

        // Switch the assertions off until the first edge after the reset has passed
        // The simulator tests a disable condition only at clock edges, so an attempt begun at the last edge
        // before the reset would end at the first edge after it, where the standard has disabled it.
        $assertoff;
        core_clock_held = 1'b1;
        note($sformatf("held clock reset: core clock stopped low in top slot %0d cycle 6", slot));

        // Pulse the reset with the roots following the pin and no sample at the pins
        #(core_period);
        conv_mode = CONV_IDLE;
        conv_valid = 1'b0;
        conv_data = 32'h0;
        test_mode = 1'b1;
        moment = reset_moment($realtime + 5.0);
        #(moment - $realtime);
        core_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        #(5.0);

        // Start the clock, then leave the bypass
        core_clock_held = 1'b0;
        @(negedge core_clk);
        $asserton;
        repeat (3)
            @(negedge core_clk);
        test_mode = 1'b0;
        note("held clock reset: core clock running, test_mode low again");
        ring.wait_cycles(8);
        shadow_reset();
    endtask

    // Keep the setup values in the shadow registers
    function automatic void shadow_setup();
        shadow_reset();
        foreach (setup_lines[i])
            shadow[setup_lines[i][18:16]][setup_lines[i][13:8]] = setup_lines[i][7:0];
    endfunction

    // Resets in mid-traffic
    task automatic test_resets();
        int lines;
        bit performed;
        if (!load_case("short"))
            finish_run();
        allow_streams(3.5, 3000000.0);
        lines = conv_lines.size();
        initial_reset();
        do_setup();
        shadow_setup();
        framer_pattern = PATTERN_RANDOM;

        note("resets: stream 1, ring reset alone at 30% of it");
        start_stream(COMPARE_EXACT);
        wait_stream_line(lines * 3 / 10);
        ring_reset_in_traffic();
        note($sformatf("resets: %0d words and %0d mismatches after the ring reset", word_count, mismatch_count));

        wait_stream_line(lines * 6 / 10);
        note("resets: core reset alone at 60% of stream 1");
        if (stream_done)
            fail("stream 1 ended prior the core reset");
        core_reset_in_traffic(1'b0, "core reset");
        note($sformatf("resets: stream 1 stopped after %0d words, %0d mismatches", word_count, mismatch_count));

        note("resets: writes of window.hex across a core reset each");
        if (!load_window("short"))
            finish_run();
        foreach (window_lines[i])
            window_write(window_lines[i], WINDOW_PHASES[i % 3], $sformatf("window.hex line %0d", i), performed);
        reset_pulse(1'b1, 1'b0, 5.0);
        ring.wait_cycles(8);
        shadow_reset();

        note("resets: stream 2 from the start, both resets at 50% of it");
        do_setup();
        shadow_setup();
        start_stream(COMPARE_EXACT);
        wait_stream_line(lines / 2);
        core_reset_in_traffic(1'b1, "both resets");
        note($sformatf("resets: stream 2 stopped after %0d words, %0d mismatches", word_count, mismatch_count));

        note("resets: stream 3 from the start, a core reset with the core clock held at 40% of it");
        do_setup();
        start_stream(COMPARE_EXACT);
        wait_stream_line(lines * 4 / 10);
        held_clock_reset();
        note($sformatf("resets: stream 3 stopped after %0d words, %0d mismatches", word_count, mismatch_count));

        note("resets: stream 4 in full");
        do_setup();
        start_stream(COMPARE_EXACT);
        finish_stream();
        compare_mode = COMPARE_IGNORE;
        do_case_reads();
    endtask

    // Every register of every block through the ring
    task automatic ring_registers();
        logic [23:0] info;
        logic [5:0]  address;
        logic [7:0]  value;
        logic [7:0]  status;
        int          prior;
        prior = error_count;
        note("ring: write and read back every register");
        shadow_reset();
        for (int block = 0; block < 5; block++) begin
            for (int index = 0; index < visit_count(3'(block)); index++) begin
                address = visit_address(3'(block), index);
                info = register_info(3'(block), address);
                value = 8'(random_word());
                if (block == 0 && address == 6'h01)
                    value = value & 8'hFD;
                if (block == 0 && address == 6'h10)
                    value = 8'hFF;
                write_checked(3'(block), {2'b00, address}, value);
                if (info[7:0] == KIND_RW)
                    shadow[block][address] = value & info[15:8];
                read_checked(3'(block), {2'b00, address}, shadow[block][address], 8'hFF, "write and read back");
            end
        end

        // Address bits 7:6 are ignored
        value = 8'(random_word());
        write_checked(3'd2, 8'hC6, value);
        shadow[2][6'h06] = value;
        read_checked(3'd2, 8'h06, value, 8'hFF, "write with address bits 7:6 set");
        read_checked(3'd0, 8'h87, shadow[0][6'h07], 8'hFF, "read with address bits 7:6 set");

        // Restore the reset values
        for (int block = 0; block < 5; block++) begin
            for (int index = 0; index < visit_count(3'(block)); index++) begin
                address = visit_address(3'(block), index);
                info = register_info(3'(block), address);
                if (info[7:0] == KIND_RW && shadow[block][address] != info[23:16]) begin
                    write_checked(3'(block), {2'b00, address}, info[23:16]);
                    shadow[block][address] = info[23:16];
                end
            end
        end
        check_reset_values("ring: reset values restored");
        note($sformatf("ring: registers done, %0d errors", error_count - prior));
    endtask

    // One packet for this node and its returned status and data
    task automatic packet(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                          input int spacing, output logic [7:0] data, output logic [7:0] status);
        logic complete;
        int   start;
        ring.transfer(byte0, byte1, byte2, spacing, data, status, complete, start);
        if (!complete) begin
            fail($sformatf("packet %02h %02h %02h did not return whole", byte0, byte1, byte2));
            status = 8'hFF;
        end
    endtask

    function automatic void expect_status(input logic [7:0] status, input logic [3:0] expected, input string label);
        if (status[3:0] !== expected)
            fail($sformatf("%s: status %01h, expected %01h", label, status[3:0], expected));
    endfunction

    // Packets sent at given offsets prior any reply is awaited
    logic [7:0] burst_bytes [16][3];
    int         burst_offsets [16];
    logic [7:0] burst_data [16];
    logic [7:0] burst_status [16];

    task automatic send_burst(input int count);
        int         start;
        logic       complete;
        start = ring.free_start(8);
        for (int i = 0; i < count; i++)
            ring.send_at(start + burst_offsets[i], burst_bytes[i][0], burst_bytes[i][1], burst_bytes[i][2],
                         ring.status_out());
        for (int i = 0; i < count; i++) begin
            ring.reply_of(start + burst_offsets[i], burst_data[i], burst_status[i], complete);
            if (!complete) begin
                fail($sformatf("burst packet %0d did not return whole", i));
                burst_status[i] = 8'hFF;
            end
        end
    endtask

    function automatic void burst_packet(input int index, input int offset, input logic [7:0] byte0,
                                         input logic [7:0] byte1, input logic [7:0] byte2);
        burst_offsets[index] = offset;
        burst_bytes[index][0] = byte0;
        burst_bytes[index][1] = byte1;
        burst_bytes[index][2] = byte2;
    endfunction

    // Fetch semantics and unknown blocks
    task automatic ring_fetches();
        logic [7:0] data;
        logic [7:0] status;
        int         busy_seen;
        note("ring: fetch semantics and unknown blocks");

        // A fetch with nothing waiting
        packet({ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8, data, status);
        expect_status(status, 4'h8, "fetch with nothing waiting");

        // A read fetched once, with its address and data ignored
        packet({ring_node_id, 1'b0, 3'd0}, 8'h00, 8'h00, 8, data, status);
        expect_status(status, 4'h0, "read of identity");
        packet({ring_node_id, 1'b0, 3'd7}, 8'(random_word()), 8'(random_word()), 8, data, status);
        expect_status(status, 4'h1, "fetch of identity");
        if (data !== 8'hEC)
            fail($sformatf("fetch of identity returned %02h", data));
        packet({ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8, data, status);
        expect_status(status, 4'h8, "second fetch");

        // A later read replaces one never fetched
        packet({ring_node_id, 1'b0, 3'd0}, 8'h08, 8'h00, 8, data, status);
        expect_status(status, 4'h0, "read of lead");
        packet({ring_node_id, 1'b0, 3'd3}, 8'h0B, 8'h00, 8, data, status);
        expect_status(status, 4'h0, "read of taps");
        packet({ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8, data, status);
        expect_status(status, 4'h1, "fetch after two reads");
        if (data !== TAPS_VALUE)
            fail($sformatf("fetch after two reads returned %02h, expected the later read's %02h", data, TAPS_VALUE));

        // A fetch four cycles after its read, busy while the read is in flight
        busy_seen = 0;
        for (int i = 0; i < 6; i++) begin
            burst_packet(0, 0, {ring_node_id, 1'b0, 3'(1 + i % 4)}, 8'h05, 8'h00);
            burst_packet(1, 4, {ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00);
            send_burst(2);
            expect_status(burst_status[0], 4'h0, "read of mu_shift");
            status = burst_status[1];
            data = burst_data[1];
            if (status[3:0] == 4'h2) begin
                busy_seen++;
                packet({ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8, data, status);
            end
            expect_status(status, 4'h1, "fetch of mu_shift");
            if (data !== 8'h04)
                fail($sformatf("fetch of mu_shift returned %02h", data));
        end
        note($sformatf("ring: %0d of 6 fetches four cycles after their read found it in flight", busy_seen));

        // A fetch marked as a write
        packet({ring_node_id, 1'b0, 3'd0}, 8'h0B, 8'h00, 8, data, status);
        expect_status(status, 4'h0, "read of move_limit");
        packet({ring_node_id, 1'b1, 3'd7}, 8'h00, 8'h00, 8, data, status);
        expect_status(status, 4'h4, "fetch marked as a write");
        packet({ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8, data, status);
        expect_status(status, 4'h1, "fetch after the refused one");
        if (data !== MOVE_LIMIT_RESET)
            fail($sformatf("fetch of move_limit returned %02h", data));

        // Blocks 5 and 6
        for (int block = 5; block <= 6; block++) begin
            packet({ring_node_id, 1'b1, 3'(block)}, 8'h07, 8'h3C, 8, data, status);
            expect_status(status, 4'h4, "write to an unknown block");
            packet({ring_node_id, 1'b0, 3'(block)}, 8'h0B, 8'h00, 8, data, status);
            expect_status(status, 4'h4, "read of an unknown block");
            packet({ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8, data, status);
            expect_status(status, 4'h8, "fetch after an unknown block");
        end
        for (int block = 0; block < 5; block++)
            read_checked(3'(block), 8'h07, shadow[block][6'h07], 8'hFF, "after writes to unknown blocks");
    endtask

    // Packets at 8-cycle and 4-cycle spacing
    task automatic ring_spacing();
        logic [2:0] block;
        logic [5:0] address;
        logic [7:0] value;
        logic [7:0] data;
        logic [7:0] status;
        logic [2:0] blocks [12];
        logic [5:0] addresses [12];
        logic [7:0] values [12];
        logic [7:0] statuses [12];
        bit         accepted;
        int         busy_count;
        logic [7:0] expected_value;
        note("ring: 8-cycle spacing, never refused");
        for (int i = 0; i < 24; i++) begin
            random_register(block, address);
            if (random_below(2) == 0) begin
                value = 8'(random_word());
                packet({ring_node_id, 1'b1, block}, {2'b00, address}, value, 8, data, status);
                expect_status(status, 4'h0, "write at 8-cycle spacing");
                shadow[block][address] = value & register_info(block, address)[15:8];
            end else begin
                packet({ring_node_id, 1'b0, block}, {2'b00, address}, 8'h00, 8, data, status);
                expect_status(status, 4'h0, "read at 8-cycle spacing");
                packet({ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8, data, status);
                expect_status(status, 4'h1, "fetch at 8-cycle spacing");
                if (data !== shadow[block][address])
                    fail($sformatf("read at 8-cycle spacing of block %0d address %02h returned %02h, expected %02h",
                                   block, address, data, shadow[block][address]));
            end
        end

        note("ring: writes at 4-cycle spacing, each done once or refused");
        ring.wait_cycles(16);
        for (int i = 0; i < 12; i++) begin
            do begin
                random_register(blocks[i], addresses[i]);
                accepted = 1'b1;
                for (int j = 0; j < i; j++)
                    if (blocks[j] == blocks[i] && addresses[j] == addresses[i])
                        accepted = 1'b0;
            end while (!accepted);
            values[i] = 8'(random_word());
        end
        for (int i = 0; i < 12; i++)
            burst_packet(i, 4 * i, {ring_node_id, 1'b1, blocks[i]}, {2'b00, addresses[i]}, values[i]);
        send_burst(12);
        for (int i = 0; i < 12; i++)
            statuses[i] = burst_status[i];
        ring.wait_cycles(16);
        busy_count = 0;
        for (int i = 0; i < 12; i++) begin
            if (statuses[i][3:0] == 4'h0)
                shadow[blocks[i]][addresses[i]] = values[i] & register_info(blocks[i], addresses[i])[15:8];
            else if (statuses[i][3:0] == 4'h2)
                busy_count++;
            else
                fail($sformatf("write at 4-cycle spacing: status %02h", statuses[i]));
            read_checked(blocks[i], {2'b00, addresses[i]}, shadow[blocks[i]][addresses[i]], 8'hFF,
                         $sformatf("write %0d at 4-cycle spacing, status %01h", i, statuses[i][3:0]));
        end
        note($sformatf("ring: %0d of 12 writes at 4-cycle spacing refused as busy", busy_count));
        if (statuses[0][3:0] != 4'h0)
            fail("the first write of a burst was refused");

        // One register written again and again
        expected_value = shadow[0][6'h07];
        for (int i = 0; i < 8; i++) begin
            values[i] = 8'(random_word());
            burst_packet(i, 4 * i, {ring_node_id, 1'b1, 3'd0}, 8'h07, values[i]);
        end
        send_burst(8);
        for (int i = 0; i < 8; i++) begin
            if (burst_status[i][3:0] == 4'h0)
                expected_value = values[i];
            else if (burst_status[i][3:0] != 4'h2)
                fail($sformatf("write %0d of eight to threshold: status %02h", i, burst_status[i]));
        end
        if (burst_status[0][3:0] != 4'h0)
            fail("the first of eight writes to threshold was refused");
        ring.wait_cycles(16);
        shadow[0][6'h07] = expected_value;
        read_checked(3'd0, 8'h07, expected_value, 8'hFF, "last accepted of eight writes to threshold");

        // Two reads four cycles apart
        for (int i = 0; i < 4; i++) begin
            burst_packet(0, 0, {ring_node_id, 1'b0, 3'd0}, 8'h00, 8'h00);
            burst_packet(1, 4, {ring_node_id, 1'b0, 3'(i + 1)}, 8'h0B, 8'h00);
            burst_packet(2, 12, {ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00);
            send_burst(3);
            expect_status(burst_status[0], 4'h0, "first of two reads");
            status = burst_status[1];
            data = burst_data[2];
            expect_status(burst_status[2], 4'h1, "fetch after two reads four cycles apart");
            if (status[3:0] == 4'h2 && data !== 8'hEC)
                fail($sformatf("second read refused, fetch returned %02h instead of the first read's ec", data));
            if (status[3:0] == 4'h0 && data !== TAPS_VALUE)
                fail($sformatf("second read accepted, fetch returned %02h instead of its %02h", data, TAPS_VALUE));
            if (status[3:0] != 4'h0 && status[3:0] != 4'h2)
                fail($sformatf("second read: status %02h", status));
        end
    endtask

    // Traffic for another node mixed with this node's reads
    task automatic ring_other_node();
        logic [3:0] other;
        int         start;
        int         gap;
        logic [7:0] data;
        logic [7:0] status;
        logic       complete;
        logic [2:0] block;
        logic [5:0] address;
        logic [7:0] header;
        note("ring: packets for another node between this node's reads");
        other = ring_node_id ^ 4'(1 + random_below(15));
        for (int i = 0; i < 24; i++) begin
            random_register(block, address);
            start = ring.free_start(8);
            ring.send_at(start, {ring_node_id, 1'b0, block}, {2'b00, address}, 8'h00, 8'h00);

            // Fill the cycles up to the fetch with the other node's bytes
            gap = random_below(3);
            for (int k = 0; k < gap; k++)
                ring.send_idle_at(start + 4 + k, 8'(random_word()));
            header = {other, 4'(random_word())};
            if (random_below(3) == 0)
                header = {other, 4'b0111};
            ring.send_at(start + 4 + gap, header, 8'(random_word()), 8'(random_word()), 8'(random_word()));
            for (int k = start + 8 + gap; k < start + 8 + 8; k++)
                ring.send_idle_at(k, 8'(random_word()));
            ring.reply_of(start, data, status, complete);
            expect_status(status, 4'h0, "read between other packets");

            ring.send_at(start + 16, {ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8'h00);
            ring.send_at(start + 20, {other, 1'b0, 3'd7}, 8'(random_word()), 8'(random_word()), 8'(random_word()));
            ring.reply_of(start + 16, data, status, complete);
            expect_status(status, 4'h1, "fetch between other packets");
            if (data !== shadow[block][address])
                fail($sformatf("read of block %0d address %02h between other packets returned %02h, expected %02h",
                               block, address, data, shadow[block][address]));
            ring.wait_cycles(6);
        end

        // Another node number
        note("ring: node number changed under a ring reset");
        header = {ring_node_id, 4'h0};
        fork
            reset_pulse(1'b0, 1'b1, 5.0);
            begin
                wait (ring_rst_n == 1'b0);
                #(20.0);
                ring_node_id = other;
            end
        join
        ring.wait_cycles(6);
        start = ring.free_start(8);
        ring.send_at(start, {header[7:4], 1'b0, 3'd0}, 8'h00, 8'h00, 8'h00);
        ring.reply_of(start, data, status, complete);
        expect_status(status, 4'h0, "read with the old node number, passed on");
        packet({ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8, data, status);
        expect_status(status, 4'h8, "fetch after a read for the old node number");
        packet({ring_node_id, 1'b0, 3'd0}, 8'h0B, 8'h00, 8, data, status);
        expect_status(status, 4'h0, "read with the new node number");
        packet({ring_node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8, data, status);
        expect_status(status, 4'h1, "fetch with the new node number");
        if (data !== shadow[0][6'h0B])
            fail($sformatf("move_limit read with the new node number returned %02h, expected %02h", data,
                           shadow[0][6'h0B]));
    endtask

    // Sticky bits, counters and a clamped direct command with the slot timer running
    task automatic ring_status_bits();
        logic [7:0] data;
        note("ring: sticky bits and counters with the slot timer running");
        compare_mode = COMPARE_IGNORE;
        framer_pattern = PATTERN_EVERY;
        zero_parity = (core_cycle + 1) & 1;
        conv_mode = CONV_ZERO;
        repeat (100)
            @(negedge core_clk);
        read_checked(3'd0, 8'h10, 8'h00, 8'hFF, "status with samples in phase");
        odd_pulse_request = 1'b1;
        repeat (20)
            @(negedge core_clk);
        read_checked(3'd0, 8'h10, 8'h02, 8'hFF, "status after one odd sample");
        read_checked(3'd0, 8'h12, 8'h01, 8'hFF, "phase error count after one odd sample");
        write_checked(3'd0, 8'h10, 8'h01);
        read_checked(3'd0, 8'h10, 8'h02, 8'hFF, "status after clearing another bit");
        write_checked(3'd0, 8'h10, 8'h02);
        read_checked(3'd0, 8'h10, 8'h00, 8'hFF, "status after clearing the bit");
        odd_pulse_request = 1'b1;
        repeat (10)
            @(negedge core_clk);
        odd_pulse_request = 1'b1;
        repeat (10)
            @(negedge core_clk);
        read_checked(3'd0, 8'h12, 8'h03, 8'hFF, "phase error count after three odd samples");
        read_checked(3'd0, 8'h11, 8'h00, 8'hFF, "missing count with samples in phase");

        // Missing samples until the count saturates
        conv_mode = CONV_IDLE;
        repeat (600)
            @(negedge core_clk);
        read_checked(3'd0, 8'h11, 8'hFF, 8'hFF, "missing count saturated");
        read_checked(3'd0, 8'h10, 8'h03, 8'h07, "status with missing samples");

        // A direct command past the range
        write_checked(3'd0, 8'h01, 8'h03);
        write_checked(3'd0, 8'h0C, 8'hFF);
        write_checked(3'd0, 8'h0D, 8'h03);
        ring.wait_cycles(4);
        for (int block = 1; block <= 4; block++) begin
            read_checked(3'(block), 8'h09, DELAY_MAX[7:0], 8'hFF, "partition delay after a command of 1023");
            read_checked(3'(block), 8'h0A, 8'h03, 8'hFF, "partition delay after a command of 1023");
            read_checked(3'(block), 8'h08, 8'h01, 8'hFF, "partition clamp bit");
            write_checked(3'(block), 8'h08, 8'h01);
            read_checked(3'(block), 8'h08, 8'h00, 8'hFF, "partition clamp bit cleared");
        end
        read_checked(3'd0, 8'h10, 8'h10, 8'h10, "delay commanded bit");
        conv_mode = CONV_IDLE;
    endtask

    // Register ring run
    task automatic test_ring();
        watchdog_limit = 3000000.0;
        initial_reset();
        check_reset_values("ring: reset values");
        ring_registers();
        ring_fetches();
        ring_spacing();
        ring_other_node();
        ring_status_bits();
    endtask

    // A single out-of-phase sample
    task automatic odd_sample();
        odd_pulse_request = 1'b1;
        while (odd_pulse_request)
            @(negedge core_clk);
        repeat (8)
            @(negedge core_clk);
    endtask

    // Ring reset after a number of completed writes, the last one clearing a sticky bit
    task automatic repeat_after_ring_reset(input int writes);
        logic [7:0] lead;
        logic [7:0] count;
        reset_pulse(1'b0, 1'b1, 5.0);
        ring.wait_cycles(8);
        read_value(3'd0, 8'h12, count);
        odd_sample();
        reset_pulse(1'b0, 1'b1, 5.0);
        ring.wait_cycles(8);
        for (int i = 0; i < writes - 1; i++) begin
            lead = 8'(random_word());
            write_checked(3'd0, 8'h08, lead);
        end
        write_checked(3'd0, 8'h10, 8'h02);
        ring.wait_cycles(8);
        odd_sample();
        reset_pulse(1'b0, 1'b1, 5.0);
        ring.wait_cycles(8);
        read_checked(3'd0, 8'h10, 8'h02, 8'h02,
                     $sformatf("out-of-phase bit set after %0d writes and a ring reset", writes));
        if (count < 8'd250)
            read_checked(3'd0, 8'h12, count + 8'd2, 8'hFF, "phase error count after two odd samples");
        if (writes > 1)
            read_checked(3'd0, 8'h08, lead, 8'hFF, "lead after a ring reset");
        write_checked(3'd0, 8'h08, 8'h06);
    endtask

    // Core reset after a number of completed writes
    task automatic repeat_after_core_reset(input int writes);
        reset_pulse(1'b1, 1'b0, 5.0);
        ring.wait_cycles(8);
        for (int i = 0; i < writes - 1; i++)
            write_checked(3'd0, 8'h08, 8'(random_word()));
        write_checked(3'd0, 8'h07, 8'h5A);
        ring.wait_cycles(8);
        reset_pulse(1'b1, 1'b0, 5.0);
        ring.wait_cycles(8);
        read_checked(3'd0, 8'h07, 8'h20, 8'hFF, $sformatf("threshold after %0d writes and a core reset", writes));
        read_checked(3'd0, 8'h08, LEAD_RESET, 8'hFF, $sformatf("lead after %0d writes and a core reset", writes));
    endtask

    // A write in flight when a reset starts in a given ring cycle of it
    task automatic crossing_trial(input bit core_side, input int offset);
        logic [7:0] old_threshold;
        logic [7:0] epsilon;
        logic [7:0] new_threshold;
        logic [7:0] data;
        logic [7:0] status;
        logic       complete;
        logic [7:0] threshold_now;
        int         start;
        realtime    moment;
        string      label;
        string      rule;
        label = $sformatf("%s reset %0d ring cycles after the packet start", core_side ? "core" : "ring", offset);

        // Known contents, the last write being to another block
        old_threshold = 8'h40 + 8'(random_below(32));
        epsilon = 8'h80 + 8'(random_below(32));
        new_threshold = 8'hC0 + 8'(random_below(32));
        write_checked(3'd0, 8'h07, old_threshold);
        write_checked(3'd1, 8'h06, epsilon);
        ring.wait_cycles(4);

        start = ring.free_start(8) + 4;
        ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, 8'h07, new_threshold, 8'h00);
        moment = ring.edge_time(start + offset) + 2.0 + random_below(3500) / 100.0;
        fork
            begin
                #(moment - $realtime);
                reset_pulse(core_side, !core_side, 0.0);
            end
            ring.reply_of(start, data, status, complete);
        join
        ring.wait_cycles(10);

        // Allowed outcomes
        // An accepted write is always performed. After a core reset it reads back the new value when the reset
        // fell before the request could reach the core's access steps, and the reset value when the reset fell
        // after the bridge must have finished it. The ring side hands the request over at the edge after the one
        // that takes byte 2, the toggle passes at least two core edges, and packets 8 ring cycles apart are never
        // refused. Between the two bounds either value is allowed, as the ports cannot show when it completed.
        read_value(3'd0, 8'h07, threshold_now);
        rule = "";
        if (core_side) begin
            if (complete && status[3:0] == 4'h0 && reset_fall <= ring.edge_time(start + 4) + 2.0 * core_period) begin
                rule = " (new value required)";
                if (threshold_now !== new_threshold)
                    fail($sformatf("%s: accepted before the access could start, threshold %02h, expected %02h", label,
                                   threshold_now, new_threshold));
            end else if (complete && status[3:0] == 4'h0 && reset_fall > ring.edge_time(start + 3 + 8)) begin
                rule = " (reset value required)";
                if (threshold_now !== 8'h20)
                    fail($sformatf("%s: accepted and finished before the reset, threshold %02h, expected 20", label,
                                   threshold_now));
            end else if (complete && status[3:0] == 4'h2) begin
                if (threshold_now !== 8'h20)
                    fail($sformatf("%s: busy, threshold %02h, expected 20", label, threshold_now));
            end else if (threshold_now !== 8'h20 && threshold_now !== new_threshold) begin
                fail($sformatf("%s: threshold %02h, expected 20 or %02h", label, threshold_now, new_threshold));
            end
            read_checked(3'd1, 8'h06, 8'h01, 8'hFF, {label, ": epsilon"});
        end else begin
            if (threshold_now !== old_threshold && threshold_now !== new_threshold)
                fail($sformatf("%s: threshold %02h, expected %02h or %02h", label, threshold_now, old_threshold,
                               new_threshold));
            read_checked(3'd1, 8'h06, epsilon, 8'hFF, {label, ": epsilon"});
        end
        if (complete && status[3:0] == 4'h2 && threshold_now === new_threshold)
            fail($sformatf("%s: write refused as busy was performed", label));
        if (complete && status[3:0] != 4'h0 && status[3:0] != 4'h2)
            fail($sformatf("%s: status %02h", label, status));
        read_checked(3'd0, 8'h06, 8'h7F, 8'hFF, {label, ": dwell_length"});
        read_checked(3'd1, 8'h07, 8'h08, 8'hFF, {label, ": pilot_level"});
        note($sformatf("%s: %s, threshold %s%s", label,
                       !complete ? "reply lost" : (status[3:0] == 4'h2 ? "busy" : "accepted"),
                       threshold_now === new_threshold ? "written" : "unchanged", rule));
    endtask

    // Resets crossing register transfers
    task automatic test_reset_crossing();
        watchdog_limit = 3000000.0;
        initial_reset();
        check_reset_values("reset_crossing: reset values after a random start");
        compare_mode = COMPARE_IGNORE;
        framer_pattern = PATTERN_EVERY;
        zero_parity = (core_cycle + 1) & 1;
        conv_mode = CONV_ZERO;
        repeat (40)
            @(negedge core_clk);

        note("reset_crossing: ring reset after 1, 2 and 3 completed writes");
        for (int writes = 1; writes <= 3; writes++)
            repeat_after_ring_reset(writes);
        note("reset_crossing: core reset after 1, 2 and 3 completed writes");
        for (int writes = 1; writes <= 3; writes++)
            repeat_after_core_reset(writes);

        note("reset_crossing: ring reset across a write");
        for (int offset = -3; offset <= 10; offset++)
            crossing_trial(1'b0, offset);
        note("reset_crossing: core reset across a write");
        for (int offset = -3; offset <= 12; offset++)
            crossing_trial(1'b1, offset);
        conv_mode = CONV_IDLE;
    endtask

    // Framer pacing: the sparsest legal pattern, then long gaps
    task automatic test_framer_pacing();
        int         lines;
        logic [7:0] drops;
        if (!load_case("short"))
            finish_run();
        allow_streams(2.5, 2000000.0);
        lines = conv_lines.size();
        initial_reset();
        do_setup();
        note("framer_pacing: four clustered grants in every 16 cycles");
        framer_pattern = PATTERN_SPARSE;
        start_stream(COMPARE_EXACT);
        finish_stream();
        compare_mode = COMPARE_IGNORE;
        note($sformatf("framer_pacing: %0d grants found no word", framer.empty_grants));
        do_case_reads();

        note("framer_pacing: long gaps in the middle of the stream");
        reset_pulse(1'b1, 1'b0, 5.0);
        compare_mode = COMPARE_NONE;
        ring.wait_cycles(8);
        do_setup();
        framer_pattern = PATTERN_EVERY;
        start_stream(COMPARE_DROPS);
        wait_stream_line(lines / 4);
        framer_pattern = PATTERN_GAPS;
        wait_stream_line(lines * 3 / 4);
        framer_pattern = PATTERN_EVERY;
        finish_stream();
        compare_mode = COMPARE_IGNORE;
        note($sformatf("framer_pacing: %0d samples dropped of %0d", skipped_samples, expected_words.size() / 4));
        if (skipped_samples == 0)
            fail("no sample was dropped under long gaps");
        read_value(3'd0, 8'h13, drops);
        if (drops !== 8'(skipped_samples > 255 ? 255 : skipped_samples))
            fail($sformatf("drop count reads %0d, %0d whole samples were missing", drops, skipped_samples));
        read_checked(3'd0, 8'h10, 8'h04, 8'h04, "dropped-sample bit");
        write_checked(3'd0, 8'h10, 8'h04);
        read_checked(3'd0, 8'h10, 8'h00, 8'h04, "dropped-sample bit cleared");
    endtask

    // Realign command

    // Ring byte 2 edges at one phase of the core clock, so that every write of a sweep lands the same number of
    // core cycles after its edge. The phase keeps every ring edge of the packet clear of a core edge.
    real realign_phase = -1.0;
    int  landing_offset = 0;

    function automatic real core_phase(input realtime at);
        real offset;
        offset = at - core_cycle_time;
        return offset - $floor(offset / core_period) * core_period;
    endfunction

    function automatic real edge_margin(input real phase);
        real margin;
        real offset;
        margin = core_period;
        for (int m = -4; m <= 8; m++) begin
            offset = phase + m * RING_PERIOD;
            offset = offset - $floor(offset / core_period) * core_period;
            if (offset < margin)
                margin = offset;
            if (core_period - offset < margin)
                margin = core_period - offset;
        end
        return margin;
    endfunction

    // First core cycle after a time
    function automatic int cycle_after(input realtime at);
        return core_cycle + int'($floor((at - core_cycle_time) / core_period)) + 1;
    endfunction

    // Pick the phase and the landing of a write at it from the bridge calibration
    function automatic void choose_realign_phase();
        real best;
        best = -1.0;
        for (real phase = 0.0; phase < core_period; phase += 0.05) begin
            if (edge_margin(phase) > best) begin
                best = edge_margin(phase);
                realign_phase = phase;
            end
        end
        landing_offset = int'($floor((realign_phase + bridge_latency) / core_period + 0.5)) - 1;
        note($sformatf("realign: byte 2 edges %0.2f ns after a core edge, %0.2f ns from every core edge; a write lands %0d cycles after the next core edge",
                       realign_phase, best, landing_offset));
    endfunction

    function automatic int phased_start(input int earliest);
        for (int start = earliest; start < earliest + 200; start++)
            if (core_phase(ring.edge_time(start + 3)) - realign_phase < 0.3 && realign_phase - core_phase(ring.edge_time(start + 3)) < 0.3)
                return start;
        fail("realign: no ring cycle at the chosen phase");
        return earliest;
    endfunction

    // Estimated core cycle of the write of a packet
    function automatic int write_cycle(input int start);
        return cycle_after(ring.edge_time(start + 3)) + landing_offset;
    endfunction

    // Converter stream in the even cycles from a cycle, with conv_valid low in a range of cycles
    task automatic stream_pattern(input int first, input int gap_start, input int gap_end);
        pattern_start = first;
        gap_first = gap_start;
        gap_last = gap_end;
        conv_mode = CONV_PATTERN;
    endtask

    function automatic int even_pins(input int first, input int last);
        int count;
        count = 0;
        for (int cycle = first; cycle <= last; cycle++)
            if (((cycle - pattern_start) & 1) == 0)
                count++;
        return count;
    endfunction

    // Send a realign write and check its status
    task automatic send_realign(input int start, input logic [7:0] data, input string label);
        logic [7:0] reply;
        logic [7:0] status;
        logic       complete;
        ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, 8'h01, data, 8'h00);
        ring.reply_of(start, reply, status, complete);
        if (!complete || status[3:0] != 4'h0)
            fail($sformatf("%s: status %02h", label, status));
    endtask

    // Read the realign refused bit, and clear it when set
    task automatic realign_refused(output bit refused, input string label);
        logic [7:0] value;
        read_value(3'd0, 8'h10, value);
        refused = value[5];
        if (refused) begin
            write_checked(3'd0, 8'h10, 8'h20);
            read_checked(3'd0, 8'h10, 8'h00, 8'h20, {label, ": realign refused bit after its clear"});
        end
    endtask

    // One realign in mid-stream after a core reset, with the write aimed at a cycle of top slot 3
    task automatic realign_trial(input int aim, input int missing_cycle, output bit refused);
        localparam int SLOT = 3;
        int         start;
        int         landing;
        int         first;
        string      label;
        reset_pulse(1'b1, 1'b0, 5.0);
        ring.wait_cycles(8);

        // Place the stream so that the cycle after the write is cycle aim of top slot 3
        start = phased_start(ring.free_start(8) + 24);
        landing = write_cycle(start);
        first = landing + 1 - aim - 2 - 16 * SLOT;
        if (missing_cycle >= 0)
            stream_pattern(first, first + 16 * SLOT + 2 + missing_cycle, first + 16 * SLOT + 2 + missing_cycle);
        else
            stream_pattern(first, -1, -2);
        label = $sformatf("realign aimed at slot cycle %0d, %s", aim,
                          missing_cycle < 0 ? "no pause" : $sformatf("sample missing in slot cycle %0d", missing_cycle));
        if (first <= core_cycle + 2)
            fail({label, ": the stream cannot start in time"});

        // Realign with the control bits at their reset value
        send_realign(start, 8'h05, label);
        while (core_cycle < first + 16 * (SLOT + 3))
            @(negedge core_clk);

        // The slot timer runs on, so only the sample in the pause is missing
        realign_refused(refused, label);
        read_checked(3'd0, 8'h11, missing_cycle < 0 ? 8'h00 : 8'h01, 8'hFF, {label, ": missing count"});
        read_checked(3'd0, 8'h12, 8'h00, 8'hFF, {label, ": phase error count"});
        conv_mode = CONV_IDLE;
    endtask

    // A realign in each cycle of a slot, with and without a pause of conv_valid at the slot's end
    task automatic test_realign_cycles();
        bit refused [int];
        int first_refused;
        int last_refused;
        int shift;
        int count;
        bit outcome;
        watchdog_limit = $realtime + 2000000.0;
        initial_reset();
        calibrate_bridge();
        choose_realign_phase();
        compare_mode = COMPARE_IGNORE;
        framer_pattern = PATTERN_EVERY;

        // Sample of slot cycle 14 missing: refused for a write whose next cycle is in the slot
        note("realign_cycles: sample missing at the pins in slot cycle 14");
        first_refused = 1000;
        last_refused = -1000;
        count = 0;
        for (int aim = -3; aim <= 18; aim++) begin
            realign_trial(aim, 14, outcome);
            refused[aim] = outcome;
            if (outcome) begin
                count++;
                if (aim < first_refused)
                    first_refused = aim;
                last_refused = aim;
            end
        end
        shift = -first_refused;
        note($sformatf("realign_cycles: refused for aims %0d to %0d (%0d of 22), so writes land %0d cycles from the estimate",
                       first_refused, last_refused, count, shift));
        if (count != 16 || last_refused - first_refused != 15)
            fail($sformatf("realign refused for %0d aims from %0d to %0d, expected 16 in a row", count, first_refused,
                           last_refused));
        if (shift < -2 || shift > 2)
            fail($sformatf("realign window %0d cycles from the bridge calibration", shift));
        landing_offset += shift;

        // No pause: aligned in every cycle
        note("realign_cycles: stream without a pause, a write in each slot cycle");
        for (int cycle = 0; cycle < 16; cycle++) begin
            realign_trial(cycle, -1, outcome);
            if (outcome)
                fail($sformatf("realign in slot cycle %0d without a pause was refused", cycle));
        end

        // Sample of slot cycle 12 missing: the stream is still at its phase in cycle 14
        note("realign_cycles: sample missing at the pins in slot cycle 12");
        for (int cycle = 0; cycle < 16; cycle += 3) begin
            realign_trial(cycle, 12, outcome);
            if (outcome)
                fail($sformatf("realign in slot cycle %0d with slot cycle 12's sample missing was refused", cycle));
        end
        conv_mode = CONV_IDLE;
    endtask

    // Realign before the stream, after each reset and across a ring reset
    task automatic realign_write_outcome(input int start, input logic [7:0] data, input string label,
                                         output bit performed, output bit known);
        logic [7:0] reply;
        logic [7:0] status;
        logic       complete;
        ring.reply_of(start, reply, status, complete);
        known = complete && (status[3:0] == 4'h0 || status[3:0] == 4'h2);
        performed = complete && status[3:0] == 4'h0;
        if (complete && !known)
            fail($sformatf("%s: status %02h", label, status));
    endtask

    // Control bits and the refused bit must show the same single write
    task automatic check_realign_write(input logic [7:0] data, input bit performed, input bit known,
                                       input bit refusing, input string label);
        logic [7:0] control;
        bit         refused;
        ring.wait_cycles(12);
        read_value(3'd0, 8'h01, control);
        realign_refused(refused, label);
        if (control !== 8'h01 && control !== (data & 8'h03))
            fail($sformatf("%s: control reads %02h", label, control));
        if (known && performed != (control === (data & 8'h03)))
            fail($sformatf("%s: control reads %02h after a write %s", label, control,
                           performed ? "performed" : "refused as busy"));
        if (refused != (refusing && control === (data & 8'h03)))
            fail($sformatf("%s: realign refused bit %0d with control %02h", label, refused, control));
        note($sformatf("%s: write %s, control %02h, realign %s", label,
                       known ? (performed ? "performed" : "refused as busy") : "reply lost", control,
                       refused ? "refused" : "not refused"));
        write_checked(3'd0, 8'h01, 8'h01);
    endtask

    task automatic test_realign_resets();
        int         start;
        int         landing;
        int         first;
        int         byte2_edge;
        int         early;
        int         late;
        string      label;
        bit         performed;
        bit         known;
        bit         refused;
        realtime    moment;
        watchdog_limit = $realtime + 2000000.0;
        initial_reset();
        calibrate_bridge();
        choose_realign_phase();
        compare_mode = COMPARE_IGNORE;
        framer_pattern = PATTERN_EVERY;

        // Before the stream: nothing held, although the first slot ends without a sample
        for (int lead = 4; lead <= 64; lead *= 4) begin
            reset_pulse(1'b1, 1'b0, 5.0);
            ring.wait_cycles(8);
            start = phased_start(ring.free_start(8) + 4);
            landing = write_cycle(start);
            first = landing + lead;
            stream_pattern(first, first + 16, first + 16);
            send_realign(start, 8'h05, "realign before the stream");
            while (core_cycle < first + 64)
                @(negedge core_clk);
            realign_refused(refused, "realign before the stream");
            note($sformatf("realign_resets: realign %0d cycles before the first sample, %s", lead,
                           refused ? "refused" : "not refused"));
            if (refused)
                fail($sformatf("realign %0d cycles before the stream was refused", lead));
            read_checked(3'd0, 8'h11, 8'h01, 8'hFF, "realign before the stream: missing count");
            conv_mode = CONV_IDLE;
        end

        // A core reset clears a realign that waits for the end of its slot
        reset_pulse(1'b1, 1'b0, 5.0);
        ring.wait_cycles(8);
        start = phased_start(ring.free_start(8) + 24);
        landing = write_cycle(start);
        first = landing + 1 - 4 - 2 - 16 * 3;
        stream_pattern(first, first + 16 * 3 + 16, first + 16 * 3 + 16);
        fork
            send_realign(start, 8'h05, "realign cut by a core reset");
        join_none
        while (core_cycle < landing + 3)
            @(negedge core_clk);
        reset_pulse(1'b1, 1'b0, 0.5);
        conv_mode = CONV_IDLE;
        ring.wait_cycles(8);
        first = core_cycle + 20;
        stream_pattern(first, first + 16, first + 16);
        while (core_cycle < first + 64)
            @(negedge core_clk);
        realign_refused(refused, "realign cut by a core reset");
        if (refused)
            fail("a realign held when a core reset came was refused after it");
        note($sformatf("realign_resets: realign cut by a core reset, %s after it", refused ? "refused" : "not refused"));
        conv_mode = CONV_IDLE;

        // First ring cycle after a core reset, with the stream stopped: nothing to do
        first = core_cycle + 8;
        stream_pattern(first, -1, -2);
        fork
            reset_pulse(1'b1, 1'b0, 20.0);
            begin
                wait (core_rst_n == 1'b0);
                conv_mode = CONV_IDLE;
                wait (core_rst_n == 1'b1);
                start = ($realtime < ring.cycle_time + RING_PERIOD / 2.0 - 1.0) ? ring.cycle : ring.cycle + 1;
                byte2_edge = start + 3 - ring.cycle;
                ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, 8'h01, 8'h06, 8'h00);
                realign_write_outcome(start, 8'h06, "realign in the first ring cycle after a core reset",
                                      performed, known);
            end
        join
        note($sformatf("realign_resets: realign in the first ring cycle after a core reset, byte 2 at ring edge %0d",
                       byte2_edge));
        first = core_cycle + 40;
        stream_pattern(first, first + 16, first + 16);
        while (core_cycle < first + 64)
            @(negedge core_clk);
        check_realign_write(8'h06, performed, known, 1'b0, "realign in the first ring cycle after a core reset");
        conv_mode = CONV_IDLE;

        // Realigns of window.hex at ring edges 2 and 4 after a core reset, then a pause at a slot end
        if (!load_window("short"))
            return;
        early = 0;
        late = 0;
        foreach (window_lines[i]) begin
            if (window_lines[i][39:24] != 16'h0001 || !window_lines[i][18])
                continue;
            label = $sformatf("realign at ring edge %0d after a core reset", window_lines[i][47:40]);
            window_write(window_lines[i], window_lines[i][47:40] == 8'd2 ? WINDOW_PHASES[0] : WINDOW_PHASES[2], label,
                         performed);
            first = core_cycle + 40;
            stream_pattern(first, first + 16, first + 16);
            while (core_cycle < first + 64)
                @(negedge core_clk);
            check_realign_write(window_lines[i][23:16], performed, 1'b1, 1'b0, label);
            conv_mode = CONV_IDLE;
            if (window_lines[i][47:40] == 8'd2)
                early++;
            else
                late++;
        end
        if (early == 0 || late == 0)
            fail($sformatf("window.hex of short: %0d realigns at ring edge 2 and %0d at edge 4, at least one of each needed",
                           early, late));

        // First ring cycle after a ring reset, with conv_valid paused over the slot ends that can follow it
        reset_pulse(1'b1, 1'b0, 5.0);
        ring.wait_cycles(8);
        first = core_cycle + 8;
        stream_pattern(first, first + 200, first + 400);
        while (core_cycle < first + 190)
            @(negedge core_clk);
        fork
            reset_pulse(1'b0, 1'b1, 5.0);
            begin
                wait (ring_rst_n == 1'b0);
                wait (ring_rst_n == 1'b1);
                start = ($realtime < ring.cycle_time + RING_PERIOD / 2.0 - 1.0) ? ring.cycle : ring.cycle + 1;
                ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, 8'h01, 8'h06, 8'h00);
                realign_write_outcome(start, 8'h06, "realign in the first ring cycle after a ring reset",
                                      performed, known);
            end
        join
        if (core_cycle > first + 360)
            fail("realign after a ring reset: the write came after the pause");
        while (core_cycle < first + 440)
            @(negedge core_clk);
        check_realign_write(8'h06, performed, known, 1'b1, "realign in the first ring cycle after a ring reset");
        read_checked(3'd0, 8'h11, 8'(even_pins(first + 200, first + 400)), 8'hFF,
                     "realign after a ring reset: missing count");
        read_checked(3'd0, 8'h12, 8'h00, 8'hFF, "realign after a ring reset: phase error count");
        conv_mode = CONV_IDLE;

        // Ring reset in each ring cycle of the realign write
        for (int offset = -2; offset <= 8; offset++) begin
            reset_pulse(1'b1, 1'b0, 5.0);
            ring.wait_cycles(8);
            first = core_cycle + 8;
            start = ring.free_start(8) + 24;
            landing = write_cycle(start);
            stream_pattern(first, landing - 40, landing + 120);
            ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, 8'h01, 8'h06, 8'h00);
            moment = ring.edge_time(start + offset) + 2.0 + random_below(3500) / 100.0;
            fork
                begin
                    #(moment - $realtime);
                    reset_pulse(1'b0, 1'b1, 0.0);
                end
                realign_write_outcome(start, 8'h06, $sformatf("ring reset %0d ring cycles after a realign's start",
                                                                  offset), performed, known);
            join
            while (core_cycle < landing + 160)
                @(negedge core_clk);
            check_realign_write(8'h06, performed, known, 1'b1,
                                $sformatf("ring reset %0d ring cycles after a realign's start", offset));
            read_checked(3'd0, 8'h11, 8'(even_pins(landing - 40, landing + 120)), 8'hFF,
                         "realign across a ring reset: missing count");
            conv_mode = CONV_IDLE;
        end
    endtask

    // The realign of design review F2 with exact outputs, and its refused bit cleared after the stream
    task automatic test_realign_pause();
        run_case("realign_pause", PATTERN_RANDOM);
        read_checked(3'd0, 8'h10, 8'h20, 8'h20, "realign refused bit after the stream");
        write_checked(3'd0, 8'h10, 8'h20);
        read_checked(3'd0, 8'h10, 8'h00, 8'h20, "realign refused bit after its clear");
        read_checked(3'd0, 8'h01, 8'h03, 8'hFF, "control after the realigns");
    endtask

    // Run selection and dispatch
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("also=%s", also_case));
        random_state = 32'h9E37_79B9 ^ seed;
        if (random_state == 0)
            random_state = 32'h1;
        void'(random_word());
        framer_seed = random_word();
        ring_node_id = 4'(random_below(16));
        ring.status_random_state = int'(random_word());
        #1;
        note($sformatf("test %s, seed %0d, core period %0.3f ns, node %0d", test_name, seed, core_period, ring_node_id));
        case (test_name)
            "workload":          test_workload();
            "delay_step":        test_delay_step("delay_step");
            "step_recovery_bad": test_delay_step("step_recovery_bad");
            "estimator":         test_estimator();
            "estimator_move":    run_case("estimator_move", PATTERN_RANDOM);
            "controls":          run_case("controls", PATTERN_RANDOM);
            "weak_peak":         run_case("weak_peak", PATTERN_RANDOM);
            "converter_errors":  run_case("converter_errors", PATTERN_RANDOM);
            "clamp_direct":      run_case("clamp_direct", PATTERN_RANDOM);
            "resets":            test_resets();
            "ring":              test_ring();
            "reset_crossing":    test_reset_crossing();
            "framer_pacing":     test_framer_pacing();
            "loop_limit":        test_loop_limit();
            "realign_pause":     test_realign_pause();
            "realign_cycles":    test_realign_cycles();
            "realign_resets":    test_realign_resets();
            default:             fail({"unknown test ", test_name});
        endcase
        if (also_case != "") begin
            reset_origin = $realtime;
            if (also_case == "loop_limit")
                test_loop_limit();
            else if (also_case == "realign_pause")
                test_realign_pause();
            else if (also_case == "realign_cycles")
                test_realign_cycles();
            else if (also_case == "realign_resets")
                test_realign_resets();
            else
                run_case(also_case, PATTERN_RANDOM);
        end
        finish_run();
    end

endmodule
