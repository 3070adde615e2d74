// Slot timer

module slot_timer (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        sample_present,
    input  logic        realign,
    output logic        realign_refused,
    input  logic        delay_load,
    input  logic [9:0]  delay_value,
    output logic        sample_cycle,
    output logic        check_cycle,
    output logic        slot_start,
    output logic [10:0] pilot_state,
    output logic [3:0]  partition_slot_start,
    output logic [7:0]  partition_pilot_symbol,
    output logic [3:0]  partition_delay_load,
    output logic [39:0] partition_delay_value
);

    logic       running;
    logic [3:0] slot_cycle;
    logic       realign_pending;
    logic       slot_sent;
    logic       slot_end;
    logic       next_running;
    logic [3:0] next_cycle;
    logic       next_start;
    logic       pilot_step;
    logic       pilot_clock;
    logic [1:0] pilot_symbol;

    // Find the slot cycle of the sample at the pin register
    assign slot_end = running & (slot_cycle == 4'd15);
    assign next_running = running | sample_present;
    assign next_cycle = (running & ~slot_end) ? slot_cycle + 4'd1 : 4'd0;
    assign next_start = next_running & (next_cycle == 4'd0);

    assign sample_cycle = next_running & ~next_cycle[0];
    assign check_cycle = next_running & next_cycle[0];

    // Count the slot cycles
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
            slot_cycle <= 4'd0;
            slot_start <= 1'b0;
            slot_sent <= 1'b0;
        end else begin
            running <= next_running;
            slot_cycle <= next_cycle;
            slot_start <= next_start;
            if (next_start) begin
                slot_sent <= 1'b1;
            end
        end
    end

    // Refuse a realign that would stretch the slot
    // Waiting for a late or out-of-phase sample would give the partitions a slot longer than 16 cycles, so the timer
    // runs on and the refusal goes to the status register.
    assign realign_refused = slot_end & (realign | realign_pending) & ~sample_present;

    // Hold a realign command until the slot ends so that no slot is cut short
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            realign_pending <= 1'b0;
        end else begin
            realign_pending <= running & ~slot_end & (realign | realign_pending);
        end
    end

    // Step the pilot generator into each slot after the first
    // Behind its gate the generator takes its reset value only from a falling reset edge. A simulation whose reset
    // root is low from time 0 must therefore start the root high, as the bench does with test_mode, or the
    // generator stays in its all-zero lock-up state.
    assign pilot_step = next_start & slot_sent;

    clock_gate u_pilot_gate (
        .clock       (clock),
        .enable      (pilot_step),
        .test_enable (scan_en),
        .gated_clock (pilot_clock)
    );

    always_ff @(posedge pilot_clock or negedge reset_n) begin
        if (!reset_n) begin
            pilot_state <= '1;
        end else begin
            pilot_state <= {pilot_state[9:0], pilot_state[10] ^ pilot_state[8]};
        end
    end

    // Take the Q bit 1024 symbols ahead of the I bit
    // State bits 5 and 6 add up to that offset, which keeps the pilot's quadrature sidelobe 1023 lags from its
    // peak and so outside any search.
    assign pilot_symbol = {pilot_state[1], pilot_state[6] ^ pilot_state[5]};

    // Broadcast from a register next to each partition's pins
    for (genvar p = 0; p < 4; p++) begin : g_partition
        logic       delay_clock;
        logic [9:0] delay_hold;

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                partition_slot_start[p] <= 1'b0;
                partition_pilot_symbol[2*p +: 2] <= 2'd0;
                partition_delay_load[p] <= 1'b0;
            end else begin
                partition_slot_start[p] <= slot_start;
                partition_pilot_symbol[2*p +: 2] <= pilot_symbol;
                partition_delay_load[p] <= delay_load;
            end
        end

        clock_gate u_delay_gate (
            .clock       (clock),
            .enable      (delay_load),
            .test_enable (scan_en),
            .gated_clock (delay_clock)
        );

        always_ff @(posedge delay_clock or negedge reset_n) begin
            if (!reset_n) begin
                delay_hold <= '0;
            end else begin
                delay_hold <= delay_value;
            end
        end

        assign partition_delay_value[10*p +: 10] = delay_hold;
    end

    // The pilot generator never sits in its all-zero lock-up state
    assert property (@(posedge clock) disable iff (!reset_n) pilot_state != '0);

endmodule
