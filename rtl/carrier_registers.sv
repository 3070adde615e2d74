// Partition registers

module carrier_registers #(
    parameter int TAPS = 8
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        select,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [7:0]  write_data,
    output logic [7:0]  read_data,
    input  logic [9:0]  delay,
    input  logic        delay_clamped,
    output logic [31:0] phase_increment,
    output logic        cancel_enable,
    output logic        adapt_enable,
    output logic        pilot_enable,
    output logic        clear_taps,
    output logic [3:0]  mu_shift,
    output logic [7:0]  epsilon,
    output logic [7:0]  pilot_level
);

    localparam logic [5:0] PHASE_BYTE0 = 6'h00;
    localparam logic [5:0] PHASE_BYTE1 = 6'h01;
    localparam logic [5:0] PHASE_BYTE2 = 6'h02;
    localparam logic [5:0] PHASE_BYTE3 = 6'h03;
    localparam logic [5:0] CONTROL = 6'h04;
    localparam logic [5:0] MU_SHIFT = 6'h05;
    localparam logic [5:0] EPSILON = 6'h06;
    localparam logic [5:0] PILOT_LEVEL = 6'h07;
    localparam logic [5:0] STATUS = 6'h08;
    localparam logic [5:0] DELAY_LOW = 6'h09;
    localparam logic [5:0] DELAY_HIGH = 6'h0a;
    localparam logic [5:0] TAPS_VALUE = 6'h0b;

    // Decode the access
    logic write_strobe;
    logic read_strobe;

    assign write_strobe = select & write;
    assign read_strobe = select & ~write;

    // Hold phase increment bytes 0 to 2 until byte 3 is written
    logic [7:0] phase_byte0;
    logic [7:0] phase_byte1;
    logic [7:0] phase_byte2;
    logic       phase_byte0_clock;
    logic       phase_byte1_clock;
    logic       phase_byte2_clock;
    logic       phase_apply_clock;

    clock_gate u_phase_byte0_gate (
        .clock       (clock),
        .enable      (write_strobe && address == PHASE_BYTE0),
        .test_enable (scan_en),
        .gated_clock (phase_byte0_clock)
    );

    clock_gate u_phase_byte1_gate (
        .clock       (clock),
        .enable      (write_strobe && address == PHASE_BYTE1),
        .test_enable (scan_en),
        .gated_clock (phase_byte1_clock)
    );

    clock_gate u_phase_byte2_gate (
        .clock       (clock),
        .enable      (write_strobe && address == PHASE_BYTE2),
        .test_enable (scan_en),
        .gated_clock (phase_byte2_clock)
    );

    clock_gate u_phase_apply_gate (
        .clock       (clock),
        .enable      (write_strobe && address == PHASE_BYTE3),
        .test_enable (scan_en),
        .gated_clock (phase_apply_clock)
    );

    always_ff @(posedge phase_byte0_clock or negedge reset_n) begin
        if (!reset_n) begin
            phase_byte0 <= '0;
        end else begin
            phase_byte0 <= write_data;
        end
    end

    always_ff @(posedge phase_byte1_clock or negedge reset_n) begin
        if (!reset_n) begin
            phase_byte1 <= '0;
        end else begin
            phase_byte1 <= write_data;
        end
    end

    always_ff @(posedge phase_byte2_clock or negedge reset_n) begin
        if (!reset_n) begin
            phase_byte2 <= '0;
        end else begin
            phase_byte2 <= write_data;
        end
    end

    // Apply all four bytes, and read byte 3 back from the applied value
    always_ff @(posedge phase_apply_clock or negedge reset_n) begin
        if (!reset_n) begin
            phase_increment <= '0;
        end else begin
            phase_increment <= {write_data, phase_byte2, phase_byte1, phase_byte0};
        end
    end

    // Store control, step size, regularization and pilot level
    logic control_clock;
    logic mu_shift_clock;
    logic epsilon_clock;
    logic pilot_level_clock;

    clock_gate u_control_gate (
        .clock       (clock),
        .enable      (write_strobe && address == CONTROL),
        .test_enable (scan_en),
        .gated_clock (control_clock)
    );

    clock_gate u_mu_shift_gate (
        .clock       (clock),
        .enable      (write_strobe && address == MU_SHIFT),
        .test_enable (scan_en),
        .gated_clock (mu_shift_clock)
    );

    clock_gate u_epsilon_gate (
        .clock       (clock),
        .enable      (write_strobe && address == EPSILON),
        .test_enable (scan_en),
        .gated_clock (epsilon_clock)
    );

    clock_gate u_pilot_level_gate (
        .clock       (clock),
        .enable      (write_strobe && address == PILOT_LEVEL),
        .test_enable (scan_en),
        .gated_clock (pilot_level_clock)
    );

    always_ff @(posedge control_clock or negedge reset_n) begin
        if (!reset_n) begin
            cancel_enable <= 1'b1;
            adapt_enable <= 1'b1;
            pilot_enable <= 1'b1;
        end else begin
            cancel_enable <= write_data[0];
            adapt_enable <= write_data[1];
            pilot_enable <= write_data[2];
        end
    end

    always_ff @(posedge mu_shift_clock or negedge reset_n) begin
        if (!reset_n) begin
            mu_shift <= 4'd4;
        end else begin
            mu_shift <= write_data[3:0];
        end
    end

    always_ff @(posedge epsilon_clock or negedge reset_n) begin
        if (!reset_n) begin
            epsilon <= 8'd1;
        end else begin
            epsilon <= write_data;
        end
    end

    always_ff @(posedge pilot_level_clock or negedge reset_n) begin
        if (!reset_n) begin
            pilot_level <= 8'd8;
        end else begin
            pilot_level <= write_data;
        end
    end

    // Pulse clear taps and keep the clamp status, where a set wins over a clear
    logic status_clear;
    logic delay_clamped_status;

    assign status_clear = write_strobe && address == STATUS && write_data[0];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clear_taps <= 1'b0;
            delay_clamped_status <= 1'b0;
        end else begin
            clear_taps <= write_strobe && address == CONTROL && write_data[3];
            delay_clamped_status <= delay_clamped | (delay_clamped_status & ~status_clear);
        end
    end

    // Read the addressed register and hold it until the next read
    logic       read_clock;
    logic [7:0] read_value;

    always_comb begin
        case (address)
            PHASE_BYTE0: read_value = phase_byte0;
            PHASE_BYTE1: read_value = phase_byte1;
            PHASE_BYTE2: read_value = phase_byte2;
            PHASE_BYTE3: read_value = phase_increment[31:24];
            CONTROL: read_value = {5'd0, pilot_enable, adapt_enable, cancel_enable};
            MU_SHIFT: read_value = {4'd0, mu_shift};
            EPSILON: read_value = epsilon;
            PILOT_LEVEL: read_value = pilot_level;
            STATUS: read_value = {7'd0, delay_clamped_status};
            DELAY_LOW: read_value = delay[7:0];
            DELAY_HIGH: read_value = {6'd0, delay[9:8]};
            TAPS_VALUE: read_value = 8'(TAPS);
            default: read_value = 8'd0;
        endcase
    end

    clock_gate u_read_gate (
        .clock       (clock),
        .enable      (read_strobe),
        .test_enable (scan_en),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_data <= '0;
        end else begin
            read_data <= read_value;
        end
    end

endmodule
