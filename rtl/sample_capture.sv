// Received sample capture

module sample_capture (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic [3:0]   slot_cycle,
    input  logic [1:0]   carrier,
    input  logic [3:0]   received_valid,
    input  logic [127:0] received_data,
    output logic [12:0]  sample_sum,
    output logic [12:0]  sample_difference
);

    logic [31:0] selected;
    logic        selected_valid;
    logic [12:0] arriving_sum;
    logic [12:0] arriving_difference;
    logic [12:0] held_sum;
    logic [12:0] held_difference;
    logic        held;
    logic        slot_last;
    logic        held_clock;
    logic        sample_clock;

    // Select carrier and scale
    always_comb begin
        selected = received_data[32 * carrier +: 32];
        selected_valid = received_valid[carrier];
        arriving_sum = {selected[31], selected[31:20]} + {selected[15], selected[15:4]};
        arriving_difference = {selected[31], selected[31:20]} - {selected[15], selected[15:4]};
        slot_last = (slot_cycle == 4'd15);
    end

    // Hold sample until slot end
    clock_gate u_held_gate (
        .clock       (clock),
        .enable      (selected_valid),
        .test_enable (scan_en),
        .gated_clock (held_clock)
    );

    always_ff @(posedge held_clock or negedge reset_n) begin
        if (!reset_n) begin
            held_sum <= 13'd0;
            held_difference <= 13'd0;
        end else begin
            held_sum <= arriving_sum;
            held_difference <= arriving_difference;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            held <= 1'b0;
        end else begin
            held <= selected_valid & ~slot_last | held & ~slot_last;
        end
    end

    // Pass sample to next slot
    // A sample that arrives in cycle 15 bypasses the hold register, so r_t is ready in cycle 0 of slot t + 1.
    clock_gate u_sample_gate (
        .clock       (clock),
        .enable      (slot_last),
        .test_enable (scan_en),
        .gated_clock (sample_clock)
    );

    always_ff @(posedge sample_clock or negedge reset_n) begin
        if (!reset_n) begin
            sample_sum <= 13'd0;
            sample_difference <= 13'd0;
        end else if (selected_valid) begin
            sample_sum <= arriving_sum;
            sample_difference <= arriving_difference;
        end else if (held) begin
            sample_sum <= held_sum;
            sample_difference <= held_difference;
        end else begin
            sample_sum <= 13'd0;
            sample_difference <= 13'd0;
        end
    end

endmodule
