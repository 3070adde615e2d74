// Carrier canceller partition

module carrier_canceller #(
    parameter int TAPS = 8
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic [31:0] wide_data,
    input  logic        wide_valid,
    input  logic        slot_start,
    input  logic [1:0]  pilot_symbol,
    input  logic [9:0]  delay_value,
    input  logic        delay_load,
    output logic [31:0] cleaned_data,
    output logic        cleaned_valid,
    output logic [31:0] received_data,
    output logic        received_valid,
    input  logic        cfg_select,
    input  logic        cfg_write,
    input  logic [5:0]  cfg_address,
    input  logic [7:0]  cfg_wdata,
    output logic [7:0]  cfg_rdata
);

    // Leave the chains to scan insertion
    assign scan_out = 4'd0;

    // Synchronize the reset root
    logic reset_n;

    reset_synchronizer u_reset_synchronizer (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (reset_n)
    );

    // Register the strobes at their pins
    logic pin_wide_valid;
    logic pin_slot_start;
    logic pin_delay_load;
    logic pin_cfg_select;

    always_ff @(posedge core_clk or negedge reset_n) begin
        if (!reset_n) begin
            pin_wide_valid <= 1'b0;
            pin_slot_start <= 1'b0;
            pin_delay_load <= 1'b0;
            pin_cfg_select <= 1'b0;
        end else begin
            pin_wide_valid <= wide_valid;
            pin_slot_start <= slot_start;
            pin_delay_load <= delay_load;
            pin_cfg_select <= cfg_select;
        end
    end

    // Register the data at their pins, each with its strobe
    logic        wide_clock;
    logic        slot_clock;
    logic        delay_clock;
    logic        cfg_clock;
    logic [31:0] pin_wide_data;
    logic [1:0]  pin_pilot_symbol;
    logic [9:0]  pin_delay_value;
    logic        pin_cfg_write;
    logic [5:0]  pin_cfg_address;
    logic [7:0]  pin_cfg_wdata;

    clock_gate u_wide_gate (
        .clock       (core_clk),
        .enable      (wide_valid),
        .test_enable (scan_en),
        .gated_clock (wide_clock)
    );

    clock_gate u_slot_gate (
        .clock       (core_clk),
        .enable      (slot_start),
        .test_enable (scan_en),
        .gated_clock (slot_clock)
    );

    clock_gate u_delay_gate (
        .clock       (core_clk),
        .enable      (delay_load),
        .test_enable (scan_en),
        .gated_clock (delay_clock)
    );

    clock_gate u_cfg_gate (
        .clock       (core_clk),
        .enable      (cfg_select),
        .test_enable (scan_en),
        .gated_clock (cfg_clock)
    );

    always_ff @(posedge wide_clock or negedge reset_n) begin
        if (!reset_n) begin
            pin_wide_data <= '0;
        end else begin
            pin_wide_data <= wide_data;
        end
    end

    always_ff @(posedge slot_clock or negedge reset_n) begin
        if (!reset_n) begin
            pin_pilot_symbol <= '0;
        end else begin
            pin_pilot_symbol <= pilot_symbol;
        end
    end

    always_ff @(posedge delay_clock or negedge reset_n) begin
        if (!reset_n) begin
            pin_delay_value <= '0;
        end else begin
            pin_delay_value <= delay_value;
        end
    end

    always_ff @(posedge cfg_clock or negedge reset_n) begin
        if (!reset_n) begin
            pin_cfg_write <= 1'b0;
            pin_cfg_address <= '0;
            pin_cfg_wdata <= '0;
        end else begin
            pin_cfg_write <= cfg_write;
            pin_cfg_address <= cfg_address;
            pin_cfg_wdata <= cfg_wdata;
        end
    end

    // Start with the first slot start after reset
    logic started;
    logic sample_accepted;

    always_ff @(posedge core_clk or negedge reset_n) begin
        if (!reset_n) begin
            started <= 1'b0;
        end else begin
            started <= started | pin_slot_start;
        end
    end

    assign sample_accepted = pin_wide_valid & (started | pin_slot_start);

    // Decode the partition registers
    logic [7:0]  read_data;
    logic [9:0]  current_delay;
    logic        delay_clamped;
    logic [31:0] phase_increment;
    logic        cancel_enable;
    logic        adapt_enable;
    logic        pilot_enable;
    logic        clear_taps;
    logic [3:0]  mu_shift;
    logic [7:0]  epsilon;
    logic [7:0]  pilot_level;

    carrier_registers #(
        .TAPS (TAPS)
    ) u_registers (
        .clock           (core_clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .select          (pin_cfg_select),
        .write           (pin_cfg_write),
        .address         (pin_cfg_address),
        .write_data      (pin_cfg_wdata),
        .read_data       (read_data),
        .delay           (current_delay),
        .delay_clamped   (delay_clamped),
        .phase_increment (phase_increment),
        .cancel_enable   (cancel_enable),
        .adapt_enable    (adapt_enable),
        .pilot_enable    (pilot_enable),
        .clear_taps      (clear_taps),
        .mu_shift        (mu_shift),
        .epsilon         (epsilon),
        .pilot_level     (pilot_level)
    );

    // Mix the carrier to zero frequency and decimate by 8
    logic        mixed_valid;
    logic        mixed_quadrature;
    logic [15:0] mixed_data;
    logic        decimated_valid;
    logic [31:0] decimated_data;

    carrier_mixer u_mixer (
        .clock            (core_clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .sample_valid     (sample_accepted),
        .sample_data      (pin_wide_data),
        .phase_increment  (phase_increment),
        .mixed_valid      (mixed_valid),
        .mixed_quadrature (mixed_quadrature),
        .mixed_data       (mixed_data)
    );

    carrier_decimator u_decimator (
        .clock            (core_clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .mixed_valid      (mixed_valid),
        .mixed_quadrature (mixed_quadrature),
        .mixed_data       (mixed_data),
        .sample_valid     (decimated_valid),
        .sample_data      (decimated_data)
    );

    // Reject the neighbouring carriers
    logic        filtered_valid;
    logic [31:0] filtered_data;

    channel_filter u_channel_filter (
        .clock     (core_clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (decimated_valid),
        .in_data   (decimated_data),
        .out_valid (filtered_valid),
        .out_data  (filtered_data)
    );

    // Cancel the echo
    logic        core_valid;
    logic [31:0] core_cleaned_data;
    logic [31:0] core_received_data;

    canceller_core #(
        .TAPS (TAPS)
    ) u_core (
        .clock         (core_clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .slot_start    (pin_slot_start),
        .pilot_symbol  (pin_pilot_symbol),
        .delay_load    (pin_delay_load),
        .delay_value   (pin_delay_value),
        .sample_valid  (filtered_valid),
        .sample_data   (filtered_data),
        .cancel_enable (cancel_enable),
        .adapt_enable  (adapt_enable),
        .pilot_enable  (pilot_enable),
        .clear_taps    (clear_taps),
        .mu_shift      (mu_shift),
        .epsilon       (epsilon),
        .pilot_level   (pilot_level),
        .delay         (current_delay),
        .delay_clamped (delay_clamped),
        .out_valid     (core_valid),
        .cleaned_data  (core_cleaned_data),
        .received_data (core_received_data)
    );

    // Register the outputs at their pins
    logic output_clock;
    logic output_valid;

    clock_gate u_output_gate (
        .clock       (core_clk),
        .enable      (core_valid),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock or negedge reset_n) begin
        if (!reset_n) begin
            cleaned_data <= '0;
            received_data <= '0;
        end else begin
            cleaned_data <= core_cleaned_data;
            received_data <= core_received_data;
        end
    end

    always_ff @(posedge core_clk or negedge reset_n) begin
        if (!reset_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= core_valid;
        end
    end

    // Load the read data pins in the cycle after a read, when the registers' read data changes
    logic read_loaded;
    logic rdata_clock;

    always_ff @(posedge core_clk or negedge reset_n) begin
        if (!reset_n) begin
            read_loaded <= 1'b0;
        end else begin
            read_loaded <= pin_cfg_select & ~pin_cfg_write;
        end
    end

    clock_gate u_rdata_gate (
        .clock       (core_clk),
        .enable      (read_loaded),
        .test_enable (scan_en),
        .gated_clock (rdata_clock)
    );

    always_ff @(posedge rdata_clock or negedge reset_n) begin
        if (!reset_n) begin
            cfg_rdata <= '0;
        end else begin
            cfg_rdata <= read_data;
        end
    end

    assign cleaned_valid = output_valid;
    assign received_valid = output_valid;

endmodule
