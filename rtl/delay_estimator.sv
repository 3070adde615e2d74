// Loop delay estimator

module delay_estimator (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         slot_start,
    input  logic [10:0]  pilot_state,
    input  logic [3:0]   received_valid,
    input  logic [127:0] received_data,
    input  logic         enable,
    input  logic         direct_mode,
    input  logic [1:0]   carrier_select,
    input  logic [9:0]   base_lag,
    input  logic [4:0]   group_count,
    input  logic [7:0]   dwell_length,
    input  logic [7:0]   threshold,
    input  logic [7:0]   lead,
    input  logic [7:0]   hysteresis,
    input  logic [7:0]   move_limit,
    input  logic [3:0]   track_shift,
    input  logic         direct_load,
    input  logic [9:0]   direct_value,
    output logic         delay_load,
    output logic [9:0]   delay_value,
    output logic [9:0]   delay_current,
    output logic [15:0]  tracked_delay,
    output logic [15:0]  measured_delay,
    output logic [7:0]   search_count,
    output logic [2:0]   tracker_state,
    output logic         weak_peak,
    output logic         delay_commanded
);

    logic [3:0]  slot_cycle;
    logic        abort;
    logic        fill_first;
    logic        dwell;
    logic        dwell_first_block;
    logic        dwell_block_first;
    logic        dwell_block_last;
    logic        dwell_last;
    logic [4:0]  group;
    logic [1:0]  search_carrier;
    logic [9:0]  search_base;
    logic [4:0]  search_groups;
    logic [12:0] sample_sum;
    logic [12:0] sample_difference;
    logic [21:0] window;
    logic        stream_valid;
    logic        stream_first;
    logic        stream_last;
    logic [10:0] stream_lag;
    logic [4:0]  stream_groups;
    logic [47:0] stream_even;
    logic [47:0] stream_odd;
    logic        done;
    logic [23:0] peak_magnitude;
    logic [23:0] left_magnitude;
    logic [23:0] right_magnitude;
    logic [10:0] peak_lag;
    logic [32:0] magnitude_sum;
    logic [4:0]  peak_groups;

    search_sequencer u_sequencer (
        .clock             (clock),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .slot_start        (slot_start),
        .enable            (enable),
        .carrier_select    (carrier_select),
        .base_lag          (base_lag),
        .group_count       (group_count),
        .dwell_length      (dwell_length),
        .slot_cycle        (slot_cycle),
        .abort             (abort),
        .fill_first        (fill_first),
        .dwell             (dwell),
        .dwell_first_block (dwell_first_block),
        .dwell_block_first (dwell_block_first),
        .dwell_block_last  (dwell_block_last),
        .dwell_last        (dwell_last),
        .group             (group),
        .search_carrier    (search_carrier),
        .search_base       (search_base),
        .search_groups     (search_groups)
    );

    sample_capture u_sample (
        .clock             (clock),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .slot_cycle        (slot_cycle),
        .carrier           (search_carrier),
        .received_valid    (received_valid),
        .received_data     (received_data),
        .sample_sum        (sample_sum),
        .sample_difference (sample_difference)
    );

    pilot_delay_line u_pilot (
        .clock       (clock),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .slot_cycle  (slot_cycle),
        .fill_first  (fill_first),
        .search_base (search_base),
        .group       (group),
        .pilot_state (pilot_state),
        .window      (window)
    );

    correlator u_correlator (
        .clock             (clock),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .slot_cycle        (slot_cycle),
        .abort             (abort),
        .dwell             (dwell),
        .dwell_first_block (dwell_first_block),
        .dwell_block_first (dwell_block_first),
        .dwell_block_last  (dwell_block_last),
        .dwell_last        (dwell_last),
        .group             (group),
        .search_base       (search_base),
        .search_groups     (search_groups),
        .sample_sum        (sample_sum),
        .sample_difference (sample_difference),
        .window            (window),
        .stream_valid      (stream_valid),
        .stream_first      (stream_first),
        .stream_last       (stream_last),
        .stream_lag        (stream_lag),
        .stream_groups     (stream_groups),
        .stream_even       (stream_even),
        .stream_odd        (stream_odd)
    );

    peak_tracker u_peak (
        .clock           (clock),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .abort           (abort),
        .stream_valid    (stream_valid),
        .stream_first    (stream_first),
        .stream_last     (stream_last),
        .stream_lag      (stream_lag),
        .stream_groups   (stream_groups),
        .stream_even     (stream_even),
        .stream_odd      (stream_odd),
        .done            (done),
        .peak_magnitude  (peak_magnitude),
        .left_magnitude  (left_magnitude),
        .right_magnitude (right_magnitude),
        .peak_lag        (peak_lag),
        .magnitude_sum   (magnitude_sum),
        .peak_groups     (peak_groups)
    );

    delay_tracker u_tracker (
        .clock           (clock),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .slot_cycle      (slot_cycle),
        .abort           (abort),
        .done            (done),
        .peak_magnitude  (peak_magnitude),
        .left_magnitude  (left_magnitude),
        .right_magnitude (right_magnitude),
        .peak_lag        (peak_lag),
        .magnitude_sum   (magnitude_sum),
        .peak_groups     (peak_groups),
        .direct_mode     (direct_mode),
        .threshold       (threshold),
        .lead            (lead),
        .hysteresis      (hysteresis),
        .move_limit      (move_limit),
        .track_shift     (track_shift),
        .direct_load     (direct_load),
        .direct_value    (direct_value),
        .delay_load      (delay_load),
        .delay_value     (delay_value),
        .tracked_delay   (tracked_delay),
        .measured_delay  (measured_delay),
        .search_count    (search_count),
        .tracker_state   (tracker_state),
        .weak_peak       (weak_peak),
        .delay_commanded (delay_commanded)
    );

    assign delay_current = delay_value;

endmodule
