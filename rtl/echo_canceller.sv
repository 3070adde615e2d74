// Echo canceller top

module echo_canceller (
    input  logic        core_clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic [31:0] conv_data,
    input  logic        conv_valid,
    input  logic [19:0] scan_in,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        framer_slot,
    output logic [31:0] framer_data,
    output logic [1:0]  framer_index,
    output logic        framer_valid,
    output logic [19:0] scan_out,
    input  logic        ring_rst_n,
    input  logic [3:0]  ring_node_id,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame
);

    logic         core_reset_n;
    logic         ring_reset_n;

    logic         sample_present;
    logic         sample_cycle;
    logic         check_cycle;
    logic [3:0]   wide_valid;
    logic [127:0] wide_data;
    logic         missing_sample;
    logic         phase_error;

    logic         slot_start;
    logic [10:0]  pilot_state;
    logic [3:0]   partition_slot_start;
    logic [7:0]   partition_pilot_symbol;
    logic [3:0]   partition_delay_load;
    logic [39:0]  partition_delay_value;

    logic [3:0]   cleaned_valid;
    logic [127:0] cleaned_data;
    logic [3:0]   received_valid;
    logic [127:0] received_data;
    logic [3:0]   received_capture_valid;
    logic [127:0] received_capture_data;
    logic         sample_dropped;

    logic [3:0]   cfg_select;
    logic [3:0]   cfg_write;
    logic [23:0]  cfg_address;
    logic [31:0]  cfg_wdata;
    logic [31:0]  cfg_rdata;

    logic         bridge_active;
    logic         bridge_idle;
    logic         read_in_flight;
    logic         read_waiting;
    logic [7:0]   read_data;
    logic         request;
    logic         request_write;
    logic [2:0]   request_block;
    logic [5:0]   request_address;
    logic [7:0]   request_data;
    logic         fetch_taken;

    logic         register_select;
    logic         register_write;
    logic [5:0]   register_address;
    logic [7:0]   register_write_data;
    logic [7:0]   register_read_data;

    logic         estimator_enable;
    logic         direct_mode;
    logic         realign;
    logic         realign_refused;
    logic [1:0]   carrier_select;
    logic [9:0]   base_lag;
    logic [4:0]   group_count;
    logic [7:0]   dwell_length;
    logic [7:0]   threshold;
    logic [7:0]   lead;
    logic [7:0]   hysteresis;
    logic [3:0]   track_shift;
    logic [7:0]   move_limit;
    logic         direct_load;
    logic [9:0]   direct_value;

    logic         delay_load;
    logic [9:0]   delay_value;
    logic [9:0]   delay_current;
    logic [15:0]  tracked_delay;
    logic [15:0]  measured_delay;
    logic [7:0]   search_count;
    logic [2:0]   tracker_state;
    logic         weak_peak;
    logic         delay_commanded;

    // Reset roots
    reset_synchronizer u_core_reset (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    reset_synchronizer u_ring_reset (
        .clock       (ring_clk),
        .reset_in_n  (ring_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_reset_n)
    );

    // Wideband input
    converter_input u_converter_input (
        .clock          (core_clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .conv_data      (conv_data),
        .conv_valid     (conv_valid),
        .sample_cycle   (sample_cycle),
        .check_cycle    (check_cycle),
        .sample_present (sample_present),
        .wide_valid     (wide_valid),
        .wide_data      (wide_data),
        .missing_sample (missing_sample),
        .phase_error    (phase_error)
    );

    slot_timer u_slot_timer (
        .clock                  (core_clk),
        .reset_n                (core_reset_n),
        .scan_en                (scan_en),
        .sample_present         (sample_present),
        .realign                (realign),
        .realign_refused        (realign_refused),
        .delay_load             (delay_load),
        .delay_value            (delay_value),
        .sample_cycle           (sample_cycle),
        .check_cycle            (check_cycle),
        .slot_start             (slot_start),
        .pilot_state            (pilot_state),
        .partition_slot_start   (partition_slot_start),
        .partition_pilot_symbol (partition_pilot_symbol),
        .partition_delay_load   (partition_delay_load),
        .partition_delay_value  (partition_delay_value)
    );

    // Partitions
    carrier_canceller u_partition0 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .wide_data      (wide_data[31:0]),
        .wide_valid     (wide_valid[0]),
        .slot_start     (partition_slot_start[0]),
        .pilot_symbol   (partition_pilot_symbol[1:0]),
        .delay_value    (partition_delay_value[9:0]),
        .delay_load     (partition_delay_load[0]),
        .cleaned_data   (cleaned_data[31:0]),
        .cleaned_valid  (cleaned_valid[0]),
        .received_data  (received_data[31:0]),
        .received_valid (received_valid[0]),
        .cfg_select     (cfg_select[0]),
        .cfg_write      (cfg_write[0]),
        .cfg_address    (cfg_address[5:0]),
        .cfg_wdata      (cfg_wdata[7:0]),
        .cfg_rdata      (cfg_rdata[7:0])
    );

    carrier_canceller u_partition1 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .wide_data      (wide_data[63:32]),
        .wide_valid     (wide_valid[1]),
        .slot_start     (partition_slot_start[1]),
        .pilot_symbol   (partition_pilot_symbol[3:2]),
        .delay_value    (partition_delay_value[19:10]),
        .delay_load     (partition_delay_load[1]),
        .cleaned_data   (cleaned_data[63:32]),
        .cleaned_valid  (cleaned_valid[1]),
        .received_data  (received_data[63:32]),
        .received_valid (received_valid[1]),
        .cfg_select     (cfg_select[1]),
        .cfg_write      (cfg_write[1]),
        .cfg_address    (cfg_address[11:6]),
        .cfg_wdata      (cfg_wdata[15:8]),
        .cfg_rdata      (cfg_rdata[15:8])
    );

    carrier_canceller u_partition2 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .wide_data      (wide_data[95:64]),
        .wide_valid     (wide_valid[2]),
        .slot_start     (partition_slot_start[2]),
        .pilot_symbol   (partition_pilot_symbol[5:4]),
        .delay_value    (partition_delay_value[29:20]),
        .delay_load     (partition_delay_load[2]),
        .cleaned_data   (cleaned_data[95:64]),
        .cleaned_valid  (cleaned_valid[2]),
        .received_data  (received_data[95:64]),
        .received_valid (received_valid[2]),
        .cfg_select     (cfg_select[2]),
        .cfg_write      (cfg_write[2]),
        .cfg_address    (cfg_address[17:12]),
        .cfg_wdata      (cfg_wdata[23:16]),
        .cfg_rdata      (cfg_rdata[23:16])
    );

    carrier_canceller u_partition3 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[19:16]),
        .scan_out       (scan_out[19:16]),
        .wide_data      (wide_data[127:96]),
        .wide_valid     (wide_valid[3]),
        .slot_start     (partition_slot_start[3]),
        .pilot_symbol   (partition_pilot_symbol[7:6]),
        .delay_value    (partition_delay_value[39:30]),
        .delay_load     (partition_delay_load[3]),
        .cleaned_data   (cleaned_data[127:96]),
        .cleaned_valid  (cleaned_valid[3]),
        .received_data  (received_data[127:96]),
        .received_valid (received_valid[3]),
        .cfg_select     (cfg_select[3]),
        .cfg_write      (cfg_write[3]),
        .cfg_address    (cfg_address[23:18]),
        .cfg_wdata      (cfg_wdata[31:24]),
        .cfg_rdata      (cfg_rdata[31:24])
    );

    // Tie the top chains off until scan insertion
    assign scan_out[3:0] = 4'd0;

    // Capture the received samples next to each partition's pins
    for (genvar p = 0; p < 4; p++) begin : g_received
        logic        capture_clock;
        logic [31:0] capture_hold;

        clock_gate u_capture_gate (
            .clock       (core_clk),
            .enable      (received_valid[p]),
            .test_enable (scan_en),
            .gated_clock (capture_clock)
        );

        always_ff @(posedge capture_clock or negedge core_reset_n) begin
            if (!core_reset_n) begin
                capture_hold <= '0;
            end else begin
                capture_hold <= received_data[32*p +: 32];
            end
        end

        assign received_capture_data[32*p +: 32] = capture_hold;

        always_ff @(posedge core_clk or negedge core_reset_n) begin
            if (!core_reset_n) begin
                received_capture_valid[p] <= 1'b0;
            end else begin
                received_capture_valid[p] <= received_valid[p];
            end
        end
    end

    // Delay estimator
    delay_estimator u_estimator (
        .clock           (core_clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .slot_start      (slot_start),
        .pilot_state     (pilot_state),
        .received_valid  (received_capture_valid),
        .received_data   (received_capture_data),
        .enable          (estimator_enable),
        .direct_mode     (direct_mode),
        .carrier_select  (carrier_select),
        .base_lag        (base_lag),
        .group_count     (group_count),
        .dwell_length    (dwell_length),
        .threshold       (threshold),
        .lead            (lead),
        .hysteresis      (hysteresis),
        .move_limit      (move_limit),
        .track_shift     (track_shift),
        .direct_load     (direct_load),
        .direct_value    (direct_value),
        .delay_load      (delay_load),
        .delay_value     (delay_value),
        .delay_current   (delay_current),
        .tracked_delay   (tracked_delay),
        .measured_delay  (measured_delay),
        .search_count    (search_count),
        .tracker_state   (tracker_state),
        .weak_peak       (weak_peak),
        .delay_commanded (delay_commanded)
    );

    // Framer output
    framer_interleave u_framer_interleave (
        .clock          (core_clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .cleaned_valid  (cleaned_valid),
        .cleaned_data   (cleaned_data),
        .framer_slot    (framer_slot),
        .framer_data    (framer_data),
        .framer_index   (framer_index),
        .framer_valid   (framer_valid),
        .sample_dropped (sample_dropped)
    );

    // Register ring
    ring_node u_ring_node (
        .clock           (ring_clk),
        .reset_n         (ring_reset_n),
        .ring_node_id    (ring_node_id),
        .ring_in_data    (ring_in_data),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .bridge_active   (bridge_active),
        .bridge_idle     (bridge_idle),
        .read_in_flight  (read_in_flight),
        .read_waiting    (read_waiting),
        .read_data       (read_data),
        .request         (request),
        .request_write   (request_write),
        .request_block   (request_block),
        .request_address (request_address),
        .request_data    (request_data),
        .fetch_taken     (fetch_taken)
    );

    register_bridge u_register_bridge (
        .ring_clk            (ring_clk),
        .ring_reset_n        (ring_reset_n),
        .core_clk            (core_clk),
        .core_reset_n        (core_reset_n),
        .scan_en             (scan_en),
        .request             (request),
        .request_write       (request_write),
        .request_block       (request_block),
        .request_address     (request_address),
        .request_data        (request_data),
        .fetch_taken         (fetch_taken),
        .bridge_active       (bridge_active),
        .bridge_idle         (bridge_idle),
        .read_in_flight      (read_in_flight),
        .read_waiting        (read_waiting),
        .read_data           (read_data),
        .register_select     (register_select),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .cfg_select          (cfg_select),
        .cfg_write           (cfg_write),
        .cfg_address         (cfg_address),
        .cfg_wdata           (cfg_wdata),
        .cfg_rdata           (cfg_rdata)
    );

    top_registers u_top_registers (
        .clock            (core_clk),
        .reset_n          (core_reset_n),
        .scan_en          (scan_en),
        .select           (register_select),
        .write            (register_write),
        .address          (register_address),
        .write_data       (register_write_data),
        .read_data        (register_read_data),
        .missing_sample   (missing_sample),
        .phase_error      (phase_error),
        .sample_dropped   (sample_dropped),
        .weak_peak        (weak_peak),
        .delay_commanded  (delay_commanded),
        .delay_current    (delay_current),
        .tracked_delay    (tracked_delay),
        .measured_delay   (measured_delay),
        .search_count     (search_count),
        .tracker_state    (tracker_state),
        .estimator_enable (estimator_enable),
        .direct_mode      (direct_mode),
        .realign          (realign),
        .realign_refused  (realign_refused),
        .carrier_select   (carrier_select),
        .base_lag         (base_lag),
        .group_count      (group_count),
        .dwell_length     (dwell_length),
        .threshold        (threshold),
        .lead             (lead),
        .hysteresis       (hysteresis),
        .track_shift      (track_shift),
        .move_limit       (move_limit),
        .direct_load      (direct_load),
        .direct_value     (direct_value)
    );

endmodule
