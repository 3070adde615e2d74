// Carrier mixer

module carrier_mixer (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        sample_valid,
    input  logic [31:0] sample_data,
    input  logic [31:0] phase_increment,
    output logic        mixed_valid,
    output logic        mixed_quadrature,
    output logic [15:0] mixed_data
);

    localparam logic signed [33:0] ROUND_HALF = 34'sd16384;
    localparam logic signed [18:0] LIMIT_HIGH = 19'sd32767;
    localparam logic signed [18:0] LIMIT_LOW = -19'sd32768;

    // Step the stage flags
    logic stage_first_product;
    logic stage_second_product;
    logic stage_sum;
    logic stage_real;
    logic stage_imaginary;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_first_product <= 1'b0;
            stage_second_product <= 1'b0;
            stage_sum <= 1'b0;
            stage_real <= 1'b0;
            stage_imaginary <= 1'b0;
        end else begin
            stage_first_product <= sample_valid;
            stage_second_product <= stage_first_product;
            stage_sum <= stage_second_product;
            stage_real <= stage_sum;
            stage_imaginary <= stage_real;
        end
    end

    // Accumulate the phase and hold the sample
    logic        phase_clock;
    logic [31:0] phase;
    logic [15:0] held_in_phase;
    logic [15:0] held_quadrature;
    logic [1:0]  quadrant_early;
    logic [7:0]  table_index;

    clock_gate u_phase_gate (
        .clock       (clock),
        .enable      (sample_valid),
        .test_enable (scan_en),
        .gated_clock (phase_clock)
    );

    always_ff @(posedge phase_clock or negedge reset_n) begin
        if (!reset_n) begin
            phase <= '0;
            held_in_phase <= '0;
            held_quadrature <= '0;
            quadrant_early <= '0;
            table_index <= '0;
        end else begin
            phase <= phase + phase_increment;
            held_in_phase <= sample_data[31:16];
            held_quadrature <= sample_data[15:0];
            quadrant_early <= phase[31:30];
            table_index <= phase[29:22];
        end
    end

    // Read Q[a] with the sample, then Q[255 - a] one cycle later
    logic        coefficient_clock;
    logic [7:0]  table_address;
    logic [14:0] table_value;
    logic [14:0] coefficient;

    assign table_address = stage_first_product ? ~table_index : phase[29:22];

    sine_table u_table (
        .index (table_address),
        .value (table_value)
    );

    clock_gate u_coefficient_gate (
        .clock       (clock),
        .enable      (sample_valid | stage_first_product),
        .test_enable (scan_en),
        .gated_clock (coefficient_clock)
    );

    always_ff @(posedge coefficient_clock or negedge reset_n) begin
        if (!reset_n) begin
            coefficient <= '0;
        end else begin
            coefficient <= table_value;
        end
    end

    // Multiply by the coefficient in two byte halves
    logic               partial_clock;
    logic signed [23:0] partial_in_phase_high;
    logic signed [24:0] partial_in_phase_low;
    logic signed [23:0] partial_quadrature_high;
    logic signed [24:0] partial_quadrature_low;
    logic signed [7:0]  coefficient_high;
    logic signed [8:0]  coefficient_low;

    assign coefficient_high = $signed({1'b0, coefficient[14:8]});
    assign coefficient_low = $signed({1'b0, coefficient[7:0]});

    clock_gate u_partial_gate (
        .clock       (clock),
        .enable      (stage_first_product | stage_second_product),
        .test_enable (scan_en),
        .gated_clock (partial_clock)
    );

    always_ff @(posedge partial_clock or negedge reset_n) begin
        if (!reset_n) begin
            partial_in_phase_high <= '0;
            partial_in_phase_low <= '0;
            partial_quadrature_high <= '0;
            partial_quadrature_low <= '0;
        end else begin
            partial_in_phase_high <= $signed(held_in_phase) * coefficient_high;
            partial_in_phase_low <= $signed(held_in_phase) * coefficient_low;
            partial_quadrature_high <= $signed(held_quadrature) * coefficient_high;
            partial_quadrature_low <= $signed(held_quadrature) * coefficient_low;
        end
    end

    // Complete the products with Q[a]
    logic               first_product_clock;
    logic signed [31:0] product_in_phase_first;
    logic signed [31:0] product_quadrature_first;
    logic [1:0]         quadrant_late;

    clock_gate u_first_product_gate (
        .clock       (clock),
        .enable      (stage_second_product),
        .test_enable (scan_en),
        .gated_clock (first_product_clock)
    );

    always_ff @(posedge first_product_clock or negedge reset_n) begin
        if (!reset_n) begin
            product_in_phase_first <= '0;
            product_quadrature_first <= '0;
            quadrant_late <= '0;
        end else begin
            product_in_phase_first <= (32'(partial_in_phase_high) <<< 8) + 32'(partial_in_phase_low);
            product_quadrature_first <= (32'(partial_quadrature_high) <<< 8) + 32'(partial_quadrature_low);
            quadrant_late <= quadrant_early;
        end
    end

    // Form I*B + Q*A and Q*B - I*A, then pick them by quadrant
    logic               sum_clock;
    logic signed [32:0] sum_cosine;
    logic signed [32:0] sum_sine;
    logic signed [32:0] real_source;
    logic signed [32:0] imaginary_source;
    logic               real_negate;
    logic               imaginary_negate;

    assign sum_cosine = (33'(partial_in_phase_high) <<< 8) + 33'(partial_in_phase_low) + 33'(product_quadrature_first);
    assign sum_sine = (33'(partial_quadrature_high) <<< 8) + 33'(partial_quadrature_low) - 33'(product_in_phase_first);

    clock_gate u_sum_gate (
        .clock       (clock),
        .enable      (stage_sum),
        .test_enable (scan_en),
        .gated_clock (sum_clock)
    );

    always_ff @(posedge sum_clock or negedge reset_n) begin
        if (!reset_n) begin
            real_source <= '0;
            imaginary_source <= '0;
            real_negate <= 1'b0;
            imaginary_negate <= 1'b0;
        end else begin
            real_source <= quadrant_late[0] ? sum_sine : sum_cosine;
            imaginary_source <= quadrant_late[0] ? sum_cosine : sum_sine;
            real_negate <= quadrant_late[1];
            imaginary_negate <= quadrant_late[1] ^ quadrant_late[0];
        end
    end

    // Round and limit the real part, then the imaginary part
    logic               output_clock;
    logic signed [33:0] final_source;
    logic               final_negate;
    logic signed [33:0] final_rounded;
    logic signed [18:0] final_shifted;
    logic [15:0]        final_limited;

    always_comb begin
        final_source = stage_real ? 34'(real_source) : 34'(imaginary_source);
        final_negate = stage_real ? real_negate : imaginary_negate;

        // Negate as the complement plus one, folded into the rounding constant
        if (final_negate) begin
            final_rounded = ~final_source + ROUND_HALF + 34'sd1;
        end else begin
            final_rounded = final_source + ROUND_HALF;
        end
        final_shifted = 19'(final_rounded >>> 15);

        if (final_shifted > LIMIT_HIGH) begin
            final_limited = 16'h7fff;
        end else if (final_shifted < LIMIT_LOW) begin
            final_limited = 16'h8000;
        end else begin
            final_limited = final_shifted[15:0];
        end
    end

    clock_gate u_output_gate (
        .clock       (clock),
        .enable      (stage_real | stage_imaginary),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock or negedge reset_n) begin
        if (!reset_n) begin
            mixed_data <= '0;
            mixed_quadrature <= 1'b0;
        end else begin
            mixed_data <= final_limited;
            mixed_quadrature <= stage_imaginary;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            mixed_valid <= 1'b0;
        end else begin
            mixed_valid <= stage_real | stage_imaginary;
        end
    end

    // Check that samples come at least two cycles apart
    assert property (@(posedge clock) disable iff (!reset_n) sample_valid |=> !sample_valid);

endmodule
