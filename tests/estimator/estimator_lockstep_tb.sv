// Estimator lockstep against release 1.2
`timescale 1ns/1ps
module estimator_lockstep_tb;

    localparam longint LIMIT_HIGH = 64'sd8388607;
    localparam longint LIMIT_LOW = -64'sd8388608;
    localparam int REPORTED = 10;

    logic         clock = 1'b0;
    logic         reset_n = 1'b1;
    logic         slot_start = 1'b0;
    logic [10:0]  pilot_state = '1;
    logic [3:0]   received_valid = '0;
    logic [127:0] received_data = '0;
    logic         enable = 1'b1;
    logic         direct_mode = 1'b0;
    logic [1:0]   carrier_select = 2'd0;
    logic [9:0]   base_lag = 10'd0;
    logic [4:0]   group_count = 5'd0;
    logic [7:0]   dwell_length = 8'd0;
    logic [7:0]   threshold = 8'd16;
    logic [7:0]   lead = 8'd4;
    logic [7:0]   hysteresis = 8'd3;
    logic [7:0]   move_limit = 8'd64;
    logic [3:0]   track_shift = 4'd2;
    logic         direct_load = 1'b0;
    logic [9:0]   direct_value = 10'd0;

    typedef struct packed {
        logic        delay_load;
        logic [9:0]  delay_value;
        logic [9:0]  delay_current;
        logic [15:0] tracked_delay;
        logic [15:0] measured_delay;
        logic [7:0]  search_count;
        logic [2:0]  tracker_state;
        logic        weak_peak;
        logic        delay_commanded;
    } outputs_t;

    outputs_t new_outputs;
    outputs_t old_outputs;

    // Both estimators on the same inputs
    delay_estimator u_new (
        .clock           (clock),
        .reset_n         (reset_n),
        .scan_en         (1'b0),
        .slot_start      (slot_start),
        .pilot_state     (pilot_state),
        .received_valid  (received_valid),
        .received_data   (received_data),
        .enable          (enable),
        .direct_mode     (direct_mode),
        .carrier_select  (carrier_select),
        .base_lag        (base_lag),
        .group_count     (group_count),
        .dwell_length    (dwell_length),
        .threshold       (threshold),
        .lead            (lead),
        .hysteresis      (hysteresis),
        .move_limit      (move_limit),
        .track_shift     (track_shift),
        .direct_load     (direct_load),
        .direct_value    (direct_value),
        .delay_load      (new_outputs.delay_load),
        .delay_value     (new_outputs.delay_value),
        .delay_current   (new_outputs.delay_current),
        .tracked_delay   (new_outputs.tracked_delay),
        .measured_delay  (new_outputs.measured_delay),
        .search_count    (new_outputs.search_count),
        .tracker_state   (new_outputs.tracker_state),
        .weak_peak       (new_outputs.weak_peak),
        .delay_commanded (new_outputs.delay_commanded)
    );

    release_1_2_delay_estimator u_old (
        .clock           (clock),
        .reset_n         (reset_n),
        .scan_en         (1'b0),
        .slot_start      (slot_start),
        .pilot_state     (pilot_state),
        .received_valid  (received_valid),
        .received_data   (received_data),
        .enable          (enable),
        .direct_mode     (direct_mode),
        .carrier_select  (carrier_select),
        .base_lag        (base_lag),
        .group_count     (group_count),
        .dwell_length    (dwell_length),
        .threshold       (threshold),
        .lead            (lead),
        .hysteresis      (hysteresis),
        .move_limit      (move_limit),
        .track_shift     (track_shift),
        .direct_load     (direct_load),
        .direct_value    (direct_value),
        .delay_load      (old_outputs.delay_load),
        .delay_value     (old_outputs.delay_value),
        .delay_current   (old_outputs.delay_current),
        .tracked_delay   (old_outputs.tracked_delay),
        .measured_delay  (old_outputs.measured_delay),
        .search_count    (old_outputs.search_count),
        .tracker_state   (old_outputs.tracker_state),
        .weak_peak       (old_outputs.weak_peak),
        .delay_commanded (old_outputs.delay_commanded)
    );

    always #5 clock = ~clock;

    int seed = 1;
    longint random_cycles = 400000;
    longint cycle = 0;

    // Failures, each kind reported a few times
    int below_limit_differences = 0;
    int block_rule_differences = 0;
    int slot_rule_differences = 0;
    int input_differences = 0;
    int output_differences = 0;
    int unknown_values = 0;
    int bench_errors = 0;

    function automatic int failures();
        return below_limit_differences + block_rule_differences + slot_rule_differences + input_differences
            + output_differences + unknown_values + bench_errors;
    endfunction

    // Figures of the run
    longint sums_compared = 0;
    longint sums_at_limit = 0;
    longint sums_at_high = 0;
    longint sums_at_low = 0;
    longint imaginary_at_limit = 0;
    longint sums_apart = 0;
    longint largest_apart = 0;
    int searches = 0;
    int directed_searches = 0;
    int accepted_searches = 0;
    int commands = 0;
    int resets = 0;
    int resets_in_search = 0;
    int resets_with_tokens = 0;
    int aborts = 0;
    int aborts_block_last = 0;
    int aborts_mid_block = 0;
    int misaligned_slots = 0;
    int disables = 0;
    int register_writes = 0;
    longint cycles_not_compared = 0;
    longint cycles_outputs_apart = 0;
    bit diverged = 1'b0;

    // Stimulus state
    int slot_phase = 0;
    int slot_number = 0;
    int search_start_slot = 0;
    logic [10:0] history [4096];
    int signal_lag = 100;
    int signal_carrier = 0;
    int amplitude = 4096;
    int noise = 1024;
    bit full_scale = 1'b0;
    int sign_flip_slot = -1;
    int rotation = 0;
    logic [31:0] slot_sample [4];

    // Product of one lag, from the scaled sample and the pilot symbol
    function automatic longint product(input logic [1:0] symbol, input logic [12:0] sample_sum,
                                       input logic [12:0] sample_difference, input bit imaginary);
        longint ar;
        longint ai;
        longint sr;
        longint si;
        ar = (longint'($signed(sample_sum)) + longint'($signed(sample_difference))) / 2;
        ai = (longint'($signed(sample_sum)) - longint'($signed(sample_difference))) / 2;
        sr = symbol[1] ? -1 : 1;
        si = symbol[0] ? -1 : 1;
        return imaginary ? sr * ai - si * ar : sr * ar + si * ai;
    endfunction

    function automatic longint saturate(input longint value);
        return value > LIMIT_HIGH ? LIMIT_HIGH : value < LIMIT_LOW ? LIMIT_LOW : value;
    endfunction

    function automatic longint part(input logic [47:0] sums, input bit imaginary);
        return imaginary ? longint'($signed(sums[23:0])) : longint'($signed(sums[47:24]));
    endfunction

    // Reference sums of both rules, built from release 1.2's own products
    longint slot_rule [512][2];
    longint block_rule [512][2];
    longint partial [512][2];
    int dwell_slot [512];
    logic [1:0] reached_limit [512][2];

    typedef struct {
        longint slot_sum [2];
        longint block_sum [2];
        logic [1:0] limited [2];
    } expected_t;

    expected_t expected [$];

    always @(posedge clock) begin
        if (reset_n && u_old.u_correlator.token2_valid) begin
            for (int k = 0; k < 2; k++) begin
                automatic int index = 16 * u_old.u_correlator.token2_group + 2 * u_old.u_correlator.token2_pair + k;
                automatic logic [1:0] symbol = k ? u_old.u_correlator.symbol_odd : u_old.u_correlator.symbol_even;
                automatic int position;
                expected_t entry;
                dwell_slot[index] = u_old.u_correlator.token2_first ? 0 : dwell_slot[index] + 1;
                position = dwell_slot[index] % 16;
                for (int imaginary = 0; imaginary < 2; imaginary++) begin
                    automatic longint term = product(symbol, u_old.u_correlator.sample_sum,
                                                     u_old.u_correlator.sample_difference, imaginary);
                    automatic longint running = u_old.u_correlator.token2_first ? term : slot_rule[index][imaginary] + term;

                    // Saturate every slot, as release 1.2 does
                    if (u_old.u_correlator.token2_first)
                        reached_limit[index][imaginary] = 2'b00;
                    if (running > LIMIT_HIGH)
                        reached_limit[index][imaginary][0] = 1'b1;
                    if (running < LIMIT_LOW)
                        reached_limit[index][imaginary][1] = 1'b1;
                    slot_rule[index][imaginary] = saturate(running);

                    // Saturate once a block, as the specification's Search section gives it
                    if (position == 0)
                        partial[index][imaginary] = term;
                    else if (position < 15)
                        partial[index][imaginary] += term;
                    else if (dwell_slot[index] == 15)
                        block_rule[index][imaginary] = partial[index][imaginary] + term;
                    else
                        block_rule[index][imaginary] = saturate(block_rule[index][imaginary]
                                                                + partial[index][imaginary] + term);
                end
                if (u_old.u_correlator.token2_last && !u_old.u_correlator.abort) begin
                    if (position != 15) begin
                        if (bench_errors < REPORTED)
                            $display("LOCKSTEP FAIL cycle %0d: group ends in slot %0d of a block", cycle, position);
                        bench_errors++;
                    end
                    for (int imaginary = 0; imaginary < 2; imaginary++) begin
                        entry.limited[imaginary] = reached_limit[index][imaginary];
                        entry.slot_sum[imaginary] = slot_rule[index][imaginary];
                        entry.block_sum[imaginary] = block_rule[index][imaginary];
                    end
                    expected.push_back(entry);
                end
            end
        end
    end

    // Compare one lag's sums with the other design and with both rules
    task automatic compare_lag(input int lag, input logic [47:0] new_sums, input logic [47:0] old_sums);
        expected_t entry;
        if (expected.size() == 0) begin
            if (bench_errors < REPORTED)
                $display("LOCKSTEP FAIL cycle %0d: lag %0d leaves with no reference sum", cycle, lag);
            bench_errors++;
            return;
        end
        entry = expected.pop_front();
        for (int imaginary = 0; imaginary < 2; imaginary++) begin
            automatic longint new_sum = part(new_sums, imaginary);
            automatic longint old_sum = part(old_sums, imaginary);
            automatic string name = imaginary ? "Q" : "I";
            sums_compared++;
            if (old_sum != entry.slot_sum[imaginary]) begin
                if (slot_rule_differences < REPORTED)
                    $display("LOCKSTEP FAIL cycle %0d: lag %0d %s release 1.2 sum %0d differs from the slot rule %0d",
                             cycle, lag, name, old_sum, entry.slot_sum[imaginary]);
                slot_rule_differences++;
            end
            if (new_sum != entry.block_sum[imaginary]) begin
                if (block_rule_differences < REPORTED)
                    $display("LOCKSTEP FAIL cycle %0d: lag %0d %s sum %0d differs from the block rule %0d%s",
                             cycle, lag, name, new_sum, entry.block_sum[imaginary],
                             entry.limited[imaginary] != 2'b00 ? " at the 24-bit limit" : "");
                block_rule_differences++;
            end
            if (new_sum != old_sum) begin
                diverged = 1'b1;
                if (entry.limited[imaginary] == 2'b00) begin
                    if (below_limit_differences < REPORTED)
                        $display("LOCKSTEP FAIL cycle %0d: lag %0d %s sum %0d differs below the 24-bit limit from release 1.2's %0d",
                                 cycle, lag, name, new_sum, old_sum);
                    below_limit_differences++;
                end else begin
                    sums_apart++;
                    if ((new_sum > old_sum ? new_sum - old_sum : old_sum - new_sum) > largest_apart)
                        largest_apart = new_sum > old_sum ? new_sum - old_sum : old_sum - new_sum;
                end
            end
            if (entry.limited[imaginary][0])
                sums_at_high++;
            if (entry.limited[imaginary][1])
                sums_at_low++;
            if (entry.limited[imaginary] != 2'b00) begin
                sums_at_limit++;
                if (imaginary)
                    imaginary_at_limit++;
            end
        end
    endtask

    // Peak tracker input, sum for sum
    always @(posedge clock) begin
        if (u_new.stream_valid !== u_old.stream_valid) begin
            if (input_differences < REPORTED)
                $display("LOCKSTEP FAIL cycle %0d: stream_valid %b, release 1.2 %b", cycle, u_new.stream_valid, u_old.stream_valid);
            input_differences++;
        end else if (u_old.stream_valid === 1'b1) begin
            if ({u_new.stream_first, u_new.stream_last, u_new.stream_lag, u_new.stream_groups}
                !== {u_old.stream_first, u_old.stream_last, u_old.stream_lag, u_old.stream_groups}) begin
                if (input_differences < REPORTED)
                    $display("LOCKSTEP FAIL cycle %0d: lag %0d first %b last %b groups %0d, release 1.2 lag %0d first %b last %b groups %0d",
                             cycle, u_new.stream_lag, u_new.stream_first, u_new.stream_last, u_new.stream_groups,
                             u_old.stream_lag, u_old.stream_first, u_old.stream_last, u_old.stream_groups);
                input_differences++;
            end
            if ($isunknown({u_new.stream_even, u_new.stream_odd, u_old.stream_even, u_old.stream_odd})) begin
                if (unknown_values < REPORTED)
                    $display("LOCKSTEP FAIL cycle %0d: unknown sum at lag %0d", cycle, u_old.stream_lag);
                unknown_values++;
            end
            compare_lag(u_old.stream_lag, u_new.stream_even, u_old.stream_even);
            compare_lag(u_old.stream_lag + 1, u_new.stream_odd, u_old.stream_odd);
            if (u_old.stream_last)
                searches++;
        end
    end

    // Every output, until a sum apart at the limit lets the decisions part
    always @(posedge clock) begin
        if ($isunknown(new_outputs) || $isunknown(old_outputs)) begin
            if (unknown_values < REPORTED)
                $display("LOCKSTEP FAIL cycle %0d: unknown output %h, release 1.2 %h", cycle, new_outputs, old_outputs);
            unknown_values++;
        end else if (new_outputs != old_outputs) begin
            if (diverged) begin
                cycles_not_compared++;
                cycles_outputs_apart++;
            end else begin
                if (output_differences < REPORTED)
                    $display("LOCKSTEP FAIL cycle %0d: outputs load %b value %0d tracked %0d measured %0d count %0d state %b weak %b, release 1.2 load %b value %0d tracked %0d measured %0d count %0d state %b weak %b",
                             cycle, new_outputs.delay_load, new_outputs.delay_value, new_outputs.tracked_delay,
                             new_outputs.measured_delay, new_outputs.search_count, new_outputs.tracker_state,
                             new_outputs.weak_peak, old_outputs.delay_load, old_outputs.delay_value,
                             old_outputs.tracked_delay, old_outputs.measured_delay, old_outputs.search_count,
                             old_outputs.tracker_state, old_outputs.weak_peak);
                output_differences++;
            end
        end else if (diverged) begin
            cycles_not_compared++;
        end
        if (reset_n && old_outputs.delay_load)
            commands++;
        if (reset_n && u_old.u_tracker.stage[6] && u_old.u_tracker.accepted_next)
            accepted_searches++;
    end

    // Count aborts by what the new estimator holds in flight
    logic abort_seen = 1'b0;
    logic searching_seen = 1'b0;
    always @(posedge clock) begin
        if (reset_n && u_new.u_sequencer.abort && searching_seen && !abort_seen) begin
            aborts++;
            if ((u_new.u_correlator.token0_valid && u_new.u_correlator.token0_block_last)
                || (u_new.u_correlator.token1_valid && u_new.u_correlator.token1_block_last)
                || (u_new.u_correlator.token2_valid && u_new.u_correlator.token2_block_last))
                aborts_block_last++;
            else if (u_new.u_correlator.token0_valid || u_new.u_correlator.token1_valid || u_new.u_correlator.token2_valid)
                aborts_mid_block++;
        end
        abort_seen <= reset_n && u_new.u_sequencer.abort;
        searching_seen <= reset_n && u_new.u_sequencer.searching;
        cycle <= cycle + 1;
    end

    // Reset both estimators at a random moment of the cycle
    task automatic core_reset(input int cycles);
        #($urandom_range(0, 1) ? $urandom_range(1, 4) : $urandom_range(6, 9));
        if (u_new.u_sequencer.searching)
            resets_in_search++;
        if (u_new.u_correlator.token0_valid || u_new.u_correlator.token1_valid || u_new.u_correlator.token2_valid)
            resets_with_tokens++;
        reset_n = 1'b0;
        resets++;
        expected.delete();
        diverged = 1'b0;
        repeat (cycles) @(negedge clock);
        reset_n = 1'b1;
    endtask

    // Sample of one carrier, the pilot signal_lag slots back turned by rotation quarter turns, scaled and with noise
    function automatic logic [31:0] carrier_sample(input int carrier);
        logic [10:0] state;
        logic [1:0] symbol;
        int in_phase;
        int quadrature;
        if (carrier != signal_carrier)
            return $urandom();
        state = history[(slot_number - signal_lag) & 4095];
        symbol = {state[1], state[6] ^ state[5]};
        case (rotation % 4)
            1: symbol = {~symbol[0], symbol[1]};
            2: symbol = ~symbol;
            3: symbol = {symbol[0], ~symbol[1]};
            default: ;
        endcase
        if (full_scale) begin
            in_phase = symbol[1] ? -32768 : 32767;
            quadrature = symbol[0] ? -32768 : 32767;
        end else begin
            in_phase = (symbol[1] ? -amplitude : amplitude) + $signed($urandom_range(0, 2 * noise)) - noise;
            quadrature = (symbol[0] ? -amplitude : amplitude) + $signed($urandom_range(0, 2 * noise)) - noise;
            in_phase = in_phase > 32767 ? 32767 : in_phase < -32768 ? -32768 : in_phase;
            quadrature = quadrature > 32767 ? 32767 : quadrature < -32768 ? -32768 : quadrature;
        end
        return {in_phase[15:0], quadrature[15:0]};
    endfunction

    // Step the slot, the pilot and the received samples
    task automatic step_slot();
        slot_start = (slot_phase == 0);
        if (slot_start) begin
            pilot_state = {pilot_state[9:0], pilot_state[10] ^ pilot_state[8]};
            slot_number++;
            history[slot_number & 4095] = pilot_state;
            if (slot_number - search_start_slot == sign_flip_slot)
                rotation += 2;
            for (int carrier = 0; carrier < 4; carrier++)
                slot_sample[carrier] = carrier_sample(carrier);
        end
        if (full_scale) begin
            received_valid = (slot_phase == 3) ? 4'hf : 4'h0;
        end else begin
            for (int carrier = 0; carrier < 4; carrier++)
                received_valid[carrier] = ($urandom_range(0, 7) == 0);
        end
        for (int carrier = 0; carrier < 4; carrier++)
            received_data[32 * carrier +: 32] = received_valid[carrier] ? slot_sample[carrier] : $urandom();
        slot_phase = (slot_phase + 1) % 16;
    endtask

    task automatic next_cycle();
        @(negedge clock);
        direct_load = 1'b0;
        step_slot();
    endtask

    // One whole search from reset, with the signal in its window
    task automatic directed_search(input int dwell);
        int groups;
        int slots;
        int peak_group;
        longint limit;
        int block;
        int searches_before;
        full_scale = dwell >= 128;
        groups = full_scale ? $urandom_range(1, 2) : $urandom_range(1, 4);
        slots = 16 * (dwell + 1);
        signal_lag = $urandom_range(40, 900);
        signal_carrier = $urandom_range(0, 3);
        amplitude = $urandom_range(2048, 16384);
        noise = $urandom_range(0, amplitude);
        rotation = $urandom_range(0, 3);
        @(negedge clock);
        carrier_select = signal_carrier;
        group_count = groups - 1;
        dwell_length = dwell;
        base_lag = signal_lag - $urandom_range(0, 16 * groups - 1);
        peak_group = (signal_lag - base_lag) / 16;
        enable = 1'b1;
        direct_mode = 1'b0;

        // Turn the sign in the middle of a block once the lag's sums are past the limit
        sign_flip_slot = -1;
        if (full_scale) begin
            block = $urandom_range(129, dwell);
            if (dwell == 128)
                block = 128;
            sign_flip_slot = peak_group * (16 + slots) + 16 + 16 * block + $urandom_range(4, 11);
        end
        core_reset($urandom_range(1, 5));
        search_start_slot = slot_number + 1;
        searches_before = searches;
        limit = cycle + 16 * (groups * (16 + slots) + 8);
        while (searches == searches_before) begin
            if (cycle > limit) begin
                if (bench_errors < REPORTED)
                    $display("LOCKSTEP FAIL cycle %0d: search with dwell_length %0d never ended", cycle, dwell);
                bench_errors++;
                break;
            end
            next_cycle();
        end

        // Let the decision out before the next reset
        repeat (64) next_cycle();
        directed_searches++;
        full_scale = 1'b0;
        sign_flip_slot = -1;
        $display("LOCKSTEP seed %0d cycle %0d: search with dwell_length %0d, %0d groups, base %0d, signal at lag %0d, measured %0d/16: %0d sums at the limit, %0d apart",
                 seed, cycle, dwell, groups, base_lag, signal_lag, old_outputs.measured_delay, sums_at_limit, sums_apart);
    endtask

    // Register write, as a ring write would make it
    task automatic write_register();
        register_writes++;
        case ($urandom_range(0, 11))
            0, 1: base_lag = ($urandom_range(0, 3) == 0) ? 10'($urandom()) : 10'(signal_lag - $urandom_range(0, 63));
            2, 3: group_count = ($urandom_range(0, 7) == 0) ? 5'($urandom()) : 5'($urandom_range(0, 3));
            4, 5: dwell_length = ($urandom_range(0, 19) == 0) ? 8'($urandom_range(128, 255))
                : ($urandom_range(0, 3) == 0) ? 8'($urandom_range(4, 20)) : 8'($urandom_range(0, 3));
            6: carrier_select = ($urandom_range(0, 3) == 0) ? 2'($urandom()) : 2'(signal_carrier);
            7: threshold = $urandom_range(4, 48);
            8: lead = $urandom_range(0, 7);
            9: hysteresis = $urandom_range(0, 15);
            10: move_limit = $urandom_range(8, 255);
            11: begin
                track_shift = $urandom_range(0, 4);
                direct_mode = ($urandom_range(0, 3) == 0);
            end
        endcase
    endtask

    // Disable, misaligned slot or core reset
    int disabled_cycles = 0;

    task automatic disturb(input int kind);
        case (kind)
            0: if (enable) begin
                enable = 1'b0;
                disables++;
                disabled_cycles = $urandom_range(1, 3000);
            end
            1: begin
                slot_phase = $urandom_range(1, 15);
                misaligned_slots++;
            end
            default: core_reset($urandom_range(1, 5));
        endcase
    endtask

    // Random searches and events
    task automatic random_run();
        longint last_report;
        longint end_cycle;
        int armed = -1;
        int armed_delay = -1;
        signal_carrier = 0;
        carrier_select = 0;
        signal_lag = $urandom_range(40, 900);
        base_lag = signal_lag - 8;
        group_count = 1;
        dwell_length = 1;
        core_reset(3);
        end_cycle = cycle + random_cycles;
        last_report = cycle;
        while (cycle < end_cycle) begin
            automatic int event_draw = $urandom_range(0, 999999);
            next_cycle();
            if (disabled_cycles > 0) begin
                disabled_cycles--;
                if (disabled_cycles == 0)
                    enable = 1'b1;
            end
            if (event_draw < 250) begin
                write_register();
            end else if (event_draw < 270) begin
                direct_value = $urandom();
                direct_load = 1'b1;
            end else if (event_draw < 345) begin
                disturb(event_draw % 3);
            end else if (event_draw < 375) begin
                armed = event_draw % 3;
            end else if (event_draw < 390) begin
                signal_lag = $urandom_range(40, 900);
                amplitude = 1 << $urandom_range(8, 14);
                noise = $urandom_range(0, 2 * amplitude);
                rotation = $urandom_range(0, 3);
                signal_carrier = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 3) : carrier_select;
            end

            // Disturb a block's last slot while its tokens are in flight
            if (armed >= 0 && armed_delay < 0 && u_new.u_correlator.token0_valid && u_new.u_correlator.token0_block_last)
                armed_delay = $urandom_range(0, 12);
            if (armed_delay == 0) begin
                disturb(armed);
                armed = -1;
            end
            if (armed_delay >= 0)
                armed_delay--;

            if (cycle - last_report >= 1000000) begin
                last_report = cycle;
                $display("LOCKSTEP seed %0d cycle %0d: %0d searches, %0d sums compared, %0d failures",
                         seed, cycle, searches, sums_compared, failures());
            end
        end
    endtask

    initial begin
        automatic int dwell_lengths [6] = '{0, 1, 2, 128, 200, 255};
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", random_cycles));
        process::self().srandom(seed);

        // Run the pilot ahead, so that every lag has its symbol from the first slot
        for (int step = 0; step < 4096; step++) begin
            pilot_state = {pilot_state[9:0], pilot_state[10] ^ pilot_state[8]};
            slot_number++;
            history[slot_number & 4095] = pilot_state;
        end
        #1 reset_n = 1'b0;
        repeat (4) @(negedge clock);
        reset_n = 1'b1;

        foreach (dwell_lengths[i])
            directed_search(dwell_lengths[i]);
        random_run();

        $display("LOCKSTEP seed %0d: %0d cycles, %0d searches (%0d directed), %0d accepted, %0d commands",
                 seed, cycle, searches, directed_searches, accepted_searches, commands);
        $display("LOCKSTEP seed %0d: %0d register writes, %0d disables, %0d misaligned slots, %0d searches aborted (%0d in a block's last slot, %0d mid-block)",
                 seed, register_writes, disables, misaligned_slots, aborts, aborts_block_last, aborts_mid_block);
        $display("LOCKSTEP seed %0d: %0d core resets (%0d in a search, %0d with tokens in flight)",
                 seed, resets, resets_in_search, resets_with_tokens);
        $display("LOCKSTEP seed %0d: %0d sums compared, %0d at the 24-bit limit (%0d high, %0d low, %0d of them Q), %0d apart by the block rule (at most %0d)",
                 seed, sums_compared, sums_at_limit, sums_at_high, sums_at_low, imaginary_at_limit, sums_apart, largest_apart);
        $display("LOCKSTEP seed %0d: %0d cycles of outputs not compared after sums apart, outputs apart in %0d of them",
                 seed, cycles_not_compared, cycles_outputs_apart);

        // The saturating searches must reach the limit and part the rules
        if (sums_at_limit == 0 || sums_apart == 0) begin
            $display("LOCKSTEP FAIL seed %0d: the saturating searches gave %0d sums at the limit and %0d apart",
                     seed, sums_at_limit, sums_apart);
            bench_errors++;
        end
        if (failures() == 0)
            $display("LOCKSTEP PASS seed %0d", seed);
        else
            $display("LOCKSTEP FAIL seed %0d: %0d below the limit, %0d off the block rule, %0d off the slot rule, %0d at the peak tracker's input, %0d outputs, %0d unknown, %0d bench errors",
                     seed, below_limit_differences, block_rule_differences, slot_rule_differences, input_differences,
                     output_differences, unknown_values, bench_errors);
        $finish;
    end

endmodule
