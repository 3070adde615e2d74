Bench runs of the release 1.1 realign command: the F2 case with exact outputs, a realign in each slot cycle, and realigns around resets

--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -115,6 +115,7 @@
     neighbours: tuple = ()
     echo_powers: bool = False
     tone: tuple = None
+    pauses: tuple = ()
 
 
 # Register helpers
@@ -267,10 +268,14 @@
 def converter_lines(samples, first, scenario, generator):
     lines = []
     held = 0
+    pauses = dict(scenario.pauses)
     for offset in range(samples.shape[1]):
         index = first + offset
         word = sample_word(samples[:, offset])
 
+        # Pause the stream before this sample, holding the bus with conv_valid low
+        lines.extend([held] * pauses.get(index, 0))
+
         # Drive the even cycle, or leave it invalid with other data on the bus
         if index in scenario.missing:
             lines.append(int(generator.integers(0, 2**32)))
@@ -638,6 +643,9 @@
         notes.append("Writes during the stream, by top slot:")
         notes += [f"  slot {slot}: {register_name(block, address)} = 0x{data:02x}"
                   for slot, block, address, data in scenario.events]
+    for sample, cycles in scenario.pauses:
+        notes.append(f"Converter pause: conv_valid low for {cycles} cycles before wideband sample {sample}, the "
+                     f"first sample of top slot {sample // SLOT_SAMPLES}.")
     if scenario.missing or scenario.out_of_phase:
         notes.append(f"Converter faults: {len(scenario.missing)} missing samples (even cycle without valid), "
                      f"{len(scenario.out_of_phase)} extra valids in the odd cycle after a valid sample.")
@@ -836,6 +844,19 @@
             reads=all_partitions([0x04] + PARTITION_DELAY)),
         loop_scenario(LOOP_LIMIT_DELAY, LOOP_LIMIT_BASE_LAG),
         Scenario(
+            "realign_pause",
+            ["The workload in direct mode without echo, with realign commands (control bit 2). One is written in",
+             "setup, before the stream starts, and does nothing. One lands in top slot 100 while the stream runs,",
+             "and conv_valid then pauses for 45 cycles from the pin cycle of slot 100's cycle 14, so the stream",
+             "resumes in the odd cycles. The command is refused, the slot timer runs on and every later sample is",
+             "missing and out of phase. The realign refused bit is cleared in slot 140 and set again by a realign",
+             "in slot 160, which the stream in the odd cycles refuses as well."],
+            300 + TAIL_SAMPLES, 15, lead_in=3, echo_gain_db=None,
+            setup=base_setup(round(100.4) - TAPS // 2) + [(0, 0x01, 0x07)],
+            events=[(100, 0, 0x01, 0x07), (140, 0, 0x10, 0x20), (160, 0, 0x01, 0x07)],
+            pauses=((8 * 101, 45),),
+            reads=register_reads(0, [0x01, 0x10, 0x11, 0x12, 0x13] + TOP_DELAY) + all_partitions(PARTITION_DELAY)),
+        Scenario(
             "full_scale_tone",
             ["A full-scale complex tone 2.1588 MHz above carrier 0, where the whole chain's gain is largest",
              "(+0.40 dB), with no wanted signal, noise or echo. Partition 0 has cancelling, adaptation and the pilot",
@@ -849,7 +870,14 @@
 
 def main():
     start = time.time()
+    names = sys.argv[1:]
+    unknown = set(names) - {scenario.name for scenario in scenarios()}
+    if unknown:
+        print(f"unknown cases: {' '.join(sorted(unknown))}")
+        return 1
     for scenario in scenarios():
+        if names and scenario.name not in names:
+            continue
         began = time.time()
         print(f"case {scenario.name}: running {scenario.slots} slots", flush=True)
         top, lines, wanted = run_scenario(scenario)
--- a/tb/echo_canceller_tb.sv
+++ b/tb/echo_canceller_tb.sv
@@ -15,6 +15,7 @@
     localparam int CONV_IDLE = 0;
     localparam int CONV_STREAM = 1;
     localparam int CONV_ZERO = 2;
+    localparam int CONV_PATTERN = 3;
 
     // Framer comparison modes
     localparam int COMPARE_NONE = 0;
@@ -338,6 +339,9 @@
     int          zero_parity = 0;
     bit          odd_pulse_request = 1'b0;
     int          pulse_cycle = -1;
+    int          pattern_start = 0;
+    int          gap_first = -1;
+    int          gap_last = -2;
 
     always @(negedge core_clk) begin
         logic        valid;
@@ -363,6 +367,9 @@
                     odd_pulse_request = 1'b0;
                 end
             end
+            CONV_PATTERN:
+                valid = core_cycle >= pattern_start && ((core_cycle - pattern_start) & 1) == 0
+                        && !(core_cycle >= gap_first && core_cycle <= gap_last);
             default: ;
         endcase
         if (core_cycle == pulse_cycle)
@@ -2144,6 +2151,380 @@
         read_checked(3'd0, 8'h10, 8'h00, 8'h04, "dropped-sample bit cleared");
     endtask
 
+    // Realign command
+
+    // Ring byte 2 edges at one phase of the core clock, so that every write of a sweep lands the same number of
+    // core cycles after its edge. The phase keeps every ring edge of the packet clear of a core edge.
+    real realign_phase = -1.0;
+    int  landing_offset = 0;
+
+    function automatic real core_phase(input realtime at);
+        real offset;
+        offset = at - core_cycle_time;
+        return offset - $floor(offset / core_period) * core_period;
+    endfunction
+
+    function automatic real edge_margin(input real phase);
+        real margin;
+        real offset;
+        margin = core_period;
+        for (int m = -4; m <= 8; m++) begin
+            offset = phase + m * RING_PERIOD;
+            offset = offset - $floor(offset / core_period) * core_period;
+            if (offset < margin)
+                margin = offset;
+            if (core_period - offset < margin)
+                margin = core_period - offset;
+        end
+        return margin;
+    endfunction
+
+    // First core cycle after a time
+    function automatic int cycle_after(input realtime at);
+        return core_cycle + int'($floor((at - core_cycle_time) / core_period)) + 1;
+    endfunction
+
+    // Pick the phase and the landing of a write at it from the bridge calibration
+    function automatic void choose_realign_phase();
+        real best;
+        best = -1.0;
+        for (real phase = 0.0; phase < core_period; phase += 0.05) begin
+            if (edge_margin(phase) > best) begin
+                best = edge_margin(phase);
+                realign_phase = phase;
+            end
+        end
+        landing_offset = int'($floor((realign_phase + bridge_latency) / core_period + 0.5)) - 1;
+        note($sformatf("realign: byte 2 edges %0.2f ns after a core edge, %0.2f ns from every core edge; a write lands %0d cycles after the next core edge",
+                       realign_phase, best, landing_offset));
+    endfunction
+
+    function automatic int phased_start(input int earliest);
+        for (int start = earliest; start < earliest + 200; start++)
+            if (core_phase(ring.edge_time(start + 3)) - realign_phase < 0.3 && realign_phase - core_phase(ring.edge_time(start + 3)) < 0.3)
+                return start;
+        fail("realign: no ring cycle at the chosen phase");
+        return earliest;
+    endfunction
+
+    // Estimated core cycle of the write of a packet
+    function automatic int write_cycle(input int start);
+        return cycle_after(ring.edge_time(start + 3)) + landing_offset;
+    endfunction
+
+    // Converter stream in the even cycles from a cycle, with conv_valid low in a range of cycles
+    task automatic stream_pattern(input int first, input int gap_start, input int gap_end);
+        pattern_start = first;
+        gap_first = gap_start;
+        gap_last = gap_end;
+        conv_mode = CONV_PATTERN;
+    endtask
+
+    function automatic int even_pins(input int first, input int last);
+        int count;
+        count = 0;
+        for (int cycle = first; cycle <= last; cycle++)
+            if (((cycle - pattern_start) & 1) == 0)
+                count++;
+        return count;
+    endfunction
+
+    // Send a realign write and check its status
+    task automatic send_realign(input int start, input logic [7:0] data, input string label);
+        logic [7:0] reply;
+        logic [7:0] status;
+        logic       complete;
+        ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, 8'h01, data, 8'h00);
+        ring.reply_of(start, reply, status, complete);
+        if (!complete || status[3:0] != 4'h0)
+            fail($sformatf("%s: status %02h", label, status));
+    endtask
+
+    // Read the realign refused bit, and clear it when set
+    task automatic realign_refused(output bit refused, input string label);
+        logic [7:0] value;
+        read_value(3'd0, 8'h10, value);
+        refused = value[5];
+        if (refused) begin
+            write_checked(3'd0, 8'h10, 8'h20);
+            read_checked(3'd0, 8'h10, 8'h00, 8'h20, {label, ": realign refused bit after its clear"});
+        end
+    endtask
+
+    // One realign in mid-stream after a core reset, with the write aimed at a cycle of top slot 3
+    task automatic realign_trial(input int aim, input int missing_cycle, output bit refused);
+        localparam int SLOT = 3;
+        int         start;
+        int         landing;
+        int         first;
+        string      label;
+        reset_pulse(1'b1, 1'b0, 5.0);
+        ring.wait_cycles(8);
+
+        // Place the stream so that the cycle after the write is cycle aim of top slot 3
+        start = phased_start(ring.free_start(8) + 24);
+        landing = write_cycle(start);
+        first = landing + 1 - aim - 2 - 16 * SLOT;
+        if (missing_cycle >= 0)
+            stream_pattern(first, first + 16 * SLOT + 2 + missing_cycle, first + 16 * SLOT + 2 + missing_cycle);
+        else
+            stream_pattern(first, -1, -2);
+        label = $sformatf("realign aimed at slot cycle %0d, %s", aim,
+                          missing_cycle < 0 ? "no pause" : $sformatf("sample missing in slot cycle %0d", missing_cycle));
+        if (first <= core_cycle + 2)
+            fail({label, ": the stream cannot start in time"});
+
+        // Realign with the control bits at their reset value
+        send_realign(start, 8'h05, label);
+        while (core_cycle < first + 16 * (SLOT + 3))
+            @(negedge core_clk);
+
+        // The slot timer runs on, so only the sample in the pause is missing
+        realign_refused(refused, label);
+        read_checked(3'd0, 8'h11, missing_cycle < 0 ? 8'h00 : 8'h01, 8'hFF, {label, ": missing count"});
+        read_checked(3'd0, 8'h12, 8'h00, 8'hFF, {label, ": phase error count"});
+        conv_mode = CONV_IDLE;
+    endtask
+
+    // A realign in each cycle of a slot, with and without a pause of conv_valid at the slot's end
+    task automatic test_realign_cycles();
+        bit refused [int];
+        int first_refused;
+        int last_refused;
+        int shift;
+        int count;
+        bit outcome;
+        watchdog_limit = $realtime + 2000000.0;
+        initial_reset();
+        calibrate_bridge();
+        choose_realign_phase();
+        compare_mode = COMPARE_IGNORE;
+        framer_pattern = PATTERN_EVERY;
+
+        // Sample of slot cycle 14 missing: refused for a write whose next cycle is in the slot
+        note("realign_cycles: sample missing at the pins in slot cycle 14");
+        first_refused = 1000;
+        last_refused = -1000;
+        count = 0;
+        for (int aim = -3; aim <= 18; aim++) begin
+            realign_trial(aim, 14, outcome);
+            refused[aim] = outcome;
+            if (outcome) begin
+                count++;
+                if (aim < first_refused)
+                    first_refused = aim;
+                last_refused = aim;
+            end
+        end
+        shift = -first_refused;
+        note($sformatf("realign_cycles: refused for aims %0d to %0d (%0d of 22), so writes land %0d cycles from the estimate",
+                       first_refused, last_refused, count, shift));
+        if (count != 16 || last_refused - first_refused != 15)
+            fail($sformatf("realign refused for %0d aims from %0d to %0d, expected 16 in a row", count, first_refused,
+                           last_refused));
+        if (shift < -2 || shift > 2)
+            fail($sformatf("realign window %0d cycles from the bridge calibration", shift));
+        landing_offset += shift;
+
+        // No pause: aligned in every cycle
+        note("realign_cycles: stream without a pause, a write in each slot cycle");
+        for (int cycle = 0; cycle < 16; cycle++) begin
+            realign_trial(cycle, -1, outcome);
+            if (outcome)
+                fail($sformatf("realign in slot cycle %0d without a pause was refused", cycle));
+        end
+
+        // Sample of slot cycle 12 missing: the stream is still at its phase in cycle 14
+        note("realign_cycles: sample missing at the pins in slot cycle 12");
+        for (int cycle = 0; cycle < 16; cycle += 3) begin
+            realign_trial(cycle, 12, outcome);
+            if (outcome)
+                fail($sformatf("realign in slot cycle %0d with slot cycle 12's sample missing was refused", cycle));
+        end
+        conv_mode = CONV_IDLE;
+    endtask
+
+    // Realign before the stream, after each reset and across a ring reset
+    task automatic realign_write_outcome(input int start, input logic [7:0] data, input string label,
+                                         output bit performed, output bit known);
+        logic [7:0] reply;
+        logic [7:0] status;
+        logic       complete;
+        ring.reply_of(start, reply, status, complete);
+        known = complete && (status[3:0] == 4'h0 || status[3:0] == 4'h2);
+        performed = complete && status[3:0] == 4'h0;
+        if (complete && !known)
+            fail($sformatf("%s: status %02h", label, status));
+    endtask
+
+    // Control bits and the refused bit must show the same single write
+    task automatic check_realign_write(input logic [7:0] data, input bit performed, input bit known,
+                                       input bit refusing, input string label);
+        logic [7:0] control;
+        bit         refused;
+        ring.wait_cycles(12);
+        read_value(3'd0, 8'h01, control);
+        realign_refused(refused, label);
+        if (control !== 8'h01 && control !== (data & 8'h03))
+            fail($sformatf("%s: control reads %02h", label, control));
+        if (known && performed != (control === (data & 8'h03)))
+            fail($sformatf("%s: control reads %02h after a write %s", label, control,
+                           performed ? "performed" : "refused as busy"));
+        if (refused != (refusing && control === (data & 8'h03)))
+            fail($sformatf("%s: realign refused bit %0d with control %02h", label, refused, control));
+        note($sformatf("%s: write %s, control %02h, realign %s", label,
+                       known ? (performed ? "performed" : "refused as busy") : "reply lost", control,
+                       refused ? "refused" : "not refused"));
+        write_checked(3'd0, 8'h01, 8'h01);
+    endtask
+
+    task automatic test_realign_resets();
+        int         start;
+        int         landing;
+        int         first;
+        bit         performed;
+        bit         known;
+        bit         refused;
+        realtime    moment;
+        watchdog_limit = $realtime + 2000000.0;
+        initial_reset();
+        calibrate_bridge();
+        choose_realign_phase();
+        compare_mode = COMPARE_IGNORE;
+        framer_pattern = PATTERN_EVERY;
+
+        // Before the stream: nothing held, although the first slot ends without a sample
+        for (int lead = 4; lead <= 64; lead *= 4) begin
+            reset_pulse(1'b1, 1'b0, 5.0);
+            ring.wait_cycles(8);
+            start = phased_start(ring.free_start(8) + 4);
+            landing = write_cycle(start);
+            first = landing + lead;
+            stream_pattern(first, first + 16, first + 16);
+            send_realign(start, 8'h05, "realign before the stream");
+            while (core_cycle < first + 64)
+                @(negedge core_clk);
+            realign_refused(refused, "realign before the stream");
+            note($sformatf("realign_resets: realign %0d cycles before the first sample, %s", lead,
+                           refused ? "refused" : "not refused"));
+            if (refused)
+                fail($sformatf("realign %0d cycles before the stream was refused", lead));
+            read_checked(3'd0, 8'h11, 8'h01, 8'hFF, "realign before the stream: missing count");
+            conv_mode = CONV_IDLE;
+        end
+
+        // A core reset clears a realign that waits for the end of its slot
+        reset_pulse(1'b1, 1'b0, 5.0);
+        ring.wait_cycles(8);
+        start = phased_start(ring.free_start(8) + 24);
+        landing = write_cycle(start);
+        first = landing + 1 - 4 - 2 - 16 * 3;
+        stream_pattern(first, first + 16 * 3 + 16, first + 16 * 3 + 16);
+        fork
+            send_realign(start, 8'h05, "realign cut by a core reset");
+        join_none
+        while (core_cycle < landing + 3)
+            @(negedge core_clk);
+        reset_pulse(1'b1, 1'b0, 0.5);
+        conv_mode = CONV_IDLE;
+        ring.wait_cycles(8);
+        first = core_cycle + 20;
+        stream_pattern(first, first + 16, first + 16);
+        while (core_cycle < first + 64)
+            @(negedge core_clk);
+        realign_refused(refused, "realign cut by a core reset");
+        if (refused)
+            fail("a realign held when a core reset came was refused after it");
+        note($sformatf("realign_resets: realign cut by a core reset, %s after it", refused ? "refused" : "not refused"));
+        conv_mode = CONV_IDLE;
+
+        // First ring cycle after a core reset, with the stream stopped: nothing to do
+        first = core_cycle + 8;
+        stream_pattern(first, -1, -2);
+        fork
+            reset_pulse(1'b1, 1'b0, 20.0);
+            begin
+                wait (core_rst_n == 1'b0);
+                conv_mode = CONV_IDLE;
+                wait (core_rst_n == 1'b1);
+                start = ($realtime < ring.cycle_time + RING_PERIOD / 2.0 - 1.0) ? ring.cycle : ring.cycle + 1;
+                ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, 8'h01, 8'h06, 8'h00);
+                realign_write_outcome(start, 8'h06, "realign in the first ring cycle after a core reset",
+                                      performed, known);
+            end
+        join
+        first = core_cycle + 40;
+        stream_pattern(first, first + 16, first + 16);
+        while (core_cycle < first + 64)
+            @(negedge core_clk);
+        check_realign_write(8'h06, performed, known, 1'b0, "realign in the first ring cycle after a core reset");
+        conv_mode = CONV_IDLE;
+
+        // First ring cycle after a ring reset, with conv_valid paused over the slot ends that can follow it
+        reset_pulse(1'b1, 1'b0, 5.0);
+        ring.wait_cycles(8);
+        first = core_cycle + 8;
+        stream_pattern(first, first + 200, first + 400);
+        while (core_cycle < first + 190)
+            @(negedge core_clk);
+        fork
+            reset_pulse(1'b0, 1'b1, 5.0);
+            begin
+                wait (ring_rst_n == 1'b0);
+                wait (ring_rst_n == 1'b1);
+                start = ($realtime < ring.cycle_time + RING_PERIOD / 2.0 - 1.0) ? ring.cycle : ring.cycle + 1;
+                ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, 8'h01, 8'h06, 8'h00);
+                realign_write_outcome(start, 8'h06, "realign in the first ring cycle after a ring reset",
+                                      performed, known);
+            end
+        join
+        if (core_cycle > first + 360)
+            fail("realign after a ring reset: the write came after the pause");
+        while (core_cycle < first + 440)
+            @(negedge core_clk);
+        check_realign_write(8'h06, performed, known, 1'b1, "realign in the first ring cycle after a ring reset");
+        read_checked(3'd0, 8'h11, 8'(even_pins(first + 200, first + 400)), 8'hFF,
+                     "realign after a ring reset: missing count");
+        read_checked(3'd0, 8'h12, 8'h00, 8'hFF, "realign after a ring reset: phase error count");
+        conv_mode = CONV_IDLE;
+
+        // Ring reset in each ring cycle of the realign write
+        for (int offset = -2; offset <= 8; offset++) begin
+            reset_pulse(1'b1, 1'b0, 5.0);
+            ring.wait_cycles(8);
+            first = core_cycle + 8;
+            start = ring.free_start(8) + 24;
+            landing = write_cycle(start);
+            stream_pattern(first, landing - 40, landing + 120);
+            ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, 8'h01, 8'h06, 8'h00);
+            moment = ring.edge_time(start + offset) + 2.0 + random_below(3500) / 100.0;
+            fork
+                begin
+                    #(moment - $realtime);
+                    reset_pulse(1'b0, 1'b1, 0.0);
+                end
+                realign_write_outcome(start, 8'h06, $sformatf("ring reset %0d ring cycles after a realign's start",
+                                                                  offset), performed, known);
+            join
+            while (core_cycle < landing + 160)
+                @(negedge core_clk);
+            check_realign_write(8'h06, performed, known, 1'b1,
+                                $sformatf("ring reset %0d ring cycles after a realign's start", offset));
+            read_checked(3'd0, 8'h11, 8'(even_pins(landing - 40, landing + 120)), 8'hFF,
+                         "realign across a ring reset: missing count");
+            conv_mode = CONV_IDLE;
+        end
+    endtask
+
+    // The realign of design review F2 with exact outputs, and its refused bit cleared after the stream
+    task automatic test_realign_pause();
+        run_case("realign_pause", PATTERN_RANDOM);
+        read_checked(3'd0, 8'h10, 8'h20, 8'h20, "realign refused bit after the stream");
+        write_checked(3'd0, 8'h10, 8'h20);
+        read_checked(3'd0, 8'h10, 8'h00, 8'h20, "realign refused bit after its clear");
+        read_checked(3'd0, 8'h01, 8'h03, 8'hFF, "control after the realigns");
+    endtask
+
     // Run selection and dispatch
     initial begin
         void'($value$plusargs("test=%s", test_name));
@@ -2174,12 +2555,21 @@
             "reset_crossing":    test_reset_crossing();
             "framer_pacing":     test_framer_pacing();
             "loop_limit":        test_loop_limit();
+            "realign_pause":     test_realign_pause();
+            "realign_cycles":    test_realign_cycles();
+            "realign_resets":    test_realign_resets();
             default:             fail({"unknown test ", test_name});
         endcase
         if (also_case != "") begin
             reset_origin = $realtime;
             if (also_case == "loop_limit")
                 test_loop_limit();
+            else if (also_case == "realign_pause")
+                test_realign_pause();
+            else if (also_case == "realign_cycles")
+                test_realign_cycles();
+            else if (also_case == "realign_resets")
+                test_realign_resets();
             else
                 run_case(also_case, PATTERN_RANDOM);
         end
diff -u a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -145,6 +145,40 @@
      - Four clustered grants in every 16 cycles without loss, then long gaps
        that drop whole samples, with the drop count and its sticky bit.
 
+Release 1.1 runs
+----------------
+
+The bench of release 1.1 is the patched copy that ``make eco-sources`` builds.
+It adds three tests, which the design description of release 1.1 runs with
+``+also`` after the runs below and with ``+cases=build/eco/sources/tests/cases``.
+Each can also run alone with ``+test=NAME``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - plusargs
+     - case
+     - what it checks
+   * - ``+test=converter_errors +seed=5 +also=realign_pause``
+     - realign_pause
+     - Design review F2: exact outputs and reads with a realign before the
+       stream, one during the stream followed by a 45-cycle pause of
+       ``conv_valid`` at the slot's end, and one while the stream runs in the
+       odd cycles. Then the realign refused bit (status bit 5) is cleared by
+       writing 1.
+   * - ``+test=framer_pacing +seed=10 +also=realign_cycles``
+     - none
+     - A realign aimed at each cycle of a slot, with the sample of slot cycle
+       14 missing, with none missing and with the sample of cycle 12 missing.
+       Bit 5 must be set for exactly 16 consecutive cycles and for none
+       without a pause in cycle 14, and the counts show an unchanged timer.
+   * - ``+test=ring +seed=8 +also=realign_resets``
+     - none
+     - Realigns before the stream, cut by a core reset, in the first ring
+       cycle after a core reset and after a ring reset, and a ring reset in
+       each ring cycle of the realign's packet. Bit 5 must follow the
+       ``control`` bits that the same write sets.
+
 Checks in every run
 -------------------
 
