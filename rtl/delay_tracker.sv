// Delay tracker and decision

module delay_tracker (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic [3:0]  slot_cycle,
    input  logic        abort,
    input  logic        done,
    input  logic [23:0] peak_magnitude,
    input  logic [23:0] left_magnitude,
    input  logic [23:0] right_magnitude,
    input  logic [10:0] peak_lag,
    input  logic [32:0] magnitude_sum,
    input  logic [4:0]  peak_groups,
    input  logic        direct_mode,
    input  logic [7:0]  threshold,
    input  logic [7:0]  lead,
    input  logic [7:0]  hysteresis,
    input  logic [7:0]  move_limit,
    input  logic [3:0]  track_shift,
    input  logic        direct_load,
    input  logic [9:0]  direct_value,
    output logic        delay_load,
    output logic [9:0]  delay_value,
    output logic [15:0] tracked_delay,
    output logic [15:0] measured_delay,
    output logic [7:0]  search_count,
    output logic [2:0]  tracker_state,
    output logic        weak_peak,
    output logic        delay_commanded
);

    logic [8:1]         stage;
    logic [24:0]        divisor;
    logic               negative;
    logic [25:0]        remainder;
    logic [3:0]         quotient;
    logic [29:0]        peak_times_groups;
    logic [14:0]        lag_scaled;
    logic signed [17:0] tracked_base;
    logic signed [17:0] candidate_base;
    logic [7:0]         kept_threshold;
    logic [7:0]         kept_lead;
    logic [7:0]         kept_hysteresis;
    logic [7:0]         kept_move_limit;
    logic [3:0]         kept_track_shift;
    logic               kept_direct_mode;
    logic [36:0]        product_low;
    logic [36:0]        product_high;
    logic [15:0]        measured_next;
    logic signed [17:0] tracked_offset;
    logic signed [17:0] candidate_offset;
    logic               accepted_next;
    logic               tracked_valid;
    logic [15:0]        candidate;
    logic               candidate_held;
    logic               accepted;
    logic signed [17:0] decision_offset;
    logic signed [13:0] decision_target;
    logic               pending;
    logic [9:0]         pending_value;
    logic [26:0]        trial;
    logic [3:0]         fraction_size;
    logic signed [17:0] fraction;
    logic [5:0]         group_total;
    logic signed [41:0] acceptance_margin;
    logic               within_move;
    logic               within_candidate;
    logic signed [17:0] tracked_step;
    logic [8:0]         decision_margin;
    logic               far;
    logic [9:0]         limited_target;
    logic               command;
    logic               tracker_load;
    logic               direct_command;
    logic               setup_clock;
    logic               division_clock;
    logic               parameter_clock;
    logic               product_clock;
    logic               result_clock;
    logic               tracker_clock;
    logic               decision_clock;
    logic               pending_clock;
    logic               delay_clock;

    // Finishing stages
    // The peak tracker holds its results for at least 32 slots after done, so the stages read them in place.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage <= 8'd0;
        end else begin
            stage <= abort ? 8'd0 : {stage[7:1], done};
        end
    end

    // Interpolation terms and offsets
    assign group_total = {1'b0, peak_groups} + 6'd1;

    clock_gate u_setup_gate (
        .clock       (clock),
        .enable      (done),
        .test_enable (scan_en),
        .gated_clock (setup_clock)
    );

    always_ff @(posedge setup_clock or negedge reset_n) begin
        if (!reset_n) begin
            divisor <= 25'd0;
            negative <= 1'b0;
            peak_times_groups <= 30'd0;
            lag_scaled <= 15'd0;
            tracked_base <= 18'sd0;
            candidate_base <= 18'sd0;
        end else begin
            divisor <= {peak_magnitude, 1'b0} - {1'b0, left_magnitude} - {1'b0, right_magnitude};
            negative <= (right_magnitude < left_magnitude);
            peak_times_groups <= peak_magnitude * group_total;
            lag_scaled <= {peak_lag, 4'b0000};
            tracked_base <= $signed({3'b000, peak_lag, 4'b0000}) - $signed({2'b00, tracked_delay});
            candidate_base <= $signed({3'b000, peak_lag, 4'b0000}) - $signed({2'b00, candidate});
        end
    end

    // Divide one bit a cycle
    // The quotient is 8 |mr - ml| / (2 mp - ml - mr). The numerator never exceeds the divisor, so four bits hold it.
    always_comb begin
        trial = {1'b0, remainder} - {2'b00, divisor};
    end

    clock_gate u_division_gate (
        .clock       (clock),
        .enable      (done | (stage[4:1] != 4'd0)),
        .test_enable (scan_en),
        .gated_clock (division_clock)
    );

    always_ff @(posedge division_clock or negedge reset_n) begin
        if (!reset_n) begin
            remainder <= 26'd0;
            quotient <= 4'd0;
        end else if (done) begin
            remainder <= (right_magnitude < left_magnitude) ? {2'b00, left_magnitude - right_magnitude}
                                                            : {2'b00, right_magnitude - left_magnitude};
            quotient <= 4'd0;
        end else begin
            remainder <= {trial[26] ? remainder[24:0] : trial[24:0], 1'b0};
            quotient <= {quotient[2:0], ~trial[26]};
        end
    end

    // Tracking registers of this search
    clock_gate u_parameter_gate (
        .clock       (clock),
        .enable      (stage[3]),
        .test_enable (scan_en),
        .gated_clock (parameter_clock)
    );

    always_ff @(posedge parameter_clock or negedge reset_n) begin
        if (!reset_n) begin
            kept_threshold <= 8'd0;
            kept_lead <= 8'd0;
            kept_hysteresis <= 8'd0;
            kept_move_limit <= 8'd0;
            kept_track_shift <= 4'd0;
            kept_direct_mode <= 1'b0;
        end else begin
            kept_threshold <= threshold;
            kept_lead <= lead;
            kept_hysteresis <= hysteresis;
            kept_move_limit <= move_limit;
            kept_track_shift <= track_shift;
            kept_direct_mode <= direct_mode;
        end
    end

    // Multiply threshold and sum
    clock_gate u_product_gate (
        .clock       (clock),
        .enable      (stage[4]),
        .test_enable (scan_en),
        .gated_clock (product_clock)
    );

    always_ff @(posedge product_clock or negedge reset_n) begin
        if (!reset_n) begin
            product_low <= 37'd0;
            product_high <= 37'd0;
        end else begin
            product_low <= magnitude_sum * kept_threshold[3:0];
            product_high <= magnitude_sum * kept_threshold[7:4];
        end
    end

    // Fraction, measured delay and acceptance
    // The fraction needs no limit to 8 and M no clamp at 0. The numerator never exceeds the divisor, and at lag 0
    // the left neighbour lies outside the search, so the fraction is not negative there.
    always_comb begin
        fraction_size = (divisor == 25'd0) ? 4'd0 : quotient;
        fraction = negative ? -$signed({14'd0, fraction_size}) : $signed({14'd0, fraction_size});
        acceptance_margin = $signed({6'd0, peak_times_groups, 6'd0}) - $signed({1'b0, product_high, 4'd0})
                            - $signed({5'd0, product_low});
    end

    clock_gate u_result_gate (
        .clock       (clock),
        .enable      (stage[5]),
        .test_enable (scan_en),
        .gated_clock (result_clock)
    );

    always_ff @(posedge result_clock or negedge reset_n) begin
        if (!reset_n) begin
            measured_next <= 16'd0;
            tracked_offset <= 18'sd0;
            candidate_offset <= 18'sd0;
            accepted_next <= 1'b0;
        end else begin
            measured_next <= 16'($signed({3'b000, lag_scaled}) + fraction);
            tracked_offset <= tracked_base + fraction;
            candidate_offset <= candidate_base + fraction;
            accepted_next <= (acceptance_margin >= 42'sd0) & (peak_times_groups != 30'd0);
        end
    end

    // Tracking rules
    always_comb begin
        within_move = tracked_valid & (tracked_offset <= $signed({10'd0, kept_move_limit}))
                      & (tracked_offset >= -$signed({10'd0, kept_move_limit}));
        within_candidate = candidate_held & (candidate_offset <= 18'sd16) & (candidate_offset >= -18'sd16);
        tracked_step = $signed({2'b00, tracked_delay}) + (tracked_offset >>> kept_track_shift);
    end

    clock_gate u_tracker_gate (
        .clock       (clock),
        .enable      (stage[6]),
        .test_enable (scan_en),
        .gated_clock (tracker_clock)
    );

    always_ff @(posedge tracker_clock or negedge reset_n) begin
        if (!reset_n) begin
            tracked_delay <= 16'd0;
            tracked_valid <= 1'b0;
            candidate <= 16'd0;
            candidate_held <= 1'b0;
            accepted <= 1'b0;
            measured_delay <= 16'd0;
            search_count <= 8'd0;
        end else begin
            if (!accepted_next) begin
                candidate_held <= 1'b0;
            end else if (within_move) begin
                tracked_delay <= tracked_step[15:0];
                candidate_held <= 1'b0;
            end else if (within_candidate) begin
                tracked_delay <= measured_next;
                tracked_valid <= 1'b1;
                candidate_held <= 1'b0;
            end else begin
                candidate <= measured_next;
                candidate_held <= 1'b1;
            end
            accepted <= accepted_next;
            measured_delay <= measured_next;
            search_count <= search_count + 8'd1;
        end
    end

    // Measure distance and target
    clock_gate u_decision_gate (
        .clock       (clock),
        .enable      (stage[7]),
        .test_enable (scan_en),
        .gated_clock (decision_clock)
    );

    always_ff @(posedge decision_clock or negedge reset_n) begin
        if (!reset_n) begin
            decision_offset <= 18'sd0;
            decision_target <= 14'sd0;
        end else begin
            decision_offset <= $signed({2'b00, tracked_delay}) - $signed({4'd0, delay_value, 4'd0})
                               - $signed({6'd0, kept_lead, 4'd0});
            decision_target <= $signed({2'b00, tracked_delay[15:4]}) + $signed({13'd0, tracked_delay[3]})
                               - $signed({6'd0, kept_lead});
        end
    end

    // Decide on the command
    always_comb begin
        decision_margin = {1'b0, kept_hysteresis} + 9'd8;
        far = (decision_offset > $signed({9'd0, decision_margin}))
              | (decision_offset < -$signed({9'd0, decision_margin}));
        if (decision_target < 14'sd0) begin
            limited_target = 10'd0;
        end else if (decision_target > 14'sd1023) begin
            limited_target = 10'd1023;
        end else begin
            limited_target = decision_target[9:0];
        end
        command = accepted & tracked_valid & ~kept_direct_mode & far & (limited_target != delay_value);
    end

    clock_gate u_pending_gate (
        .clock       (clock),
        .enable      (stage[8]),
        .test_enable (scan_en),
        .gated_clock (pending_clock)
    );

    always_ff @(posedge pending_clock or negedge reset_n) begin
        if (!reset_n) begin
            pending_value <= 10'd0;
        end else begin
            pending_value <= limited_target;
        end
    end

    // Decision register
    // A tracking decision waits for cycle 8 of its slot, and a direct command goes out in the next cycle.
    always_comb begin
        tracker_load = pending & (slot_cycle == 4'd7);
        direct_command = direct_load & direct_mode;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pending <= 1'b0;
            delay_load <= 1'b0;
            weak_peak <= 1'b0;
        end else begin
            pending <= ~abort & (stage[8] ? command : pending & ~tracker_load & ~direct_command);
            delay_load <= tracker_load | direct_command;
            weak_peak <= stage[6] & ~accepted_next;
        end
    end

    clock_gate u_delay_gate (
        .clock       (clock),
        .enable      (tracker_load | direct_command),
        .test_enable (scan_en),
        .gated_clock (delay_clock)
    );

    always_ff @(posedge delay_clock or negedge reset_n) begin
        if (!reset_n) begin
            delay_value <= 10'd2;
        end else begin
            delay_value <= direct_command ? direct_value : pending_value;
        end
    end

    assign delay_commanded = delay_load;
    assign tracker_state = {accepted, candidate_held, tracked_valid};

    // Parameters taken in cycle 15
    assert property (@(posedge clock) disable iff (!reset_n) stage[3] & ~abort |-> (slot_cycle == 4'd15));

    // Fraction within its limits
    assert property (@(posedge clock) disable iff (!reset_n) stage[5] & (divisor != 25'd0) |-> (quotient <= 4'd8));
    assert property (@(posedge clock) disable iff (!reset_n) stage[5] & (lag_scaled == 15'd0) |-> ~negative);

endmodule
