// Channel filter

module channel_filter (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        out_valid,
    output logic [31:0] out_data
);

    localparam int LENGTH = 30;
    localparam int SHIFT = 14;
    localparam int SUM_WIDTH = 31;
    localparam int LOW_WIDTH = 8;
    localparam int LIMITED_WIDTH = SUM_WIDTH - SHIFT;
    localparam logic signed [SUM_WIDTH-1:0] ROUND_HALF = SUM_WIDTH'(1) <<< (SHIFT - 1);
    localparam logic signed [LIMITED_WIDTH-1:0] LIMIT_HIGH = LIMITED_WIDTH'(32767);
    localparam logic signed [LIMITED_WIDTH-1:0] LIMIT_LOW = -LIMITED_WIDTH'(32768);

    // Count the pair positions after each sample
    // Position 0 is the pair of the newest sample, issued with it. Positions 1 to 15 are the older pairs and the
    // centre tap of the next output, issued in the cycles after it. The count stops at 0 until the next sample, so
    // a sample that comes late still finds every older pair in its sum.
    logic [3:0] position;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            position <= '0;
        end else if (in_valid) begin
            position <= 4'd1;
        end else if (position != 4'd0) begin
            position <= position + 4'd1;
        end
    end

    // Shift the samples of each channel
    logic        line_clock;
    logic [15:0] line_in_phase [LENGTH];
    logic [15:0] line_quadrature [LENGTH];

    clock_gate u_line_gate (
        .clock       (clock),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clock (line_clock)
    );

    always_ff @(posedge line_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int m = 0; m < LENGTH; m++) begin
                line_in_phase[m] <= '0;
                line_quadrature[m] <= '0;
            end
        end else begin
            line_in_phase[0] <= in_data[31:16];
            line_quadrature[0] <= in_data[15:0];
            for (int m = 1; m < LENGTH; m++) begin
                line_in_phase[m] <= line_in_phase[m-1];
                line_quadrature[m] <= line_quadrature[m-1];
            end
        end
    end

    // Select and add the symmetric pair of this position
    logic [3:0]         index;
    logic [15:0]        coefficient_next;
    logic signed [15:0] newer_in_phase;
    logic signed [15:0] newer_quadrature;
    logic signed [15:0] older_in_phase;
    logic signed [15:0] older_quadrature;

    assign index = in_valid ? 4'd0 : position;

    channel_coefficients u_coefficients (
        .index (index),
        .value (coefficient_next)
    );

    always_comb begin
        if (in_valid) begin
            newer_in_phase = in_data[31:16];
            newer_quadrature = in_data[15:0];
            older_in_phase = line_in_phase[LENGTH-1];
            older_quadrature = line_quadrature[LENGTH-1];
        end else begin
            newer_in_phase = line_in_phase[{1'b0, position - 4'd1}];
            newer_quadrature = line_quadrature[{1'b0, position - 4'd1}];
            older_in_phase = '0;
            older_quadrature = '0;
            if (position != 4'd15) begin
                older_in_phase = line_in_phase[5'(LENGTH-1) - 5'(position)];
                older_quadrature = line_quadrature[5'(LENGTH-1) - 5'(position)];
            end
        end
    end

    logic               issue_valid;
    logic               issue_first;
    logic               issue_last;
    logic signed [16:0] pair_in_phase;
    logic signed [16:0] pair_quadrature;
    logic signed [15:0] coefficient;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            pair_in_phase <= '0;
            pair_quadrature <= '0;
            coefficient <= '0;
        end else begin
            issue_valid <= in_valid | (position != 4'd0);
            issue_first <= ~in_valid & (position == 4'd1);
            issue_last <= in_valid;
            pair_in_phase <= 17'(newer_in_phase) + 17'(older_in_phase);
            pair_quadrature <= 17'(newer_quadrature) + 17'(older_quadrature);
            coefficient <= coefficient_next;
        end
    end

    // Multiply by the two halves of the coefficient
    logic                         product_valid;
    logic                         product_first;
    logic                         product_last;
    logic signed [LOW_WIDTH:0]    coefficient_low;
    logic signed [15-LOW_WIDTH:0] coefficient_high;
    logic signed [17+LOW_WIDTH:0] low_in_phase;
    logic signed [17+LOW_WIDTH:0] low_quadrature;
    logic signed [32-LOW_WIDTH:0] high_in_phase;
    logic signed [32-LOW_WIDTH:0] high_quadrature;

    assign coefficient_low = {1'b0, coefficient[LOW_WIDTH-1:0]};
    assign coefficient_high = coefficient[15:LOW_WIDTH];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            low_in_phase <= '0;
            low_quadrature <= '0;
            high_in_phase <= '0;
            high_quadrature <= '0;
        end else begin
            product_valid <= issue_valid;
            product_first <= issue_first;
            product_last <= issue_last;
            low_in_phase <= pair_in_phase * coefficient_low;
            low_quadrature <= pair_quadrature * coefficient_low;
            high_in_phase <= pair_in_phase * coefficient_high;
            high_quadrature <= pair_quadrature * coefficient_high;
        end
    end

    // Accumulate the products of one output
    logic                        sum_clock;
    logic                        sum_last;
    logic signed [SUM_WIDTH-1:0] sum_in_phase;
    logic signed [SUM_WIDTH-1:0] sum_quadrature;
    logic signed [SUM_WIDTH-1:0] base_in_phase;
    logic signed [SUM_WIDTH-1:0] base_quadrature;

    assign base_in_phase = product_first ? ROUND_HALF : sum_in_phase;
    assign base_quadrature = product_first ? ROUND_HALF : sum_quadrature;

    clock_gate u_sum_gate (
        .clock       (clock),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clock (sum_clock)
    );

    // Reset to the rounding constant, which is the whole partial sum of output 0
    always_ff @(posedge sum_clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_in_phase <= ROUND_HALF;
            sum_quadrature <= ROUND_HALF;
        end else begin
            sum_in_phase <= base_in_phase + SUM_WIDTH'(low_in_phase) + (SUM_WIDTH'(high_in_phase) <<< LOW_WIDTH);
            sum_quadrature <= base_quadrature + SUM_WIDTH'(low_quadrature) + (SUM_WIDTH'(high_quadrature) <<< LOW_WIDTH);
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_last <= 1'b0;
        end else begin
            sum_last <= product_last;
        end
    end

    // Scale and limit the finished sums
    function automatic logic [15:0] limit(input logic signed [SUM_WIDTH-1:0] sum);
        logic signed [LIMITED_WIDTH-1:0] shifted;
        shifted = LIMITED_WIDTH'(sum >>> SHIFT);
        if (shifted > LIMIT_HIGH) begin
            return 16'h7fff;
        end else if (shifted < LIMIT_LOW) begin
            return 16'h8000;
        end
        return shifted[15:0];
    endfunction

    logic [15:0] limited_in_phase;
    logic [15:0] limited_quadrature;

    always_comb begin
        limited_in_phase = limit(sum_in_phase);
        limited_quadrature = limit(sum_quadrature);
    end

    logic output_clock;

    clock_gate u_output_gate (
        .clock       (clock),
        .enable      (sum_last),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock or negedge reset_n) begin
        if (!reset_n) begin
            out_data <= '0;
        end else begin
            out_data <= {limited_in_phase, limited_quadrature};
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= sum_last;
        end
    end

endmodule
