// Correlation peak tracker

module peak_tracker (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        abort,
    input  logic        stream_valid,
    input  logic        stream_first,
    input  logic        stream_last,
    input  logic [10:0] stream_lag,
    input  logic [4:0]  stream_groups,
    input  logic [47:0] stream_even,
    input  logic [47:0] stream_odd,
    output logic        done,
    output logic [23:0] peak_magnitude,
    output logic [23:0] left_magnitude,
    output logic [23:0] right_magnitude,
    output logic [10:0] peak_lag,
    output logic [32:0] magnitude_sum,
    output logic [4:0]  peak_groups
);

    logic        absolute_valid;
    logic        absolute_first;
    logic        absolute_last;
    logic [10:0] absolute_lag;
    logic [4:0]  absolute_groups;
    logic [23:0] even_real;
    logic [23:0] even_imaginary;
    logic [23:0] odd_real;
    logic [23:0] odd_imaginary;
    logic        magnitude_valid;
    logic        magnitude_first;
    logic        magnitude_last;
    logic [10:0] magnitude_lag;
    logic [4:0]  magnitude_groups;
    logic [23:0] even_magnitude;
    logic [23:0] odd_magnitude;
    logic [23:0] previous_magnitude;
    logic        right_pending;
    logic        even_above;
    logic        odd_above;
    logic        odd_above_even;
    logic        even_wins;
    logic        odd_wins;
    logic [23:0] left_of_even;
    logic        absolute_clock;
    logic        magnitude_clock;
    logic        peak_clock;

    // Take the absolute value
    function automatic logic [23:0] absolute(input logic [23:0] value);
        absolute = value[23] ? 24'd0 - value : value;
    endfunction

    // Add half the smaller part
    function automatic logic [23:0] magnitude(input logic [23:0] real_part, input logic [23:0] imaginary_part);
        logic [23:0] real_larger;
        logic [23:0] imaginary_larger;
        real_larger = real_part + {1'b0, imaginary_part[23:1]};
        imaginary_larger = imaginary_part + {1'b0, real_part[23:1]};
        magnitude = (real_part >= imaginary_part) ? real_larger : imaginary_larger;
    endfunction

    // Valid flags
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            absolute_valid <= 1'b0;
            magnitude_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            absolute_valid <= stream_valid & ~abort;
            magnitude_valid <= absolute_valid & ~abort;
            done <= magnitude_valid & magnitude_last & ~abort;
        end
    end

    // Absolute values
    clock_gate u_absolute_gate (
        .clock       (clock),
        .enable      (stream_valid),
        .test_enable (scan_en),
        .gated_clock (absolute_clock)
    );

    always_ff @(posedge absolute_clock or negedge reset_n) begin
        if (!reset_n) begin
            absolute_first <= 1'b0;
            absolute_last <= 1'b0;
            absolute_lag <= 11'd0;
            absolute_groups <= 5'd0;
            even_real <= 24'd0;
            even_imaginary <= 24'd0;
            odd_real <= 24'd0;
            odd_imaginary <= 24'd0;
        end else begin
            absolute_first <= stream_first;
            absolute_last <= stream_last;
            absolute_lag <= stream_lag;
            absolute_groups <= stream_groups;
            even_real <= absolute(stream_even[47:24]);
            even_imaginary <= absolute(stream_even[23:0]);
            odd_real <= absolute(stream_odd[47:24]);
            odd_imaginary <= absolute(stream_odd[23:0]);
        end
    end

    // Magnitudes
    clock_gate u_magnitude_gate (
        .clock       (clock),
        .enable      (absolute_valid),
        .test_enable (scan_en),
        .gated_clock (magnitude_clock)
    );

    always_ff @(posedge magnitude_clock or negedge reset_n) begin
        if (!reset_n) begin
            magnitude_first <= 1'b0;
            magnitude_last <= 1'b0;
            magnitude_lag <= 11'd0;
            magnitude_groups <= 5'd0;
            even_magnitude <= 24'd0;
            odd_magnitude <= 24'd0;
        end else begin
            magnitude_first <= absolute_first;
            magnitude_last <= absolute_last;
            magnitude_lag <= absolute_lag;
            magnitude_groups <= absolute_groups;
            even_magnitude <= magnitude(even_real, even_imaginary);
            odd_magnitude <= magnitude(odd_real, odd_imaginary);
        end
    end

    // Compare pair and peak
    // The first lag of a search always becomes the peak, so an all-zero search reports index 0.
    always_comb begin
        even_above = magnitude_first | (even_magnitude > peak_magnitude);
        odd_above = magnitude_first | (odd_magnitude > peak_magnitude);
        odd_above_even = (odd_magnitude > even_magnitude);
        even_wins = even_above & ~odd_above_even;
        odd_wins = odd_above & odd_above_even;
        left_of_even = magnitude_first ? 24'd0 : previous_magnitude;
    end

    // Peak, neighbours and sum
    clock_gate u_peak_gate (
        .clock       (clock),
        .enable      (magnitude_valid),
        .test_enable (scan_en),
        .gated_clock (peak_clock)
    );

    always_ff @(posedge peak_clock or negedge reset_n) begin
        if (!reset_n) begin
            peak_magnitude <= 24'd0;
            left_magnitude <= 24'd0;
            right_magnitude <= 24'd0;
            right_pending <= 1'b0;
            previous_magnitude <= 24'd0;
            peak_lag <= 11'd0;
            magnitude_sum <= 33'd0;
            peak_groups <= 5'd0;
        end else begin
            if (even_wins) begin
                peak_magnitude <= even_magnitude;
                left_magnitude <= left_of_even;
                right_magnitude <= odd_magnitude;
                right_pending <= 1'b0;
                peak_lag <= magnitude_lag;
            end else if (odd_wins) begin
                peak_magnitude <= odd_magnitude;
                left_magnitude <= even_magnitude;
                right_magnitude <= 24'd0;
                right_pending <= 1'b1;
                peak_lag <= magnitude_lag + 11'd1;
            end else if (right_pending) begin
                right_magnitude <= even_magnitude;
                right_pending <= 1'b0;
            end
            previous_magnitude <= odd_magnitude;
            magnitude_sum <= (magnitude_first ? 33'd0 : magnitude_sum) + {9'd0, even_magnitude} + {9'd0, odd_magnitude};
            peak_groups <= magnitude_groups;
        end
    end

endmodule
