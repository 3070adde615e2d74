// Sample FIFO

module sample_fifo (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [31:0] push_data,
    input  logic        pop,
    output logic [31:0] head_data,
    output logic        empty,
    output logic        full
);

    logic [3:0][31:0] entry;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       fill;

    // Store each entry behind its own clock gate
    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic        entry_clock;
        logic [31:0] entry_data;

        clock_gate u_entry_gate (
            .clock       (clock),
            .enable      (push & (write_pointer == e)),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock or negedge reset_n) begin
            if (!reset_n) begin
                entry_data <= '0;
            end else begin
                entry_data <= push_data;
            end
        end

        assign entry[e] = entry_data;
    end

    // Move the pointers and the fill count
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fill <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push & ~pop) begin
                fill <= fill + 3'd1;
            end else if (pop & ~push) begin
                fill <= fill - 3'd1;
            end
        end
    end

    assign head_data = entry[read_pointer];
    assign empty = (fill == 3'd0);
    assign full = (fill == 3'd4);

endmodule
