// Half-band decimating stage

module halfband_stage #(
    parameter int CENTER = 3,
    parameter int SHIFT = 5,
    parameter int SUM_WIDTH = 23,
    parameter int COEFFICIENTS [(CENTER + 1) / 2] = '{-1, 9}
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_quadrature,
    input  logic [15:0] in_data,
    output logic        out_valid,
    output logic        out_quadrature,
    output logic [15:0] out_data
);

    localparam int PAIRS = (CENTER + 1) / 2;
    localparam int ODD_LENGTH = CENTER - 1;
    localparam int EVEN_LENGTH = (CENTER - 1) / 2;
    localparam int CENTER_TAP = (CENTER - 3) / 2;
    localparam int LIMITED_WIDTH = SUM_WIDTH - SHIFT;
    localparam logic signed [SUM_WIDTH-1:0] ROUND_HALF = SUM_WIDTH'(1) <<< (SHIFT - 1);
    localparam logic signed [SUM_WIDTH-1:0] END_COEFFICIENT = SUM_WIDTH'(COEFFICIENTS[0]);
    localparam logic signed [LIMITED_WIDTH-1:0] LIMIT_HIGH = LIMITED_WIDTH'(32767);
    localparam logic signed [LIMITED_WIDTH-1:0] LIMIT_LOW = -LIMITED_WIDTH'(32768);

    // Step the parity after each quadrature sample
    logic parity_clock;
    logic odd_phase;
    logic take_odd;
    logic take_even;

    assign take_odd = in_valid & odd_phase;
    assign take_even = in_valid & ~odd_phase;

    clock_gate u_parity_gate (
        .clock       (clock),
        .enable      (in_valid & in_quadrature),
        .test_enable (scan_en),
        .gated_clock (parity_clock)
    );

    always_ff @(posedge parity_clock or negedge reset_n) begin
        if (!reset_n) begin
            odd_phase <= 1'b0;
        end else begin
            odd_phase <= ~odd_phase;
        end
    end

    // Shift the odd and even samples of each channel
    logic        odd_in_phase_clock;
    logic        odd_quadrature_clock;
    logic        even_in_phase_clock;
    logic        even_quadrature_clock;
    logic [15:0] odd_in_phase [ODD_LENGTH];
    logic [15:0] odd_quadrature [ODD_LENGTH];
    logic [15:0] even_in_phase [EVEN_LENGTH];
    logic [15:0] even_quadrature [EVEN_LENGTH];

    clock_gate u_odd_in_phase_gate (
        .clock       (clock),
        .enable      (take_odd & ~in_quadrature),
        .test_enable (scan_en),
        .gated_clock (odd_in_phase_clock)
    );

    clock_gate u_odd_quadrature_gate (
        .clock       (clock),
        .enable      (take_odd & in_quadrature),
        .test_enable (scan_en),
        .gated_clock (odd_quadrature_clock)
    );

    clock_gate u_even_in_phase_gate (
        .clock       (clock),
        .enable      (take_even & ~in_quadrature),
        .test_enable (scan_en),
        .gated_clock (even_in_phase_clock)
    );

    clock_gate u_even_quadrature_gate (
        .clock       (clock),
        .enable      (take_even & in_quadrature),
        .test_enable (scan_en),
        .gated_clock (even_quadrature_clock)
    );

    always_ff @(posedge odd_in_phase_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int m = 0; m < ODD_LENGTH; m++) begin
                odd_in_phase[m] <= '0;
            end
        end else begin
            odd_in_phase[0] <= in_data;
            for (int m = 1; m < ODD_LENGTH; m++) begin
                odd_in_phase[m] <= odd_in_phase[m-1];
            end
        end
    end

    always_ff @(posedge odd_quadrature_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int m = 0; m < ODD_LENGTH; m++) begin
                odd_quadrature[m] <= '0;
            end
        end else begin
            odd_quadrature[0] <= in_data;
            for (int m = 1; m < ODD_LENGTH; m++) begin
                odd_quadrature[m] <= odd_quadrature[m-1];
            end
        end
    end

    always_ff @(posedge even_in_phase_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int m = 0; m < EVEN_LENGTH; m++) begin
                even_in_phase[m] <= '0;
            end
        end else begin
            even_in_phase[0] <= in_data;
            for (int m = 1; m < EVEN_LENGTH; m++) begin
                even_in_phase[m] <= even_in_phase[m-1];
            end
        end
    end

    always_ff @(posedge even_quadrature_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int m = 0; m < EVEN_LENGTH; m++) begin
                even_quadrature[m] <= '0;
            end
        end else begin
            even_quadrature[0] <= in_data;
            for (int m = 1; m < EVEN_LENGTH; m++) begin
                even_quadrature[m] <= even_quadrature[m-1];
            end
        end
    end

    // Add the symmetric pairs of the next output, without its newest sample
    logic               issue_clock;
    logic               issue_valid;
    logic               issue_quadrature;
    logic signed [15:0] odd_selected [ODD_LENGTH];
    logic signed [16:0] pair_next [PAIRS-1];
    logic signed [16:0] pair_sum [PAIRS-1];
    logic signed [15:0] oldest_sample;
    logic signed [15:0] center_sample;

    always_comb begin
        for (int m = 0; m < ODD_LENGTH; m++) begin
            odd_selected[m] = in_quadrature ? odd_quadrature[m] : odd_in_phase[m];
        end
        pair_next[0] = 17'($signed(in_data)) + 17'(odd_selected[CENTER-3]);
        for (int p = 2; p < PAIRS; p++) begin
            pair_next[p-1] = 17'(odd_selected[p-2]) + 17'(odd_selected[CENTER-2-p]);
        end
    end

    clock_gate u_issue_gate (
        .clock       (clock),
        .enable      (take_odd),
        .test_enable (scan_en),
        .gated_clock (issue_clock)
    );

    always_ff @(posedge issue_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int j = 0; j < PAIRS - 1; j++) begin
                pair_sum[j] <= '0;
            end
            oldest_sample <= '0;
            center_sample <= '0;
            issue_quadrature <= 1'b0;
        end else begin
            for (int j = 0; j < PAIRS - 1; j++) begin
                pair_sum[j] <= pair_next[j];
            end
            oldest_sample <= odd_selected[CENTER-2];
            center_sample <= in_quadrature ? even_quadrature[CENTER_TAP] : even_in_phase[CENTER_TAP];
            issue_quadrature <= in_quadrature;
        end
    end

    // Weight the terms in two groups
    logic                       group_clock;
    logic                       group_valid;
    logic                       group_quadrature;
    logic signed [SUM_WIDTH-1:0] group_first_next;
    logic signed [SUM_WIDTH-1:0] group_second_next;
    logic signed [SUM_WIDTH-1:0] group_first;
    logic signed [SUM_WIDTH-1:0] group_second;

    always_comb begin
        group_first_next = (SUM_WIDTH'(center_sample) <<< (SHIFT - 1)) + ROUND_HALF;
        group_second_next = SUM_WIDTH'(oldest_sample) * END_COEFFICIENT;
        for (int p = 1; p < PAIRS; p++) begin
            if (p % 2 == 1) begin
                group_first_next = group_first_next + SUM_WIDTH'(pair_sum[p-1]) * SUM_WIDTH'(COEFFICIENTS[p]);
            end else begin
                group_second_next = group_second_next + SUM_WIDTH'(pair_sum[p-1]) * SUM_WIDTH'(COEFFICIENTS[p]);
            end
        end
    end

    clock_gate u_group_gate (
        .clock       (clock),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock or negedge reset_n) begin
        if (!reset_n) begin
            group_first <= '0;
            group_second <= '0;
            group_quadrature <= 1'b0;
        end else begin
            group_first <= group_first_next;
            group_second <= group_second_next;
            group_quadrature <= issue_quadrature;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            issue_valid <= 1'b0;
            group_valid <= 1'b0;
        end else begin
            issue_valid <= take_odd;
            group_valid <= issue_valid;
        end
    end

    // Keep the partial sum of each channel until its newest sample arrives
    logic                        rest_in_phase_clock;
    logic                        rest_quadrature_clock;
    logic signed [SUM_WIDTH-1:0] rest_in_phase;
    logic signed [SUM_WIDTH-1:0] rest_quadrature;

    clock_gate u_rest_in_phase_gate (
        .clock       (clock),
        .enable      (group_valid & ~group_quadrature),
        .test_enable (scan_en),
        .gated_clock (rest_in_phase_clock)
    );

    clock_gate u_rest_quadrature_gate (
        .clock       (clock),
        .enable      (group_valid & group_quadrature),
        .test_enable (scan_en),
        .gated_clock (rest_quadrature_clock)
    );

    // Reset to the rounding constant, which is the whole partial sum of output 0
    always_ff @(posedge rest_in_phase_clock or negedge reset_n) begin
        if (!reset_n) begin
            rest_in_phase <= ROUND_HALF;
        end else begin
            rest_in_phase <= group_first + group_second;
        end
    end

    always_ff @(posedge rest_quadrature_clock or negedge reset_n) begin
        if (!reset_n) begin
            rest_quadrature <= ROUND_HALF;
        end else begin
            rest_quadrature <= group_first + group_second;
        end
    end

    // Add the newest sample, scale and limit
    logic signed [SUM_WIDTH-1:0]     final_sum;
    logic signed [LIMITED_WIDTH-1:0] final_shifted;
    logic [15:0]                     final_limited;

    always_comb begin
        final_sum = in_quadrature ? rest_quadrature : rest_in_phase;
        final_sum = final_sum + SUM_WIDTH'($signed(in_data)) * END_COEFFICIENT;
        final_shifted = LIMITED_WIDTH'(final_sum >>> SHIFT);

        if (final_shifted > LIMIT_HIGH) begin
            final_limited = 16'h7fff;
        end else if (final_shifted < LIMIT_LOW) begin
            final_limited = 16'h8000;
        end else begin
            final_limited = final_shifted[15:0];
        end
    end

    always_ff @(posedge issue_clock or negedge reset_n) begin
        if (!reset_n) begin
            out_data <= '0;
            out_quadrature <= 1'b0;
        end else begin
            out_data <= final_limited;
            out_quadrature <= in_quadrature;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= take_odd;
        end
    end

    // Check that each quadrature sample follows its in-phase sample
    assert property (@(posedge clock) disable iff (!reset_n) in_valid && !in_quadrature |=> in_valid && in_quadrature);

endmodule
