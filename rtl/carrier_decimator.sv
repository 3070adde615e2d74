// Carrier decimator

module carrier_decimator (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        mixed_valid,
    input  logic        mixed_quadrature,
    input  logic [15:0] mixed_data,
    output logic        sample_valid,
    output logic [31:0] sample_data
);

    localparam int FIRST_COEFFICIENTS [2] = '{-1, 9};
    localparam int SECOND_COEFFICIENTS [3] = '{3, -28, 153};
    localparam int THIRD_COEFFICIENTS [6] = '{-14, 122, -434, 1151, -2826, 10193};

    // Run the quadrature channel one cycle behind the in-phase one
    logic        first_valid;
    logic        first_quadrature;
    logic [15:0] first_data;
    logic        second_valid;
    logic        second_quadrature;
    logic [15:0] second_data;
    logic        third_valid;
    logic        third_quadrature;
    logic [15:0] third_data;

    halfband_stage #(
        .CENTER       (3),
        .SHIFT        (5),
        .SUM_WIDTH    (23),
        .COEFFICIENTS (FIRST_COEFFICIENTS)
    ) u_stage_first (
        .clock          (clock),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .in_valid       (mixed_valid),
        .in_quadrature  (mixed_quadrature),
        .in_data        (mixed_data),
        .out_valid      (first_valid),
        .out_quadrature (first_quadrature),
        .out_data       (first_data)
    );

    halfband_stage #(
        .CENTER       (5),
        .SHIFT        (9),
        .SUM_WIDTH    (27),
        .COEFFICIENTS (SECOND_COEFFICIENTS)
    ) u_stage_second (
        .clock          (clock),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .in_valid       (first_valid),
        .in_quadrature  (first_quadrature),
        .in_data        (first_data),
        .out_valid      (second_valid),
        .out_quadrature (second_quadrature),
        .out_data       (second_data)
    );

    halfband_stage #(
        .CENTER       (11),
        .SHIFT        (15),
        .SUM_WIDTH    (33),
        .COEFFICIENTS (THIRD_COEFFICIENTS)
    ) u_stage_third (
        .clock          (clock),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .in_valid       (second_valid),
        .in_quadrature  (second_quadrature),
        .in_data        (second_data),
        .out_valid      (third_valid),
        .out_quadrature (third_quadrature),
        .out_data       (third_data)
    );

    // Join the two channels of the carrier sample
    logic        in_phase_clock;
    logic        quadrature_clock;
    logic [15:0] sample_in_phase;
    logic [15:0] sample_quadrature;

    clock_gate u_in_phase_gate (
        .clock       (clock),
        .enable      (third_valid & ~third_quadrature),
        .test_enable (scan_en),
        .gated_clock (in_phase_clock)
    );

    clock_gate u_quadrature_gate (
        .clock       (clock),
        .enable      (third_valid & third_quadrature),
        .test_enable (scan_en),
        .gated_clock (quadrature_clock)
    );

    always_ff @(posedge in_phase_clock or negedge reset_n) begin
        if (!reset_n) begin
            sample_in_phase <= '0;
        end else begin
            sample_in_phase <= third_data;
        end
    end

    always_ff @(posedge quadrature_clock or negedge reset_n) begin
        if (!reset_n) begin
            sample_quadrature <= '0;
        end else begin
            sample_quadrature <= third_data;
        end
    end

    assign sample_data = {sample_in_phase, sample_quadrature};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= third_valid & third_quadrature;
        end
    end

endmodule
