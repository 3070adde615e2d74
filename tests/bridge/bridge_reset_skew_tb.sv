// Register bridge reset skew bench
`timescale 1ns/1ps
module bridge_reset_skew_tb;

    localparam realtime RESET_LENGTH = 160.0;
    localparam real     RING_PERIOD = 40.0;
    localparam real     CORE_PERIOD = 8.47;
    localparam int      CORE_REGISTERS = 4;
    localparam int      RING_REGISTERS = 7;
`ifdef BRIDGE_ACTIVE_FLAGS
    localparam int      FLAG_REGISTERS = 2;
`else
    localparam int      FLAG_REGISTERS = 0;
`endif
    localparam int      REGISTERS = CORE_REGISTERS + RING_REGISTERS + FLAG_REGISTERS;
    localparam int      REQUEST_TOGGLE = 8;
    localparam int      RING_SIDE_ACTIVE = 11;
    localparam int      CORE_ACTIVE = 12;

    // Write targets, with their reset values
    localparam logic [7:0] EPSILON = 8'h06;
    localparam logic [7:0] EPSILON_RESET = 8'h01;
    localparam logic [7:0] THRESHOLD = 8'h07;
    localparam logic [7:0] THRESHOLD_RESET = 8'h20;

    // Run settings
    int  seed = 1;
    int  skew_ps = 30;
    int  step_ps = 10;
    int  fetch_window_ps = 200;
    int  flag_late_ps = 5000;
    real skew = 0.030;

    // Ports
    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic [3:0]  ring_node_id = 4'h0;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic [31:0] framer_data;
    logic [1:0]  framer_index;
    logic        framer_valid;
    logic [19:0] scan_out;

    echo_canceller dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .conv_data      (32'h0),
        .conv_valid     (1'b0),
        .scan_in        (20'h0),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .framer_slot    (1'b0),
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

    // Clocks
    // The core clock's edges fall on the 5 ps grid and the ring clock's on the 10 ps grid. Every reset edge below
    // sits 3 ps off these grids, so that no clear meets a clock edge in the same time step.
    initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        int value;
        value = 1;
        void'($value$plusargs("seed=%d", value));
        #(3.0 + ((value * 7919) % 3700) / 100.0);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    realtime core_edge = -1.0;
    realtime ring_edge = -1.0;

    always @(posedge core_clk)
        core_edge = $realtime;

    always @(posedge ring_clk)
        ring_edge = $realtime;

    // Errors and progress
    int error_count = 0;

    function automatic void fail(input string text);
        error_count++;
        if (error_count <= 60)
            $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    function automatic void note(input string text);
        $display("[%0.3f ns] %s", $realtime, text);
    endfunction

    // Bench random numbers
    logic [31:0] random_state = 32'h1234_5678;

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // Skew of the handshake registers' asynchronous clears
    // A watcher holds its register's old value for hold_time[i] when the register changes away from a rising
    // edge of its own clock, then forces the new value and releases it. Registers that only change at their
    // clock's edges are never forced.
    string   register_names [REGISTERS] = '{
        "u_request_sync.stage_first", "u_request_sync.stage_last", "request_seen", "acknowledge_toggle",
        "bridge_active", "read_waiting", "read_in_flight", "read_data", "request_toggle",
        "u_acknowledge_sync.stage_first", "u_acknowledge_sync.stage_last"
`ifdef BRIDGE_ACTIVE_FLAGS
        , "ring_side_active", "core_active"
`endif
        };
    realtime hold_time [REGISTERS];
    int      held [REGISTERS];

    `define HOLD_CLEAR(INDEX, SIGNAL, WIDTH, EDGE) \
        initial begin : hold_``INDEX \
            logic [WIDTH-1:0] held_value; \
            logic [WIDTH-1:0] next_value; \
            forever begin \
                held_value = SIGNAL; \
                @(SIGNAL); \
                next_value = SIGNAL; \
                if ($realtime != EDGE && hold_time[INDEX] > 0.0) begin \
                    held[INDEX]++; \
                    force SIGNAL = held_value; \
                    #(hold_time[INDEX]); \
                    force SIGNAL = next_value; \
                    release SIGNAL; \
                end \
            end \
        end

    `HOLD_CLEAR(0, dut.u_register_bridge.u_request_sync.stage_first, 1, core_edge)
    `HOLD_CLEAR(1, dut.u_register_bridge.u_request_sync.stage_last, 1, core_edge)
    `HOLD_CLEAR(2, dut.u_register_bridge.request_seen, 1, core_edge)
    `HOLD_CLEAR(3, dut.u_register_bridge.acknowledge_toggle, 1, core_edge)
    `HOLD_CLEAR(4, dut.u_register_bridge.bridge_active, 1, ring_edge)
    `HOLD_CLEAR(5, dut.u_register_bridge.read_waiting, 1, ring_edge)
    `HOLD_CLEAR(6, dut.u_register_bridge.read_in_flight, 1, ring_edge)
    `HOLD_CLEAR(7, dut.u_register_bridge.read_data, 8, ring_edge)
    `HOLD_CLEAR(8, dut.u_register_bridge.request_toggle, 1, ring_edge)
    `HOLD_CLEAR(9, dut.u_register_bridge.u_acknowledge_sync.stage_first, 1, ring_edge)
    `HOLD_CLEAR(10, dut.u_register_bridge.u_acknowledge_sync.stage_last, 1, ring_edge)
`ifdef BRIDGE_ACTIVE_FLAGS
    `HOLD_CLEAR(11, dut.u_register_bridge.ring_side_active, 1, ring_edge)
    `HOLD_CLEAR(12, dut.u_register_bridge.core_active, 1, core_edge)
`endif

    `undef HOLD_CLEAR

    // Delay one register's clear (late), or every other register's of its side (early)
    // The active flags are left out of a side's early configuration.
    function automatic void set_skew(input int index, input bit early);
        int first;
        int last;
        first = index < CORE_REGISTERS ? 0 : CORE_REGISTERS;
        last = index < CORE_REGISTERS ? CORE_REGISTERS - 1 : CORE_REGISTERS + RING_REGISTERS - 1;
        foreach (hold_time[i]) begin
            hold_time[i] = 0.0;
            if (i >= first && i <= last && ((i == index) != early))
                hold_time[i] = skew;
        end
    endfunction

    function automatic void clear_skew();
        foreach (hold_time[i])
            hold_time[i] = 0.0;
    endfunction

    // Delay one register's clear alone, by any amount
    function automatic void set_late(input int index, input int delay_ps);
        clear_skew();
        hold_time[index] = delay_ps / 1000.0;
    endfunction

    function automatic int held_total();
        int total;
        total = 0;
        foreach (held[i])
            total += held[i];
        return total;
    endfunction

    function automatic string skew_label(input int index, input bit early);
        return $sformatf("%s %s", register_names[index], early ? "early" : "late");
    endfunction

    function automatic string late_label(input int index, input int delay_ps);
        return $sformatf("%s late by %0d ps", register_names[index], delay_ps);
    endfunction

    // Register accesses at the bridge's pins
    int         top_writes = 0;
    int         top_reads = 0;
    int         partition_writes = 0;
    int         partition_reads = 0;
    int         other_accesses = 0;
    int         completions = 0;
    logic [7:0] top_address;
    logic [7:0] top_data;
    logic [7:0] partition_address;
    logic [7:0] partition_data;

    always @(posedge core_clk) begin
        if (dut.u_register_bridge.register_select === 1'b1) begin
            top_address = {2'b00, dut.u_register_bridge.register_address};
            top_data = dut.u_register_bridge.register_write_data;
            if (dut.u_register_bridge.register_write === 1'b1)
                top_writes++;
            else
                top_reads++;
        end
        if (dut.u_register_bridge.cfg_select[0] === 1'b1) begin
            partition_address = {2'b00, dut.u_register_bridge.cfg_address[5:0]};
            partition_data = dut.u_register_bridge.cfg_wdata[7:0];
            if (dut.u_register_bridge.cfg_write[0] === 1'b1)
                partition_writes++;
            else
                partition_reads++;
        end
        if (dut.u_register_bridge.cfg_select[3:1] !== 3'b000)
            other_accesses++;
        if (dut.u_register_bridge.access_done === 1'b1)
            completions++;
    end

    function automatic int access_count();
        return top_writes + top_reads + partition_writes + partition_reads + other_accesses;
    endfunction

    // Register access with checks
    task automatic write_checked(input logic [2:0] block, input logic [7:0] address, input logic [7:0] value,
                                 input string label);
        logic [7:0] status;
        ring.write_register(block, address, value, status);
        if (status[3:0] !== 4'h0)
            fail($sformatf("%s: write block %0d address %02h data %02h, status %02h", label, block, address, value,
                           status));
    endtask

    task automatic read_checked(input logic [2:0] block, input logic [7:0] address, input logic [7:0] expected,
                                input string label);
        logic [7:0] value;
        logic [7:0] read_status;
        logic [7:0] fetch_status;
        ring.read_register(block, address, value, read_status, fetch_status);
        if (read_status[3:0] !== 4'h0 || fetch_status[3:0] !== 4'h1 || value !== expected)
            fail($sformatf("%s: block %0d address %02h reads %02h (status %02h, fetch %02h), expected %02h", label,
                           block, address, value, read_status, fetch_status, expected));
    endtask

    // Reset at power-up through the synchronizers' bypass, then again through the synchronizers
    task automatic initial_reset();
        test_mode = 1'b1;
        #0.5;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #0.5;
        test_mode = 1'b0;
        #200.003;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #130.0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring.wait_cycles(8);
        note("resets released");
    endtask

    // Ring reset after one accepted write, its fall swept across a core period
    // A late configuration delays one register's clear by delay_ps. Where the bridge clears that register on this
    // reset, every position must hold exactly one clear of it.
    int repeated [REGISTERS];

    task automatic ring_reset_sweep(input int index, input int delay_ps, input bit clears_expected,
                                    input string label);
        int         steps;
        int         writes;
        int         accepted;
        int         first_writes;
        int         accesses;
        int         held_before;
        logic [7:0] value;
        logic [7:0] status;
        realtime    fall;
        int         held_index;
        steps = int'($ceil(CORE_PERIOD * 1000.0 / step_ps));
        repeated[index] = 0;
        accepted = 0;
        held_before = held_total();
        held_index = held[index];

        // Start both toggles at 0, as the previous sweep's read leaves them at 1
        clear_skew();
        @(posedge ring_clk);
        #(RING_PERIOD / 2.0 + 0.003);
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        ring_rst_n = 1'b1;
        ring.wait_cycles(8);
        set_late(index, delay_ps);

        for (int position = 0; position < steps; position++) begin
            value = 8'h80 | 8'(position);
            first_writes = partition_writes;
            accesses = access_count();
            ring.write_register(3'd1, EPSILON, value, status);
            if (status[3:0] === 4'h0)
                accepted++;
            else
                fail($sformatf("ring reset, %s, position %0d: write status %02h", label, position, status));

            // Let the access end, so that both toggles stand at 1
            ring.wait_cycles(2);
            if (partition_writes - first_writes != 1 || partition_data !== value)
                fail($sformatf("ring reset, %s, position %0d: %0d accesses before the reset, data %02h", label, position,
                               partition_writes - first_writes, partition_data));

            // Check that both toggles stand at 1
            if (dut.u_register_bridge.request_toggle !== 1'b1 || dut.u_register_bridge.acknowledge_toggle !== 1'b1)
                fail($sformatf("ring reset, %s, position %0d: toggles at %b and %b before the reset, not both 1", label,
                               position, dut.u_register_bridge.request_toggle,
                               dut.u_register_bridge.acknowledge_toggle));

            // Pulse the ring reset at the position's offset after a core edge
            fall = core_edge + 2.0 * CORE_PERIOD + 0.003 + position * step_ps / 1000.0;
            #(fall - $realtime);
            ring_rst_n = 1'b0;
            #(RESET_LENGTH);
            ring_rst_n = 1'b1;
            ring.wait_cycles(1);
            writes = access_count() - accesses;
            if (writes != 1 || partition_writes - first_writes != 1) begin
                repeated[index] += writes - 1;
                fail($sformatf("ring reset, %s, %0d ps after a core edge: %0d register accesses for 1 accepted write",
                               label, 3 + position * step_ps, writes));
            end
            if ((position + 1) % 200 == 0 || position == steps - 1)
                note($sformatf("ring reset, %s: %0d of %0d positions, %0d repeated accesses", label, position + 1,
                               steps, repeated[index]));
        end
        clear_skew();
        if (clears_expected && held[index] - held_index != steps)
            fail($sformatf("ring reset, %s: %0d clears of %s held over %0d resets", label, held[index] - held_index,
                           register_names[index], steps));
        ring.wait_cycles(2);
        read_checked(3'd1, EPSILON, value, $sformatf("ring reset, %s: epsilon after the sweep", label));
        note($sformatf("COUNT ring reset, %s: %0d writes accepted, %0d accesses, %0d repeated, %0d clears held",
                       label, accepted, accepted + repeated[index], repeated[index], held_total() - held_before));
    endtask

    // Core reset around the edge that decides a fetch, the read's value waiting
    // A nonzero delay_ps delays the clear of one register alone, and the reset then falls delay_ps earlier, so that
    // the delayed clear sweeps the window around the deciding edge. Every position must hold exactly one clear of
    // that register.
    int inconsistent [REGISTERS][2];

    task automatic fetch_sweep(input int index, input bit early, input int delay_ps);
        int         positions;
        int         start;
        int         held_before;
        int         missed;
        int         outcome [4];
        logic [7:0] value;
        logic [7:0] carried;
        logic [7:0] data;
        logic [7:0] status;
        logic       complete;
        realtime    fall;
        realtime    decision;
        string      label;
        string      where;
        int         held_index;
        int         offset_ps;
        label = delay_ps > 0 ? late_label(index, delay_ps) : skew_label(index, early);
        positions = 2 * ((fetch_window_ps + step_ps - 1) / step_ps) + 1;
        inconsistent[index][early] = 0;
        outcome = '{0, 0, 0, 0};
        held_before = held_total();
        held_index = held[index];
        for (int position = 0; position < positions; position++) begin
            value = 8'h40 | 8'(random_word() & 32'h3F);
            carried = 8'h80 | 8'(random_word() & 32'h7F);

            // Write, read and fetch, so that the bridge is seen to work after the last reset
            clear_skew();
            write_checked(3'd1, EPSILON, value, $sformatf("fetch, %s, position %0d", label, position));
            read_checked(3'd1, EPSILON, value, $sformatf("fetch, %s, position %0d", label, position));

            // Leave a read waiting, then send the fetch
            ring.transfer({ring_node_id, 1'b0, 3'd1}, EPSILON, 8'h00, 8, data, status, complete, start);
            if (!complete || status[3:0] !== 4'h0)
                fail($sformatf("fetch, %s, position %0d: read status %02h", label, position, status));
            start = ring.free_start(12);
            decision = ring.edge_time(start + 4);
            offset_ps = 3 + (position - positions / 2) * step_ps - delay_ps;
            fall = decision + offset_ps / 1000.0;
            ring.send_at(start, {ring_node_id, 1'b0, 3'd7}, 8'h00, carried, ring.status_out());
            if (delay_ps > 0)
                set_late(index, delay_ps);
            else
                set_skew(index, early);
            fork
                begin
                    #(fall - $realtime);
                    core_rst_n = 1'b0;
                    #(RESET_LENGTH);
                    core_rst_n = 1'b1;
                end
                ring.reply_of(start, data, status, complete);
            join
            where = $sformatf("fetch, %s, core reset %0d ps from the deciding edge", label, offset_ps);

            // One outcome bit, and a data byte that agrees with it
            if (!complete)
                fail($sformatf("%s: reply lost", where));
            else if (status[3:0] == 4'h1) begin
                outcome[0]++;
                if (data !== value) begin
                    inconsistent[index][early]++;
                    fail($sformatf("%s: read_return with data %02h, the read gave %02h", where, data, value));
                end
            end else if (status[3:0] == 4'h2 || status[3:0] == 4'h8) begin
                outcome[status[3:0] == 4'h2 ? 1 : 2]++;
                if (data !== carried) begin
                    inconsistent[index][early]++;
                    fail($sformatf("%s: status %02h with data %02h, sent %02h", where, status, data, carried));
                end
            end else begin
                outcome[3]++;
                inconsistent[index][early]++;
                fail($sformatf("%s: status %02h, not exactly one outcome bit", where, status));
            end
            clear_skew();
            ring.wait_cycles(2);
        end

        // Every fetch took byte 2 before the fall, so it finds the read that the core reset leaves waiting
        missed = positions - outcome[0];
        if (missed != 0)
            fail($sformatf("fetch, %s: %0d of %0d fetches with byte 2 taken before the core reset found no read waiting",
                           label, missed, positions));
        if (delay_ps > 0 && held[index] - held_index != positions)
            fail($sformatf("fetch, %s: %0d clears of %s held over %0d resets", label, held[index] - held_index,
                           register_names[index], positions));
        write_checked(3'd1, EPSILON, 8'h3C, {"fetch, ", label, ": after the sweep"});
        read_checked(3'd1, EPSILON, 8'h3C, {"fetch, ", label, ": after the sweep"});
        note($sformatf("COUNT fetch, %s: %0d positions, %0d read_return, %0d busy, %0d no_data, %0d other, %0d inconsistent, %0d reads missed, %0d clears held",
                       label, positions, outcome[0], outcome[1], outcome[2], outcome[3], inconsistent[index][early],
                       missed, held_total() - held_before));
    endtask

    // Core reset across a write packet
    localparam real WRITE_PHASES [3] = '{0.303, 20.003, 39.703};
    int write_faults = 0;

    task automatic write_sweep();
        int         start;
        int         writes_before;
        int         writes_after;
        int         done_before;
        int         done_after;
        int         busy;
        int         accepted;
        int         first_top;
        int         first_done;
        logic [7:0] value;
        logic [7:0] expected;
        logic [7:0] data;
        logic [7:0] status;
        logic       complete;
        realtime    fall;
        string      where;
        string      outcomes;
        outcomes = "";
        busy = 0;
        accepted = 0;
        clear_skew();
        for (int offset = -4; offset <= 9; offset++) begin
            foreach (WRITE_PHASES[phase]) begin
                value = 8'hC0 | 8'(random_word() & 32'h3F);
                start = ring.free_start(8) + 6;
                fall = ring.edge_time(start + offset) + WRITE_PHASES[phase];
                where = $sformatf("write, core reset %0.3f ns after ring edge %0d of the packet", WRITE_PHASES[phase],
                                  offset);
                first_top = top_writes;
                first_done = completions;
                ring.send_at(start, {ring_node_id, 1'b1, 3'd0}, THRESHOLD, value, ring.status_out());
                fork
                    begin
                        #(fall - $realtime);
                        writes_before = top_writes - first_top;
                        done_before = completions - first_done;
                        core_rst_n = 1'b0;
                        #(RESET_LENGTH);
                        core_rst_n = 1'b1;
                    end
                    ring.reply_of(start, data, status, complete);
                join
                ring.wait_cycles(10);
                writes_after = top_writes - first_top - writes_before;
                done_after = completions - first_done - done_before;

                // Accepted: completed once, with its data; busy: never started
                if (!complete) begin
                    fail($sformatf("%s: reply lost", where));
                    expected = THRESHOLD_RESET;
                end else if (status[3:0] == 4'h2) begin
                    busy++;
                    expected = THRESHOLD_RESET;
                    if (writes_before + writes_after != 0 || done_before + done_after != 0) begin
                        write_faults++;
                        fail($sformatf("%s: busy write performed, %0d strobes before the reset and %0d after", where,
                                       writes_before, writes_after));
                    end
                end else if (status[3:0] == 4'h0) begin
                    accepted++;
                    expected = done_after != 0 ? value : THRESHOLD_RESET;
                    if (done_before + done_after != 1) begin
                        write_faults++;
                        fail($sformatf("%s: accepted write completed %0d times before the reset and %0d after", where,
                                       done_before, done_after));
                    end
                    if (done_after != 0 && (writes_after != 1 || top_address !== THRESHOLD || top_data !== value)) begin
                        write_faults++;
                        fail($sformatf("%s: %0d strobes after the reset, last address %02h data %02h, sent %02h", where,
                                       writes_after, top_address, top_data, value));
                    end
                end else begin
                    write_faults++;
                    fail($sformatf("%s: status %02h", where, status));
                    expected = THRESHOLD_RESET;
                end
                read_checked(3'd0, THRESHOLD, expected, where);
                outcomes = {outcomes, $sformatf(" %0.3f ns %s", WRITE_PHASES[phase],
                                                !complete ? "lost" : status[3:0] == 4'h2 ? "busy" :
                                                status[3:0] != 4'h0 ? "wrong" :
                                                done_before + done_after != 1 ? "done wrongly" :
                                                done_after != 0 ? "done after" : "done before")};
            end
            note($sformatf("write, core reset after ring edge %0d of the packet:%s", offset, outcomes));
            outcomes = "";
        end
        note($sformatf("COUNT write, core reset across the packet: %0d trials, %0d accepted, %0d busy, %0d faults",
                       accepted + busy, accepted, busy, write_faults));
    endtask

    // Core side, ring side and write cases
    int ring_side [] = '{4, 5, 6, 7, 8, 9, 10};
    int flag_delays [2];

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("skew_ps=%d", skew_ps));
        void'($value$plusargs("step_ps=%d", step_ps));
        void'($value$plusargs("fetch_window_ps=%d", fetch_window_ps));
        void'($value$plusargs("flag_late_ps=%d", flag_late_ps));
        skew = skew_ps / 1000.0;
        flag_delays = '{skew_ps, flag_late_ps};
        random_state = 32'h9E37_79B9 ^ seed;
        void'(random_word());
        ring_node_id = 4'(random_word() % 16);
        ring.status_random_state = int'(random_word());
        clear_skew();
        foreach (held[i])
            held[i] = 0;
        #1;
        note($sformatf("bridge reset skew, seed %0d, node %0d, skew %0d ps, step %0d ps, active flags %s", seed,
                       ring_node_id, skew_ps, step_ps, FLAG_REGISTERS > 0 ? "skewed" : "not compiled"));
        if (step_ps < 1 || step_ps > 10)
            fail($sformatf("step %0d ps, must lie within 1 to 10 ps", step_ps));
        if (flag_late_ps < 1 || flag_late_ps > 100000)
            fail($sformatf("active flag delay %0d ps, must lie within 1 ps to 100 ns", flag_late_ps));
        initial_reset();

        note("ring reset after one write, each core-side register's clear late in turn");
        for (int index = 0; index < CORE_REGISTERS; index++)
            ring_reset_sweep(index, skew_ps, 1'b0, skew_label(index, 1'b0));
`ifdef BRIDGE_ACTIVE_FLAGS

        note($sformatf("ring reset after one write, ring_side_active's and request_toggle's clears late by %0d and %0d ps in turn",
                       skew_ps, flag_late_ps));
        foreach (flag_delays[i]) begin
            ring_reset_sweep(RING_SIDE_ACTIVE, flag_delays[i], 1'b1, late_label(RING_SIDE_ACTIVE, flag_delays[i]));
            ring_reset_sweep(REQUEST_TOGGLE, flag_delays[i], 1'b1, late_label(REQUEST_TOGGLE, flag_delays[i]));
        end
`endif

        note("core reset at a fetch, each ring-side register's clear early and late in turn");
        foreach (ring_side[i]) begin
            fetch_sweep(ring_side[i], 1'b0, 0);
            fetch_sweep(ring_side[i], 1'b1, 0);
        end
`ifdef BRIDGE_ACTIVE_FLAGS

        note($sformatf("core reset at a fetch, core_active's clear late by %0d and %0d ps in turn", skew_ps,
                       flag_late_ps));
        foreach (flag_delays[i])
            fetch_sweep(CORE_ACTIVE, 1'b0, flag_delays[i]);
`endif

        note("core reset across a write, no skew");
        write_sweep();

        note($sformatf("%0d bench errors, %0d ring errors, %0d ring bytes checked, %0d other partition accesses",
                       error_count, ring.error_count, ring.checked_bytes, other_accesses));
        if (error_count + ring.error_count + other_accesses == 0)
            $display("SKEW PASS");
        else
            $display("SKEW FAIL");
        $finish;
    end

endmodule
