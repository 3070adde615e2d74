// Converter input

module converter_input (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic [31:0]  conv_data,
    input  logic         conv_valid,
    input  logic         sample_cycle,
    input  logic         check_cycle,
    output logic         sample_present,
    output logic [3:0]   wide_valid,
    output logic [127:0] wide_data,
    output logic         missing_sample,
    output logic         phase_error
);

    logic [31:0] pin_data;
    logic        pin_valid;
    logic        stage_clock;
    logic [31:0] stage_data;
    logic        stage_valid;
    logic        wide_clock;

    // Register the pins
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pin_data <= '0;
            pin_valid <= 1'b0;
        end else begin
            pin_data <= conv_data;
            pin_valid <= conv_valid;
        end
    end

    assign sample_present = pin_valid;

    // Take the sample of each even cycle
    clock_gate u_stage_gate (
        .clock       (clock),
        .enable      (sample_cycle),
        .test_enable (scan_en),
        .gated_clock (stage_clock)
    );

    // Replace a missing sample by zero
    always_ff @(posedge stage_clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_data <= '0;
        end else if (pin_valid) begin
            stage_data <= pin_data;
        end else begin
            stage_data <= '0;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= sample_cycle;
        end
    end

    // Judge the even and the odd cycle apart
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            missing_sample <= 1'b0;
            phase_error <= 1'b0;
        end else begin
            missing_sample <= sample_cycle & ~pin_valid;
            phase_error <= check_cycle & pin_valid;
        end
    end

    // Drive each partition from a register next to its pins
    // The data copies load only in the cycle after a stage load, which gives the same values as loading every cycle.
    clock_gate u_wide_gate (
        .clock       (clock),
        .enable      (stage_valid),
        .test_enable (scan_en),
        .gated_clock (wide_clock)
    );

    for (genvar p = 0; p < 4; p++) begin : g_partition
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                wide_valid[p] <= 1'b0;
            end else begin
                wide_valid[p] <= stage_valid;
            end
        end

        always_ff @(posedge wide_clock or negedge reset_n) begin
            if (!reset_n) begin
                wide_data[32*p +: 32] <= '0;
            end else begin
                wide_data[32*p +: 32] <= stage_data;
            end
        end
    end

endmodule
