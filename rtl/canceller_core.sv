// Canceller core

module canceller_core #(
    parameter int TAPS = 8
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        slot_start,
    input  logic [1:0]  pilot_symbol,
    input  logic        delay_load,
    input  logic [9:0]  delay_value,
    input  logic        sample_valid,
    input  logic [31:0] sample_data,
    input  logic        cancel_enable,
    input  logic        adapt_enable,
    input  logic        pilot_enable,
    input  logic        clear_taps,
    input  logic [3:0]  mu_shift,
    input  logic [7:0]  epsilon,
    input  logic [7:0]  pilot_level,
    output logic [9:0]  delay,
    output logic        delay_clamped,
    output logic        out_valid,
    output logic [31:0] cleaned_data,
    output logic [31:0] received_data
);

    localparam int INDEX_WIDTH = $clog2(TAPS);
    localparam int STEP_WIDTH = INDEX_WIDTH + 1;
    localparam int SUM_WIDTH = 33 + $clog2(TAPS);
    localparam logic signed [10:0] STEP_LIMIT = 11'(TAPS);
    localparam logic signed [INDEX_WIDTH+1:0] INDEX_LIMIT = (INDEX_WIDTH+2)'(TAPS);
    localparam logic [9:0] DELAY_LOW = 10'd2;
    localparam logic [9:0] DELAY_HIGH = 10'(1024 - TAPS);

    function automatic int reduced_rows(input int rows);
        return 2 * (rows / 3) + rows % 3;
    endfunction

    function automatic int rows_at_level(input int level);
        int rows;
        rows = TAPS + 1;
        for (int i = 0; i < level; i++) begin
            rows = reduced_rows(rows);
        end
        return rows;
    endfunction

    function automatic int level_count();
        int rows;
        int levels;
        rows = TAPS + 1;
        levels = 0;
        while (rows > 2) begin
            rows = reduced_rows(rows);
            levels++;
        end
        return levels;
    endfunction

    localparam int TREE_LEVELS = level_count();

    // Count the slot cycles from the first slot start
    logic [3:0] cycle;
    logic [3:0] next_cycle;
    logic [1:0] slot_count;
    logic       running;
    logic       running_next;
    logic       outputs_valid;

    assign running = slot_count != 2'd0;
    assign running_next = running | slot_start;
    assign outputs_valid = slot_count == 2'd3;
    assign next_cycle = cycle + 4'd1;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle <= '0;
        end else if (slot_start) begin
            cycle <= 4'd1;
        end else if (running) begin
            cycle <= next_cycle;
        end
    end

    // Hold a delay command and a clear command until the next slot start
    logic       delay_clock;
    logic       delay_pending;
    logic       clear_pending;
    logic [9:0] pending_value;

    clock_gate u_delay_gate (
        .clock       (clock),
        .enable      (delay_load),
        .test_enable (scan_en),
        .gated_clock (delay_clock)
    );

    always_ff @(posedge delay_clock or negedge reset_n) begin
        if (!reset_n) begin
            pending_value <= '0;
        end else begin
            pending_value <= delay_value;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            delay_pending <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            delay_pending <= (delay_pending | delay_load) & ~slot_start;
            clear_pending <= (clear_pending | clear_taps) & ~slot_start;
        end
    end

    // Clamp the command that the slot start takes
    // A command that arrives in the cycle of the slot start itself is taken at once.
    logic        command_valid;
    logic [9:0]  command_value;
    logic        command_low;
    logic        command_high;
    logic [9:0]  delay_next;

    assign command_valid = delay_load | delay_pending;
    assign command_value = delay_load ? delay_value : pending_value;
    assign command_low = command_value < DELAY_LOW;
    assign command_high = command_value > DELAY_HIGH;

    always_comb begin
        if (!command_valid) begin
            delay_next = delay;
        end else if (command_low) begin
            delay_next = DELAY_LOW;
        end else if (command_high) begin
            delay_next = DELAY_HIGH;
        end else begin
            delay_next = command_value;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            delay_clamped <= 1'b0;
        end else begin
            delay_clamped <= slot_start & command_valid & (command_low | command_high);
        end
    end

    // Take the commands, the controls and the received sample at the slot start
    logic        slot_clock;
    logic [9:0]  delay_previous;
    logic        clear_active;
    logic [1:0]  pilot_latched;
    logic [31:0] sample_held;
    logic        window_cancel;
    logic        window_adapt;
    logic        window_pilot;
    logic [3:0]  window_mu_shift;
    logic [7:0]  window_epsilon;
    logic [7:0]  window_level;
    logic        sample_cancel;
    logic        sample_adapt;
    logic        sample_pilot;
    logic [3:0]  sample_mu_shift;
    logic [7:0]  sample_epsilon;
    logic [7:0]  sample_level;

    clock_gate u_slot_gate (
        .clock       (clock),
        .enable      (slot_start),
        .test_enable (scan_en),
        .gated_clock (slot_clock)
    );

    // The controls pass through two stages, so that the sample formed in this slot uses the values
    // taken when its window was read. A register write then applies to whole samples.
    always_ff @(posedge slot_clock or negedge reset_n) begin
        if (!reset_n) begin
            delay <= DELAY_LOW;
            delay_previous <= DELAY_LOW;
            clear_active <= 1'b0;
            slot_count <= '0;
            pilot_latched <= '0;
            received_data <= '0;
            window_cancel <= 1'b0;
            window_adapt <= 1'b0;
            window_pilot <= 1'b0;
            window_mu_shift <= '0;
            window_epsilon <= '0;
            window_level <= '0;
            sample_cancel <= 1'b0;
            sample_adapt <= 1'b0;
            sample_pilot <= 1'b0;
            sample_mu_shift <= '0;
            sample_epsilon <= '0;
            sample_level <= '0;
        end else begin
            delay <= delay_next;
            delay_previous <= delay;
            clear_active <= clear_pending | clear_taps;
            slot_count <= (slot_count == 2'd3) ? 2'd3 : slot_count + 2'd1;
            pilot_latched <= pilot_symbol;
            received_data <= sample_held;
            window_cancel <= cancel_enable;
            window_adapt <= adapt_enable;
            window_pilot <= pilot_enable;
            window_mu_shift <= mu_shift;
            window_epsilon <= epsilon;
            window_level <= pilot_level;
            sample_cancel <= window_cancel;
            sample_adapt <= window_adapt;
            sample_pilot <= window_pilot;
            sample_mu_shift <= window_mu_shift;
            sample_epsilon <= window_epsilon;
            sample_level <= window_level;
        end
    end

    // Hold the received sample until the slot start after it
    logic sample_clock;

    clock_gate u_sample_gate (
        .clock       (clock),
        .enable      (sample_valid),
        .test_enable (scan_en),
        .gated_clock (sample_clock)
    );

    always_ff @(posedge sample_clock or negedge reset_n) begin
        if (!reset_n) begin
            sample_held <= '0;
        end else begin
            sample_held <= sample_data;
        end
    end

    // Find the delay step of this slot from the old and the new delay
    logic [10:0]           delay_step;
    logic                  shift_active;
    logic                  shift_all;
    logic [STEP_WIDTH-1:0] shift_step;

    assign delay_step = {1'b0, delay} - {1'b0, delay_previous};
    assign shift_active = delay != delay_previous;
    assign shift_all = ($signed(delay_step) >= STEP_LIMIT) || ($signed(delay_step) <= -STEP_LIMIT);
    assign shift_step = delay_step[STEP_WIDTH-1:0];

    // Mark a slot whose window power can follow from the last one
    // The window of the slot before slides by one sample when the delay held in the slot before that
    // and the taps stay. The running sum leaves out the regularization, so a new epsilon needs no
    // full sum. The first slot after reset has no sum to follow.
    logic power_slide;

    always_ff @(posedge slot_clock or negedge reset_n) begin
        if (!reset_n) begin
            power_slide <= 1'b0;
        end else begin
            power_slide <= running & ~shift_active & ~(clear_pending | clear_taps);
        end
    end

    // Rotate the tap positions instead of moving the taps
    // Lane L holds tap (L - offset) mod TAPS. Adding a delay step s to the offset in cycle 1 makes
    // tap k + s the new tap k without moving any data. The lanes whose new tap has no source in
    // the window are cleared in cycle 7.
    logic                   offset_clock;
    logic                   offset_enable;
    logic [INDEX_WIDTH-1:0] offset;
    logic [INDEX_WIDTH+1:0] offset_sum;
    logic [INDEX_WIDTH-1:0] offset_next;

    assign offset_enable = running & (cycle == 4'd1) & shift_active & ~shift_all;
    assign offset_sum = (INDEX_WIDTH+2)'(offset) + (INDEX_WIDTH+2)'($signed(shift_step));

    always_comb begin
        if (offset_sum[INDEX_WIDTH+1]) begin
            offset_next = INDEX_WIDTH'(offset_sum + INDEX_LIMIT);
        end else if ($signed(offset_sum) >= INDEX_LIMIT) begin
            offset_next = INDEX_WIDTH'(offset_sum - INDEX_LIMIT);
        end else begin
            offset_next = offset_sum[INDEX_WIDTH-1:0];
        end
    end

    clock_gate u_offset_gate (
        .clock       (clock),
        .enable      (offset_enable),
        .test_enable (scan_en),
        .gated_clock (offset_clock)
    );

    always_ff @(posedge offset_clock or negedge reset_n) begin
        if (!reset_n) begin
            offset <= '0;
        end else begin
            offset <= offset_next;
        end
    end

    // Decode each lane's window load and position drop from its tap index
    // In cycle 1 the index is still that of the old offset, and the lane's tap leaves the window
    // when its old index minus the step lies outside it.
    logic                   window_parity;
    logic [TAPS-1:0]        sample_load;
    logic [TAPS-1:0]        sample_select_odd;
    logic [TAPS-1:0]        outside;
    logic [TAPS-1:0]        first_position;
    logic [TAPS-1:0]        last_position;

    for (genvar lane = 0; lane < TAPS; lane++) begin : position
        logic [INDEX_WIDTH:0]   distance;
        logic [INDEX_WIDTH:0]   wrapped;
        logic [INDEX_WIDTH-1:0] index;
        logic [INDEX_WIDTH+1:0] destination;
        logic [3:0]             load_cycle;

        assign distance = (INDEX_WIDTH+1)'(lane) - (INDEX_WIDTH+1)'(offset);
        assign wrapped = distance + (INDEX_WIDTH+1)'(TAPS);
        assign index = distance[INDEX_WIDTH] ? wrapped[INDEX_WIDTH-1:0] : distance[INDEX_WIDTH-1:0];
        assign destination = (INDEX_WIDTH+2)'(index) - (INDEX_WIDTH+2)'($signed(shift_step));
        assign outside[lane] = shift_all | destination[INDEX_WIDTH+1] | ($signed(destination) >= INDEX_LIMIT);
        assign load_cycle = 4'd3 + 4'(index >> 1);
        assign sample_select_odd[lane] = index[0] ^ window_parity;
        assign first_position[lane] = index == '0;

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                sample_load[lane] <= 1'b0;
            end else begin
                sample_load[lane] <= running_next & (next_cycle == load_cycle);
            end
        end
    end

    // Mark the dropped lanes of this slot's delay step and of the last one in cycle 1
    // A dropped lane writes zero to its taps in this slot and the next, so neither the update taken
    // before the step nor the one on its previous sample reaches it. Its previous sample is kept.
    logic            drop_clock;
    logic            drop_load;
    logic [TAPS-1:0] drop_now;
    logic [TAPS-1:0] drop_before;
    logic [TAPS-1:0] tap_zero;

    assign drop_load = running & (cycle == 4'd1);

    clock_gate u_drop_gate (
        .clock       (clock),
        .enable      (drop_load),
        .test_enable (scan_en),
        .gated_clock (drop_clock)
    );

    always_ff @(posedge drop_clock or negedge reset_n) begin
        if (!reset_n) begin
            drop_now <= '0;
            drop_before <= '0;
        end else begin
            drop_now <= {TAPS{shift_active}} & outside;
            drop_before <= drop_now;
        end
    end

    // Place position TAPS - 1 in the lane before the one of position 0
    for (genvar lane = 0; lane < TAPS; lane++) begin : wrap
        assign last_position[lane] = first_position[(lane + 1) % TAPS];
    end

    // Decode the lane operations one cycle ahead
    logic product_enable;
    logic multiplicand_tap;
    logic multiplicand_step;
    logic multiplicand_imaginary;
    logic multiplier_current;
    logic multiplier_imaginary;
    logic product_negate;
    logic addend_accumulate;
    logic addend_tap;
    logic addend_imaginary;
    logic tap_write_re;
    logic tap_write_im;
    logic window_advance;
    logic square_enable;
    logic square_imaginary;
    logic [6:0] operands;
    logic [5:0] results;

    // Set the operands of the first stage
    // The bits from the top down are enable, tap, step, imaginary multiplicand, current sample,
    // imaginary multiplier and negate. The cycles without a shared product keep the selects of cycle 2,
    // so the Booth arrays see no operand change that no register takes. The window power products of
    // cycles 3 and 4 are set for each lane below.
    always_comb begin
        case (next_cycle)
            4'd15: operands = 7'b1010000;
            4'd0: operands = 7'b1011010;
            4'd1: operands = 7'b1011000;
            4'd2: operands = 7'b1010011;
            4'd11: operands = 7'b1100100;
            4'd12: operands = 7'b1101111;
            4'd13: operands = 7'b1100110;
            4'd14: operands = 7'b1101100;
            default: operands = 7'b0010011;
        endcase
    end

    // Set the addend of the second stage and the writes
    // The bits from the top down are accumulate, tap, imaginary tap, write the real tap, write the
    // imaginary tap and advance the window.
    always_comb begin
        case (next_cycle)
            4'd0: results = 6'b010000;
            4'd1: results = 6'b100000;
            4'd2: results = 6'b011101;
            4'd3: results = 6'b100000;
            4'd4: results = 6'b000010;
            4'd5: results = 6'b100000;
            4'd13: results = 6'b100000;
            4'd15: results = 6'b100000;
            default: results = 6'b000000;
        endcase
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            product_enable <= 1'b0;
            multiplicand_tap <= 1'b0;
            multiplicand_step <= 1'b0;
            multiplicand_imaginary <= 1'b0;
            multiplier_current <= 1'b0;
            multiplier_imaginary <= 1'b0;
            product_negate <= 1'b0;
            addend_accumulate <= 1'b0;
            addend_tap <= 1'b0;
            addend_imaginary <= 1'b0;
            tap_write_re <= 1'b0;
            tap_write_im <= 1'b0;
            window_advance <= 1'b0;
            square_enable <= 1'b0;
            square_imaginary <= 1'b0;
        end else begin
            product_enable <= operands[6] & running_next;
            multiplicand_tap <= operands[5];
            multiplicand_step <= operands[4];
            multiplicand_imaginary <= operands[3];
            multiplier_current <= operands[2];
            multiplier_imaginary <= operands[1];
            product_negate <= operands[0];
            addend_accumulate <= results[5];
            addend_tap <= results[4];
            addend_imaginary <= results[3];
            tap_write_re <= results[2] & running_next;
            tap_write_im <= results[1] & running_next;
            window_advance <= results[0] & running_next;
            square_enable <= running_next & ((next_cycle == 4'd3) | (next_cycle == 4'd4));
            square_imaginary <= (next_cycle >= 4'd4) & (next_cycle <= 4'd10);
        end
    end

    // Choose the lanes that square their previous sample in cycles 3 and 4
    // A window that slid by one needs only the squares of positions 0 and TAPS - 1, the last one
    // negated. Every lane squares its sample otherwise, and in a slot that takes a delay step,
    // whose positions turn in cycle 1. The choice holds until cycle 10, and the positions do not
    // change after cycle 1.
    logic            square_clock;
    logic            square_load;
    logic            power_mode;
    logic            power_running;
    logic            square_window;
    logic [TAPS-1:0] square;
    logic [TAPS-1:0] square_negate;

    assign square_load = running_next & ((next_cycle == 4'd3) | (next_cycle == 4'd11));
    assign power_mode = power_slide & ~shift_active;

    clock_gate u_square_gate (
        .clock       (clock),
        .enable      (square_load),
        .test_enable (scan_en),
        .gated_clock (square_clock)
    );

    always_ff @(posedge square_clock or negedge reset_n) begin
        if (!reset_n) begin
            power_running <= 1'b0;
            square_window <= 1'b0;
        end else begin
            power_running <= power_mode;
            square_window <= next_cycle == 4'd3;
        end
    end

    assign square = {TAPS{square_window}} & (~{TAPS{power_running}} | first_position | last_position);
    assign square_negate = {TAPS{power_running}} & last_position;

    // Read the window of the next sample and write the output sample
    logic        write_request;
    logic [31:0] window_even;
    logic [31:0] window_odd;

    assign write_request = outputs_valid & (cycle == 4'd8);

    reference_buffer #(
        .TAPS (TAPS)
    ) u_buffer (
        .clock         (clock),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .read_start    (slot_start),
        .delay         (delay_next),
        .write_request (write_request),
        .write_data    (cleaned_data),
        .window_parity (window_parity),
        .window_even   (window_even),
        .window_odd    (window_odd)
    );

    assign tap_zero = drop_now | drop_before | {TAPS{clear_active}};

    // Run the lanes
    logic [15:0] step_re;
    logic [15:0] step_im;
    logic [32:0] lane_result [TAPS];
    logic [TAPS-1:0][31:0] lane_previous;

    for (genvar lane = 0; lane < TAPS; lane++) begin : lanes
        canceller_lane u_lane (
            .clock                  (clock),
            .reset_n                (reset_n),
            .scan_en                (scan_en),
            .sample_even            (window_even),
            .sample_odd             (window_odd),
            .sample_load            (sample_load[lane]),
            .sample_select_odd      (sample_select_odd[lane]),
            .window_advance         (window_advance),
            .product_enable         (product_enable),
            .multiplicand_tap       (multiplicand_tap),
            .multiplicand_step      (multiplicand_step),
            .multiplicand_imaginary (multiplicand_imaginary),
            .multiplier_current     (multiplier_current),
            .multiplier_imaginary   (multiplier_imaginary),
            .product_negate         (product_negate),
            .square                 (square[lane]),
            .square_enable          (square_enable),
            .square_imaginary       (square_imaginary),
            .square_negate          (square_negate[lane]),
            .addend_accumulate      (addend_accumulate),
            .addend_tap             (addend_tap),
            .addend_imaginary       (addend_imaginary),
            .step_re                (step_re),
            .step_im                (step_im),
            .tap_write_re           (tap_write_re),
            .tap_write_im           (tap_write_im),
            .tap_zero               (tap_zero[lane]),
            .previous_sample        (lane_previous[lane]),
            .result                 (lane_result[lane])
        );
    end

    // Sum the lane results with the power offset in a carry-save tree
    // Each lane row keeps an inverted sign bit instead of a sign extension. The last row adds
    // minus TAPS times 2^32 to restore the sum, and the regularization when the power is summed.
    // Cycle 6 sums the power P' of the window and cycle 7 the running sum of its first TAPS - 1
    // positions. A lane left out of a sum gives a zero row. When the power follows from the
    // running sum, lane 0 gives the running sum as its row instead, or lane 2 when lane 0 holds
    // position 0 or TAPS - 1. Those two positions sit in adjacent lanes, so lanes 0 and 2 never
    // hold both. The running sum's row lacks the 2^32 of an inverted sign bit, so the last row
    // adds it back.
    localparam logic [SUM_WIDTH-1:0] SIGN_OFFSET = SUM_WIDTH'(-(longint'(TAPS) <<< 32));
    localparam logic [SUM_WIDTH-1:0] FOLLOW_OFFSET = SUM_WIDTH'(-(longint'(TAPS - 1) <<< 32));

    if (TAPS < 4) begin : spare_check
        $error("canceller_core: the running sum needs a lane outside positions 0 and TAPS - 1");
    end

    logic                 tree_power;
    logic                 power_sum;
    logic                 power_follow;
    logic [SUM_WIDTH-1:0] power_offset;
    logic [SUM_WIDTH-3:0] running_sum;
    logic [TAPS-1:0]      spare;
    logic                 last_kept;
    logic [TAPS-1:0]      lane_kept;
    logic [TAPS-1:0]      lane_sum;
    logic [SUM_WIDTH-1:0] tree_rows [TAPS+1];

    assign power_sum = (cycle == 4'd6) | (cycle == 4'd7);
    assign power_follow = power_sum & power_running;

    // Pick the lane that carries the running sum
    always_comb begin
        spare = '0;
        spare[0] = ~(first_position[0] | last_position[0]);
        spare[2] = ~spare[0];
    end

    // Keep position 0 in every sum and position TAPS - 1 in every sum but P' of a window that
    // follows and S of a window summed in full
    assign last_kept = ~(((cycle == 4'd6) & power_running) | ((cycle == 4'd7) & ~power_running));

    for (genvar lane = 0; lane < TAPS; lane++) begin : extend
        assign lane_kept[lane] = first_position[lane] | (last_position[lane] ? last_kept : ~power_follow);

        if (lane == 0 || lane == 2) begin : carrier
            assign lane_sum[lane] = power_follow & spare[lane];
            assign tree_rows[lane] = lane_sum[lane] ? SUM_WIDTH'(running_sum)
                                                    : SUM_WIDTH'({~(lane_result[lane][32] & lane_kept[lane]),
                                                                  lane_result[lane][31:0] & {32{lane_kept[lane]}}});
        end else begin : plain
            assign lane_sum[lane] = 1'b0;
            assign tree_rows[lane] = SUM_WIDTH'({~(lane_result[lane][32] & lane_kept[lane]),
                                                 lane_result[lane][31:0] & {32{lane_kept[lane]}}});
        end
    end

    assign tree_power = cycle == 4'd6;
    assign power_offset = tree_power ? SUM_WIDTH'({sample_epsilon, 16'h0100}) : '0;
    assign tree_rows[TAPS] = (power_follow ? FOLLOW_OFFSET : SIGN_OFFSET) | power_offset;

    for (genvar level = 0; level < TREE_LEVELS; level++) begin : tree_level
        localparam int ROWS = rows_at_level(level);
        localparam int GROUPS = ROWS / 3;
        localparam int LEFT = ROWS % 3;

        logic [SUM_WIDTH-1:0] row [ROWS];
        logic [SUM_WIDTH-1:0] reduced [2*GROUPS+LEFT];

        if (level == 0) begin : first
            assign row = tree_rows;
        end else begin : later
            assign row = tree_level[level-1].reduced;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : adder
            logic [SUM_WIDTH-1:0] first_row;
            logic [SUM_WIDTH-1:0] second_row;
            logic [SUM_WIDTH-1:0] third_row;
            logic [SUM_WIDTH-1:0] majority;

            assign first_row = row[3*group];
            assign second_row = row[3*group+1];
            assign third_row = row[3*group+2];
            assign reduced[2*group] = first_row ^ second_row ^ third_row;
            assign majority = (first_row & second_row) | (first_row & third_row) | (second_row & third_row);
            assign reduced[2*group+1] = majority << 1;
        end

        for (genvar rest = 0; rest < LEFT; rest++) begin : pass
            assign reduced[2*GROUPS+rest] = row[3*GROUPS+rest];
        end
    end

    // Register the two rows of the tree, then add them
    logic                 tree_load;
    logic                 total_load;
    logic                 tree_clock;
    logic                 total_clock;
    logic [SUM_WIDTH-1:0] tree_sum;
    logic [SUM_WIDTH-1:0] tree_carry;
    logic [SUM_WIDTH-1:0] tree_total;
    logic [SUM_WIDTH-1:0] total;

    assign tree_load = running & ((cycle == 4'd6) | (cycle == 4'd7) | (cycle == 4'd14) | (cycle == 4'd0));
    assign total_load = running & ((cycle == 4'd7) | (cycle == 4'd15) | (cycle == 4'd1));

    clock_gate u_tree_gate (
        .clock       (clock),
        .enable      (tree_load),
        .test_enable (scan_en),
        .gated_clock (tree_clock)
    );

    always_ff @(posedge tree_clock or negedge reset_n) begin
        if (!reset_n) begin
            tree_sum <= '0;
            tree_carry <= '0;
        end else begin
            tree_sum <= tree_level[TREE_LEVELS-1].reduced[0];
            tree_carry <= tree_level[TREE_LEVELS-1].reduced[1];
        end
    end

    assign tree_total = tree_sum + tree_carry;

    clock_gate u_total_gate (
        .clock       (clock),
        .enable      (total_load),
        .test_enable (scan_en),
        .gated_clock (total_clock)
    );

    always_ff @(posedge total_clock or negedge reset_n) begin
        if (!reset_n) begin
            total <= '0;
        end else begin
            total <= tree_total;
        end
    end

    // Keep the running sum of the first TAPS - 1 positions in cycle 8
    logic running_clock;
    logic running_load;

    assign running_load = running & (cycle == 4'd8);

    clock_gate u_running_gate (
        .clock       (clock),
        .enable      (running_load),
        .test_enable (scan_en),
        .gated_clock (running_clock)
    );

    always_ff @(posedge running_clock or negedge reset_n) begin
        if (!reset_n) begin
            running_sum <= '0;
        end else begin
            running_sum <= tree_total[SUM_WIDTH-3:0];
        end
    end

    // Form the error from the estimate, real part in cycle 1 and imaginary part in cycle 2
    // The estimate is floor(acc / 2^14) plus bit 13 of acc, so d minus it is d plus the inverted
    // floor plus the inverted bit 13, in one adder.
    logic                  error_clock_re;
    logic                  error_clock_im;
    logic                  error_load_re;
    logic                  error_load_im;
    logic                  error_imaginary;
    logic [15:0]           received_part;
    logic [SUM_WIDTH-14:0] estimate_inverted;
    logic                  estimate_carry;
    logic [SUM_WIDTH-14:0] difference;
    logic [15:0]           error_value;
    logic [15:0]           error_re;
    logic [15:0]           error_im;

    assign error_load_re = running & (cycle == 4'd1);
    assign error_load_im = running & (cycle == 4'd2);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            error_imaginary <= 1'b0;
        end else begin
            error_imaginary <= next_cycle == 4'd2;
        end
    end

    assign received_part = error_imaginary ? received_data[15:0] : received_data[31:16];
    assign estimate_inverted = sample_cancel ? ~{total[SUM_WIDTH-1], total[SUM_WIDTH-1:14]} : '0;
    assign estimate_carry = sample_cancel & ~total[13];

    always_comb begin
        difference = (SUM_WIDTH-13)'($signed(received_part)) + estimate_inverted;
        difference = difference + (SUM_WIDTH-13)'(estimate_carry);
        if (difference[SUM_WIDTH-14:15] == '0 || difference[SUM_WIDTH-14:15] == '1) begin
            error_value = difference[15:0];
        end else begin
            error_value = {difference[SUM_WIDTH-14], {15{~difference[SUM_WIDTH-14]}}};
        end
    end

    clock_gate u_error_gate_re (
        .clock       (clock),
        .enable      (error_load_re),
        .test_enable (scan_en),
        .gated_clock (error_clock_re)
    );

    clock_gate u_error_gate_im (
        .clock       (clock),
        .enable      (error_load_im),
        .test_enable (scan_en),
        .gated_clock (error_clock_im)
    );

    always_ff @(posedge error_clock_re or negedge reset_n) begin
        if (!reset_n) begin
            error_re <= '0;
        end else begin
            error_re <= error_value;
        end
    end

    always_ff @(posedge error_clock_im or negedge reset_n) begin
        if (!reset_n) begin
            error_im <= '0;
        end else begin
            error_im <= error_value;
        end
    end

    // Add the pilot to the error to form the output
    logic [11:0] pilot_amplitude;
    logic [12:0] pilot_re;
    logic [12:0] pilot_im;
    logic [16:0] output_re;
    logic [16:0] output_im;
    logic [15:0] cleaned_re;
    logic [15:0] cleaned_im;

    assign pilot_amplitude = {sample_level, 4'd0};
    assign pilot_re = !sample_pilot ? '0 : pilot_latched[1] ? -{1'b0, pilot_amplitude} : {1'b0, pilot_amplitude};
    assign pilot_im = !sample_pilot ? '0 : pilot_latched[0] ? -{1'b0, pilot_amplitude} : {1'b0, pilot_amplitude};
    assign output_re = 17'($signed(error_re)) + 17'($signed(pilot_re));
    assign output_im = 17'($signed(error_im)) + 17'($signed(pilot_im));
    assign cleaned_re = (output_re[16] == output_re[15]) ? output_re[15:0] : {output_re[16], {15{~output_re[16]}}};
    assign cleaned_im = (output_im[16] == output_im[15]) ? output_im[15:0] : {output_im[16], {15{~output_im[16]}}};
    assign cleaned_data = {cleaned_re, cleaned_im};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= outputs_valid & (next_cycle == 4'd3);
        end
    end

    // Find the leading one of the regularized power in cycle 8
    logic       exponent_clock;
    logic       exponent_load;
    logic [5:0] leading_one;
    logic [5:0] power_exponent;

    assign exponent_load = running & (cycle == 4'd8);

    always_comb begin
        leading_one = 6'd8;
        for (int place = 9; place < SUM_WIDTH - 1; place++) begin
            if (total[place]) begin
                leading_one = 6'(place);
            end
        end
    end

    clock_gate u_exponent_gate (
        .clock       (clock),
        .enable      (exponent_load),
        .test_enable (scan_en),
        .gated_clock (exponent_clock)
    );

    always_ff @(posedge exponent_clock or negedge reset_n) begin
        if (!reset_n) begin
            power_exponent <= 6'd8;
        end else begin
            power_exponent <= leading_one;
        end
    end

    // Normalize the power to its mantissa and set the step shift in cycle 9
    // The shift register holds a + 6, where a = p + mu_shift - 14, so that it is never negative.
    logic                 mantissa_clock;
    logic                 mantissa_load;
    logic [SUM_WIDTH-2:0] normalized;
    logic [7:0]           mantissa;
    logic [5:0]           step_shift;

    assign mantissa_load = running & (cycle == 4'd9);
    assign normalized = total[SUM_WIDTH-2:0] >> (power_exponent - 6'd8);

    clock_gate u_mantissa_gate (
        .clock       (clock),
        .enable      (mantissa_load),
        .test_enable (scan_en),
        .gated_clock (mantissa_clock)
    );

    always_ff @(posedge mantissa_clock or negedge reset_n) begin
        if (!reset_n) begin
            mantissa <= '0;
            step_shift <= '0;
        end else begin
            mantissa <= normalized[7:0];
            step_shift <= power_exponent + 6'(sample_mu_shift) - 6'd8;
        end
    end

    // Look up the reciprocal in cycle 10
    logic        reciprocal_clock;
    logic        reciprocal_load;
    logic [15:0] table_value;
    logic [15:0] reciprocal;

    assign reciprocal_load = running & (cycle == 4'd10);

    reciprocal_table u_reciprocal_table (
        .mantissa   (mantissa),
        .reciprocal (table_value)
    );

    clock_gate u_reciprocal_gate (
        .clock       (clock),
        .enable      (reciprocal_load),
        .test_enable (scan_en),
        .gated_clock (reciprocal_clock)
    );

    always_ff @(posedge reciprocal_clock or negedge reset_n) begin
        if (!reset_n) begin
            reciprocal <= '0;
        end else begin
            reciprocal <= table_value;
        end
    end

    // Multiply the error by the reciprocal, real part from cycle 11 and imaginary part from cycle 12
    // The reciprocal is above 2^15, so the multiplier takes it as the signed value rcp - 2^16 and
    // the final adder adds the error times 2^16 back.
    logic        step_product_enable;
    logic [15:0] step_multiplier;
    logic [15:0] step_addend_error;
    logic [33:0] step_addend;
    logic [33:0] step_product;

    assign step_product_enable = running & ((cycle == 4'd11) | (cycle == 4'd12));
    assign step_multiplier = (cycle == 4'd11) ? error_re : error_im;
    assign step_addend_error = (cycle == 4'd12) ? error_re : error_im;
    assign step_addend = {{2{step_addend_error[15]}}, step_addend_error, 16'd0};

    lane_multiplier u_step_multiplier (
        .clock        (clock),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .enable       (step_product_enable),
        .multiplicand (reciprocal),
        .multiplier   (step_multiplier),
        .negate       (1'b0),
        .addend       (step_addend),
        .result       (step_product)
    );

    // Shift the product by 1 - a in cycles 13 and 14 and mark where the rounded step saturates
    // The kept value is floor(v * 2^(1 - a)). Adding one and halving it gives the rounding shift by
    // a for every a, and its low 17 bits suffice once both saturation marks are known.
    logic        scaled_clock;
    logic        scaled_load;
    logic [38:0] scaled_full;
    logic [16:0] scaled;
    logic        scaled_high;
    logic        scaled_low;

    assign scaled_load = running & ((cycle == 4'd13) | (cycle == 4'd14));
    assign scaled_full = $signed({step_product[31:0], 7'd0}) >>> step_shift;

    clock_gate u_scaled_gate (
        .clock       (clock),
        .enable      (scaled_load),
        .test_enable (scan_en),
        .gated_clock (scaled_clock)
    );

    always_ff @(posedge scaled_clock or negedge reset_n) begin
        if (!reset_n) begin
            scaled <= '0;
            scaled_high <= 1'b0;
            scaled_low <= 1'b0;
        end else begin
            scaled <= scaled_full[16:0];
            scaled_high <= $signed(scaled_full) > $signed(39'd65534);
            scaled_low <= $signed(scaled_full) < -$signed(39'd65537);
        end
    end

    // Round and saturate the step, real part in cycle 14 and imaginary part in cycle 15
    logic        step_clock_re;
    logic        step_clock_im;
    logic        step_load_re;
    logic        step_load_im;
    logic [16:0] rounded;
    logic [15:0] step_value;

    assign step_load_re = running & (cycle == 4'd14);
    assign step_load_im = running & (cycle == 4'd15);
    assign rounded = scaled + 17'd1;

    always_comb begin
        if (!sample_adapt || !outputs_valid) begin
            step_value = '0;
        end else if (scaled_high) begin
            step_value = 16'h7FFF;
        end else if (scaled_low) begin
            step_value = 16'h8000;
        end else begin
            step_value = rounded[16:1];
        end
    end

    clock_gate u_step_gate_re (
        .clock       (clock),
        .enable      (step_load_re),
        .test_enable (scan_en),
        .gated_clock (step_clock_re)
    );

    clock_gate u_step_gate_im (
        .clock       (clock),
        .enable      (step_load_im),
        .test_enable (scan_en),
        .gated_clock (step_clock_im)
    );

    always_ff @(posedge step_clock_re or negedge reset_n) begin
        if (!reset_n) begin
            step_re <= '0;
        end else begin
            step_re <= step_value;
        end
    end

    always_ff @(posedge step_clock_im or negedge reset_n) begin
        if (!reset_n) begin
            step_im <= '0;
        end else begin
            step_im <= step_value;
        end
    end

    // Check that slot starts come every 16 cycles once running
    property slot_period;
        @(posedge clock) disable iff (!reset_n) running |-> (slot_start == (cycle == 4'd0));
    endproperty

    assert property (slot_period);

    // Check the power of every slot against the sum of the squares of the lanes' previous samples
    // The tree's rows of cycle 6 are summed in cycle 7, before a delay step clears any lane.
    function automatic logic [SUM_WIDTH-1:0] window_power(input logic [TAPS-1:0][31:0] samples,
                                                          input logic [7:0] regularization);
        logic signed [15:0] part_re;
        logic signed [15:0] part_im;
        logic signed [31:0] square_re;
        logic signed [31:0] square_im;
        logic [SUM_WIDTH-1:0] sum;

        sum = SUM_WIDTH'({regularization, 16'h0100});
        for (int k = 0; k < TAPS; k++) begin
            part_re = samples[k][31:16];
            part_im = samples[k][15:0];
            square_re = part_re * part_re;
            square_im = part_im * part_im;
            sum = sum + SUM_WIDTH'(unsigned'(square_re)) + SUM_WIDTH'(unsigned'(square_im));
        end
        return sum;
    endfunction

    property power_sum_direct;
        @(posedge clock) disable iff (!reset_n)
            running & (cycle == 4'd7) |-> (tree_total == window_power(lane_previous, sample_epsilon));
    endproperty

    assert property (power_sum_direct);

endmodule
