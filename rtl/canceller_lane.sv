// Canceller lane

module canceller_lane (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic [31:0] sample_even,
    input  logic [31:0] sample_odd,
    input  logic        sample_load,
    input  logic        sample_select_odd,
    input  logic        window_advance,
    input  logic        product_enable,
    input  logic        multiplicand_tap,
    input  logic        multiplicand_step,
    input  logic        multiplicand_imaginary,
    input  logic        multiplier_current,
    input  logic        multiplier_imaginary,
    input  logic        product_negate,
    input  logic        square,
    input  logic        square_enable,
    input  logic        square_imaginary,
    input  logic        square_negate,
    input  logic        addend_accumulate,
    input  logic        addend_tap,
    input  logic        addend_imaginary,
    input  logic [15:0] step_re,
    input  logic [15:0] step_im,
    input  logic        tap_write_re,
    input  logic        tap_write_im,
    input  logic        tap_zero,
    output logic [31:0] previous_sample,
    output logic [32:0] result
);

    // Load the current window sample
    logic        current_clock;
    logic [31:0] current;

    clock_gate u_current_gate (
        .clock       (clock),
        .enable      (sample_load),
        .test_enable (scan_en),
        .gated_clock (current_clock)
    );

    always_ff @(posedge current_clock or negedge reset_n) begin
        if (!reset_n) begin
            current <= '0;
        end else if (sample_select_odd) begin
            current <= sample_odd;
        end else begin
            current <= sample_even;
        end
    end

    // Keep the previous window sample for the update
    logic        previous_clock;
    logic [31:0] previous;

    clock_gate u_previous_gate (
        .clock       (clock),
        .enable      (window_advance),
        .test_enable (scan_en),
        .gated_clock (previous_clock)
    );

    always_ff @(posedge previous_clock or negedge reset_n) begin
        if (!reset_n) begin
            previous <= '0;
        end else begin
            previous <= current;
        end
    end

    // Give the previous sample to the core's power check
    assign previous_sample = previous;

    // Select the operands of the product
    // A lane that takes part in the window power squares its previous sample from cycle 3 and then
    // keeps that selection, while the others keep the selects of the last update product.
    logic        lane_enable;
    logic        lane_negate;
    logic        select_step;
    logic        select_multiplicand_imaginary;
    logic        select_multiplier_imaginary;
    logic [15:0] tap_re_high;
    logic [15:0] tap_im_high;
    logic [15:0] multiplicand;
    logic [15:0] multiplier;
    logic [33:0] addend;
    logic [33:0] product;
    logic [23:0] tap_re;
    logic [23:0] tap_im;
    logic [23:0] tap_addend;

    assign lane_enable = product_enable | (square & square_enable);
    assign lane_negate = square ? square_negate : product_negate;
    assign select_step = multiplicand_step & ~square;
    assign select_multiplicand_imaginary = square ? square_imaginary : multiplicand_imaginary;
    assign select_multiplier_imaginary = square ? square_imaginary : multiplier_imaginary;
    assign tap_re_high = tap_re[23:8];
    assign tap_im_high = tap_im[23:8];

    always_comb begin
        if (select_step) begin
            multiplicand = select_multiplicand_imaginary ? step_im : step_re;
        end else if (multiplicand_tap) begin
            multiplicand = select_multiplicand_imaginary ? tap_im_high : tap_re_high;
        end else begin
            multiplicand = select_multiplicand_imaginary ? previous[15:0] : previous[31:16];
        end
    end

    always_comb begin
        if (multiplier_current) begin
            multiplier = select_multiplier_imaginary ? current[15:0] : current[31:16];
        end else begin
            multiplier = select_multiplier_imaginary ? previous[15:0] : previous[31:16];
        end
    end

    // Start an update from the tap in units of 2^-30, with half an output unit for rounding
    assign tap_addend = addend_imaginary ? tap_im : tap_re;

    always_comb begin
        if (addend_accumulate) begin
            addend = product;
        end else if (addend_tap) begin
            addend = {{2{tap_addend[23]}}, tap_addend, 8'h80};
        end else begin
            addend = '0;
        end
    end

    lane_multiplier u_multiplier (
        .clock        (clock),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .enable       (lane_enable),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .negate       (lane_negate),
        .addend       (addend),
        .result       (product)
    );

    assign result = product[32:0];

    // Saturate the updated tap to 24 bits
    logic [23:0] updated_tap;

    always_comb begin
        if (product[33:31] == 3'b000 || product[33:31] == 3'b111) begin
            updated_tap = product[31:8];
        end else if (product[33]) begin
            updated_tap = 24'h800000;
        end else begin
            updated_tap = 24'h7FFFFF;
        end
    end

    // Write the taps, or clear them on a clear command or a dropped position
    logic tap_clock_re;
    logic tap_clock_im;

    clock_gate u_tap_gate_re (
        .clock       (clock),
        .enable      (tap_write_re),
        .test_enable (scan_en),
        .gated_clock (tap_clock_re)
    );

    clock_gate u_tap_gate_im (
        .clock       (clock),
        .enable      (tap_write_im),
        .test_enable (scan_en),
        .gated_clock (tap_clock_im)
    );

    always_ff @(posedge tap_clock_re or negedge reset_n) begin
        if (!reset_n) begin
            tap_re <= '0;
        end else if (tap_zero) begin
            tap_re <= '0;
        end else begin
            tap_re <= updated_tap;
        end
    end

    always_ff @(posedge tap_clock_im or negedge reset_n) begin
        if (!reset_n) begin
            tap_im <= '0;
        end else if (tap_zero) begin
            tap_im <= '0;
        end else begin
            tap_im <= updated_tap;
        end
    end

endmodule
