// Framer interleave

module framer_interleave (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic [3:0]   cleaned_valid,
    input  logic [127:0] cleaned_data,
    input  logic         framer_slot,
    output logic [31:0]  framer_data,
    output logic [1:0]   framer_index,
    output logic         framer_valid,
    output logic         sample_dropped
);

    logic [3:0]       capture_valid;
    logic [3:0][31:0] capture_data;
    logic [3:0]       transfer_valid;
    logic [3:0][31:0] transfer_data;
    logic [3:0]       push;
    logic [3:0]       pop;
    logic [3:0][31:0] head_data;
    logic [3:0]       empty;
    logic [3:0]       full;
    logic             arrival;
    logic             drop;
    logic             slot_pin;
    logic [1:0]       turn;
    logic             grant;
    logic             output_clock;

    for (genvar p = 0; p < 4; p++) begin : g_carrier
        logic        capture_clock;
        logic        transfer_clock;
        logic [31:0] capture_hold;
        logic [31:0] transfer_hold;

        // Capture next to the partition's pins
        clock_gate u_capture_gate (
            .clock       (clock),
            .enable      (cleaned_valid[p]),
            .test_enable (scan_en),
            .gated_clock (capture_clock)
        );

        always_ff @(posedge capture_clock or negedge reset_n) begin
            if (!reset_n) begin
                capture_hold <= '0;
            end else begin
                capture_hold <= cleaned_data[32*p +: 32];
            end
        end

        assign capture_data[p] = capture_hold;

        // Carry it east through one stage for the long wire of the western partitions
        clock_gate u_transfer_gate (
            .clock       (clock),
            .enable      (capture_valid[p]),
            .test_enable (scan_en),
            .gated_clock (transfer_clock)
        );

        always_ff @(posedge transfer_clock or negedge reset_n) begin
            if (!reset_n) begin
                transfer_hold <= '0;
            end else begin
                transfer_hold <= capture_data[p];
            end
        end

        assign transfer_data[p] = transfer_hold;

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                capture_valid[p] <= 1'b0;
                transfer_valid[p] <= 1'b0;
            end else begin
                capture_valid[p] <= cleaned_valid[p];
                transfer_valid[p] <= capture_valid[p];
            end
        end

        // Queue the carrier
        sample_fifo u_fifo (
            .clock     (clock),
            .reset_n   (reset_n),
            .scan_en   (scan_en),
            .push      (push[p]),
            .push_data (transfer_data[p]),
            .pop       (pop[p]),
            .head_data (head_data[p]),
            .empty     (empty[p]),
            .full      (full[p])
        );

        assign push[p] = transfer_valid[p] & ~drop;
        assign pop[p] = grant & (turn == p);
    end

    // Drop the whole sample when any carrier has no room
    assign arrival = |transfer_valid;
    assign drop = arrival & (|full);

    // Register the framer's strobe at its pin
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_pin <= 1'b0;
            sample_dropped <= 1'b0;
        end else begin
            slot_pin <= framer_slot;
            sample_dropped <= drop;
        end
    end

    // Grant the next carrier in turn
    assign grant = slot_pin & ~empty[turn];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            turn <= 2'd0;
            framer_index <= 2'd0;
            framer_valid <= 1'b0;
        end else begin
            if (grant) begin
                turn <= turn + 2'd1;
                framer_index <= turn;
            end
            framer_valid <= grant;
        end
    end

    // Load the word into the output register at the east pins
    clock_gate u_output_gate (
        .clock       (clock),
        .enable      (grant),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock or negedge reset_n) begin
        if (!reset_n) begin
            framer_data <= '0;
        end else begin
            framer_data <= head_data[turn];
        end
    end

endmodule
