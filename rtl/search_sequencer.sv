// Search sequencer

module search_sequencer (
    input  logic       clock,
    input  logic       reset_n,
    input  logic       scan_en,
    input  logic       slot_start,
    input  logic       enable,
    input  logic [1:0] carrier_select,
    input  logic [9:0] base_lag,
    input  logic [4:0] group_count,
    input  logic [7:0] dwell_length,
    output logic [3:0] slot_cycle,
    output logic       abort,
    output logic       fill_first,
    output logic       dwell,
    output logic       dwell_first_block,
    output logic       dwell_block_first,
    output logic       dwell_block_last,
    output logic       dwell_last,
    output logic [4:0] group,
    output logic [1:0] search_carrier,
    output logic [9:0] search_base,
    output logic [4:0] search_groups
);

    logic        started;
    logic        searching;
    logic [11:0] slot_index;
    logic [7:0]  search_dwell;
    logic        slot_end;
    logic        misaligned;
    logic        restart;
    logic        group_done;
    logic        search_done;
    logic        start;
    logic        stop;
    logic        advance;
    logic        state_clock;
    logic        snapshot_clock;

    // Slot events
    always_comb begin
        slot_end = started & ~slot_start & (slot_cycle == 4'd15);
        misaligned = started & (slot_start != (slot_cycle == 4'd0));
        restart = slot_start & (~started | misaligned);
        group_done = dwell & (slot_index == {search_dwell, 4'b1111});
        search_done = group_done & (group == search_groups);
        start = enable & (restart | slot_end & (~searching | search_done));
        stop = ~enable & (slot_end | restart) | misaligned & ~slot_start;
        advance = slot_end & enable & searching & ~search_done;
    end

    // Slot cycle counter
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_cycle <= 4'd0;
            started <= 1'b0;
            abort <= 1'b0;
        end else begin
            slot_cycle <= slot_start ? 4'd1 : slot_cycle + 4'd1;
            started <= slot_start | started & (slot_cycle != 4'd0);
            abort <= misaligned | slot_end & ~enable;
        end
    end

    // Fill and dwell slots
    clock_gate u_state_gate (
        .clock       (clock),
        .enable      (start | stop | advance),
        .test_enable (scan_en),
        .gated_clock (state_clock)
    );

    always_ff @(posedge state_clock or negedge reset_n) begin
        if (!reset_n) begin
            searching <= 1'b0;
            dwell <= 1'b0;
            slot_index <= 12'd0;
            group <= 5'd0;
        end else if (start) begin
            searching <= 1'b1;
            dwell <= 1'b0;
            slot_index <= 12'd0;
            group <= 5'd0;
        end else if (stop) begin
            searching <= 1'b0;
            dwell <= 1'b0;
        end else if (!dwell) begin
            dwell <= (slot_index[3:0] == 4'd15);
            slot_index <= (slot_index[3:0] == 4'd15) ? 12'd0 : slot_index + 12'd1;
        end else if (group_done) begin
            dwell <= 1'b0;
            slot_index <= 12'd0;
            group <= group + 5'd1;
        end else begin
            slot_index <= slot_index + 12'd1;
        end
    end

    // Search registers
    clock_gate u_snapshot_gate (
        .clock       (clock),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clock (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock or negedge reset_n) begin
        if (!reset_n) begin
            search_carrier <= 2'd0;
            search_base <= 10'd0;
            search_groups <= 5'd0;
            search_dwell <= 8'd0;
        end else begin
            search_carrier <= carrier_select;
            search_base <= base_lag;
            search_groups <= group_count;
            search_dwell <= dwell_length;
        end
    end

    assign fill_first = searching & ~dwell & (slot_index == 12'd0);
    assign dwell_first_block = dwell & (slot_index[11:4] == 8'd0);
    assign dwell_block_first = dwell & (slot_index[3:0] == 4'd0);
    assign dwell_block_last = dwell & (slot_index[3:0] == 4'd15);
    assign dwell_last = group_done;

endmodule
