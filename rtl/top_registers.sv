// Top registers

module top_registers (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        select,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [7:0]  write_data,
    output logic [7:0]  read_data,
    input  logic        missing_sample,
    input  logic        phase_error,
    input  logic        sample_dropped,
    input  logic        weak_peak,
    input  logic        delay_commanded,
    input  logic        realign_refused,
    input  logic [9:0]  delay_current,
    input  logic [15:0] tracked_delay,
    input  logic [15:0] measured_delay,
    input  logic [7:0]  search_count,
    input  logic [2:0]  tracker_state,
    output logic        estimator_enable,
    output logic        direct_mode,
    output logic        realign,
    output logic [1:0]  carrier_select,
    output logic [9:0]  base_lag,
    output logic [4:0]  group_count,
    output logic [7:0]  dwell_length,
    output logic [7:0]  threshold,
    output logic [7:0]  lead,
    output logic [7:0]  hysteresis,
    output logic [3:0]  track_shift,
    output logic [7:0]  move_limit,
    output logic        direct_load,
    output logic [9:0]  direct_value
);

    localparam logic [5:0] ADDRESS_IDENTITY = 6'h00;
    localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
    localparam logic [5:0] ADDRESS_CARRIER_SELECT = 6'h02;
    localparam logic [5:0] ADDRESS_BASE_LAG_LOW = 6'h03;
    localparam logic [5:0] ADDRESS_BASE_LAG_HIGH = 6'h04;
    localparam logic [5:0] ADDRESS_GROUP_COUNT = 6'h05;
    localparam logic [5:0] ADDRESS_DWELL_LENGTH = 6'h06;
    localparam logic [5:0] ADDRESS_THRESHOLD = 6'h07;
    localparam logic [5:0] ADDRESS_LEAD = 6'h08;
    localparam logic [5:0] ADDRESS_HYSTERESIS = 6'h09;
    localparam logic [5:0] ADDRESS_TRACK_SHIFT = 6'h0A;
    localparam logic [5:0] ADDRESS_MOVE_LIMIT = 6'h0B;
    localparam logic [5:0] ADDRESS_DIRECT_DELAY_LOW = 6'h0C;
    localparam logic [5:0] ADDRESS_DIRECT_DELAY_HIGH = 6'h0D;
    localparam logic [5:0] ADDRESS_STATUS = 6'h10;
    localparam logic [5:0] ADDRESS_MISSING_COUNT = 6'h11;
    localparam logic [5:0] ADDRESS_PHASE_ERROR_COUNT = 6'h12;
    localparam logic [5:0] ADDRESS_DROP_COUNT = 6'h13;
    localparam logic [5:0] ADDRESS_DELAY_LOW = 6'h14;
    localparam logic [5:0] ADDRESS_DELAY_HIGH = 6'h15;
    localparam logic [5:0] ADDRESS_TRACKED_LOW = 6'h16;
    localparam logic [5:0] ADDRESS_TRACKED_HIGH = 6'h17;
    localparam logic [5:0] ADDRESS_MEASURED_LOW = 6'h18;
    localparam logic [5:0] ADDRESS_MEASURED_HIGH = 6'h19;
    localparam logic [5:0] ADDRESS_SEARCH_COUNT = 6'h1A;
    localparam logic [5:0] ADDRESS_TRACKER_STATE = 6'h1B;

    localparam logic [7:0] IDENTITY = 8'hEC;

    logic       write_strobe;
    logic       read_strobe;
    logic [7:0] base_lag_low;
    logic [1:0] base_lag_high;
    logic [7:0] direct_delay_low;
    logic [1:0] direct_delay_high;
    logic [5:0] status;
    logic [5:0] status_set;
    logic [5:0] status_clear;
    logic [7:0] missing_count;
    logic [7:0] phase_error_count;
    logic [7:0] drop_count;
    logic [7:0] read_value;
    logic       read_clock;
    logic       settings_clock;
    logic       event_enable;
    logic       event_clock;

    assign write_strobe = select & write;
    assign read_strobe = select & ~write;

    // Store the settings
    clock_gate u_settings_gate (
        .clock       (clock),
        .enable      (write_strobe),
        .test_enable (scan_en),
        .gated_clock (settings_clock)
    );

    always_ff @(posedge settings_clock or negedge reset_n) begin
        if (!reset_n) begin
            estimator_enable <= 1'b1;
            direct_mode <= 1'b0;
            carrier_select <= 2'd0;
            base_lag_low <= 8'd0;
            base_lag_high <= 2'd0;
            group_count <= 5'd31;
            dwell_length <= 8'd127;
            threshold <= 8'd32;
            lead <= 8'd4;
            hysteresis <= 8'd3;
            track_shift <= 4'd2;
            move_limit <= 8'd64;
            direct_delay_low <= 8'd0;
            direct_delay_high <= 2'd0;
        end else begin
            case (address)
                ADDRESS_CONTROL: begin
                    estimator_enable <= write_data[0];
                    direct_mode <= write_data[1];
                end
                ADDRESS_CARRIER_SELECT: carrier_select <= write_data[1:0];
                ADDRESS_BASE_LAG_LOW: base_lag_low <= write_data;
                ADDRESS_BASE_LAG_HIGH: base_lag_high <= write_data[1:0];
                ADDRESS_GROUP_COUNT: group_count <= write_data[4:0];
                ADDRESS_DWELL_LENGTH: dwell_length <= write_data;
                ADDRESS_THRESHOLD: threshold <= write_data;
                ADDRESS_LEAD: lead <= write_data;
                ADDRESS_HYSTERESIS: hysteresis <= write_data;
                ADDRESS_TRACK_SHIFT: track_shift <= write_data[3:0];
                ADDRESS_MOVE_LIMIT: move_limit <= write_data;
                ADDRESS_DIRECT_DELAY_LOW: direct_delay_low <= write_data;
                ADDRESS_DIRECT_DELAY_HIGH: direct_delay_high <= write_data[1:0];
                default: ;
            endcase
        end
    end

    assign base_lag = {base_lag_high, base_lag_low};
    assign direct_value = {direct_delay_high, direct_delay_low};

    // Send the commands one cycle after their write, with the new value in place
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            realign <= 1'b0;
            direct_load <= 1'b0;
        end else begin
            realign <= write_strobe & (address == ADDRESS_CONTROL) & write_data[2];
            direct_load <= write_strobe & (address == ADDRESS_DIRECT_DELAY_HIGH);
        end
    end

    // Keep the sticky bits, letting a hardware event win over a clear
    assign status_set = {realign_refused, delay_commanded, weak_peak, sample_dropped, phase_error, missing_sample};
    assign status_clear = (write_strobe & (address == ADDRESS_STATUS)) ? write_data[5:0] : 6'd0;

    // Clock the status and the counters only with an event or a status write
    assign event_enable = (|status_set) | (|status_clear);

    clock_gate u_event_gate (
        .clock       (clock),
        .enable      (event_enable),
        .test_enable (scan_en),
        .gated_clock (event_clock)
    );

    always_ff @(posedge event_clock or negedge reset_n) begin
        if (!reset_n) begin
            status <= 6'd0;
        end else begin
            status <= (status & ~status_clear) | status_set;
        end
    end

    // Count the events, saturating
    always_ff @(posedge event_clock or negedge reset_n) begin
        if (!reset_n) begin
            missing_count <= 8'd0;
            phase_error_count <= 8'd0;
            drop_count <= 8'd0;
        end else begin
            if (missing_sample & (missing_count != 8'hFF)) begin
                missing_count <= missing_count + 8'd1;
            end
            if (phase_error & (phase_error_count != 8'hFF)) begin
                phase_error_count <= phase_error_count + 8'd1;
            end
            if (sample_dropped & (drop_count != 8'hFF)) begin
                drop_count <= drop_count + 8'd1;
            end
        end
    end

    // Select the read value
    always_comb begin
        case (address)
            ADDRESS_IDENTITY: read_value = IDENTITY;
            ADDRESS_CONTROL: read_value = {6'd0, direct_mode, estimator_enable};
            ADDRESS_CARRIER_SELECT: read_value = {6'd0, carrier_select};
            ADDRESS_BASE_LAG_LOW: read_value = base_lag_low;
            ADDRESS_BASE_LAG_HIGH: read_value = {6'd0, base_lag_high};
            ADDRESS_GROUP_COUNT: read_value = {3'd0, group_count};
            ADDRESS_DWELL_LENGTH: read_value = dwell_length;
            ADDRESS_THRESHOLD: read_value = threshold;
            ADDRESS_LEAD: read_value = lead;
            ADDRESS_HYSTERESIS: read_value = hysteresis;
            ADDRESS_TRACK_SHIFT: read_value = {4'd0, track_shift};
            ADDRESS_MOVE_LIMIT: read_value = move_limit;
            ADDRESS_DIRECT_DELAY_LOW: read_value = direct_delay_low;
            ADDRESS_DIRECT_DELAY_HIGH: read_value = {6'd0, direct_delay_high};
            ADDRESS_STATUS: read_value = {2'd0, status};
            ADDRESS_MISSING_COUNT: read_value = missing_count;
            ADDRESS_PHASE_ERROR_COUNT: read_value = phase_error_count;
            ADDRESS_DROP_COUNT: read_value = drop_count;
            ADDRESS_DELAY_LOW: read_value = delay_current[7:0];
            ADDRESS_DELAY_HIGH: read_value = {6'd0, delay_current[9:8]};
            ADDRESS_TRACKED_LOW: read_value = tracked_delay[7:0];
            ADDRESS_TRACKED_HIGH: read_value = tracked_delay[15:8];
            ADDRESS_MEASURED_LOW: read_value = measured_delay[7:0];
            ADDRESS_MEASURED_HIGH: read_value = measured_delay[15:8];
            ADDRESS_SEARCH_COUNT: read_value = search_count;
            ADDRESS_TRACKER_STATE: read_value = {5'd0, tracker_state};
            default: read_value = 8'd0;
        endcase
    end

    // Register the read value
    clock_gate u_read_gate (
        .clock       (clock),
        .enable      (read_strobe),
        .test_enable (scan_en),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_data <= 8'd0;
        end else begin
            read_data <= read_value;
        end
    end

endmodule
