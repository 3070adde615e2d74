// Reference buffer

module reference_buffer #(
    parameter int TAPS = 8
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        read_start,
    input  logic [9:0]  delay,
    input  logic        write_request,
    input  logic [31:0] write_data,
    output logic        window_parity,
    output logic [31:0] window_even,
    output logic [31:0] window_odd
);

    localparam int READS = (TAPS + 1) / 2;
    localparam int COUNT_WIDTH = $clog2(READS);

    // Locate the window of the next sample and the newest written position
    logic [9:0] next_window;
    logic [9:0] window_first;
    logic [9:0] window_second;
    logic [9:0] write_index;

    assign window_first = next_window - delay;
    assign window_second = next_window + ~delay;
    assign write_index = next_window - 10'd2;

    // Clock the window registers from a read start to the last read
    logic reading;
    logic window_clock;

    clock_gate u_window_gate (
        .clock       (clock),
        .enable      (read_start | reading),
        .test_enable (scan_en),
        .gated_clock (window_clock)
    );

    always_ff @(posedge window_clock or negedge reset_n) begin
        if (!reset_n) begin
            next_window <= 10'd1023;
        end else if (read_start) begin
            next_window <= next_window + 10'd1;
        end
    end

    // Step through the reads of the window, one sample pair per cycle
    logic                   last_read;
    logic [COUNT_WIDTH-1:0] read_count;
    logic [9:0]             window_age;
    logic [9:0]             fill_count;
    logic                   fill_clock;

    assign last_read = read_count == COUNT_WIDTH'(READS - 1);

    always_ff @(posedge window_clock or negedge reset_n) begin
        if (!reset_n) begin
            reading <= 1'b0;
            read_count <= '0;
            window_age <= '0;
            window_parity <= 1'b0;
        end else if (read_start) begin
            reading <= 1'b1;
            read_count <= '0;
            window_age <= delay - 10'd2;
            window_parity <= window_first[0];
        end else begin
            reading <= ~last_read;
            read_count <= read_count + 1'b1;
            window_age <= window_age + 10'd2;
        end
    end

    // Count the samples written since reset, up to the buffer size
    clock_gate u_fill_gate (
        .clock       (clock),
        .enable      (write_request && fill_count != 10'd1023),
        .test_enable (scan_en),
        .gated_clock (fill_clock)
    );

    always_ff @(posedge fill_clock or negedge reset_n) begin
        if (!reset_n) begin
            fill_count <= '0;
        end else begin
            fill_count <= fill_count + 10'd1;
        end
    end

    // Mark window samples older than the fill count, which hold no sample since reset
    logic zero_first;
    logic zero_second;

    assign zero_first = window_age >= fill_count;
    assign zero_second = {1'b0, window_age} + 11'd1 >= {1'b0, fill_count};

    // Drive each memory from registers and capture each read next to its pins
    logic [31:0] window_sample [2];

    for (genvar bank = 0; bank < 2; bank++) begin : memory
        logic        write_here;
        logic        address_enable;
        logic        address_clock;
        logic        data_clock;
        logic        capture_clock;
        logic        memory_enable;
        logic        memory_write;
        logic [8:0]  memory_address;
        logic [8:0]  read_address;
        logic [31:0] memory_data;
        logic [31:0] read_data;
        logic        read_issued;
        logic        zero_pending;
        logic [31:0] captured;
        logic        zero_captured;

        assign write_here = write_request & (write_index[0] == 1'(bank));
        assign address_enable = read_start | (reading & ~last_read) | write_here;
        assign read_address = (bank == 0) ? window_first[9:1] : window_second[9:1];

        clock_gate u_address_gate (
            .clock       (clock),
            .enable      (address_enable),
            .test_enable (scan_en),
            .gated_clock (address_clock)
        );

        always_ff @(posedge address_clock or negedge reset_n) begin
            if (!reset_n) begin
                memory_address <= '0;
            end else if (write_here) begin
                memory_address <= write_index[9:1];
            end else if (read_start) begin
                memory_address <= read_address;
            end else begin
                memory_address <= memory_address - 9'd1;
            end
        end

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                memory_enable <= 1'b0;
                memory_write <= 1'b0;
                read_issued <= 1'b0;
            end else begin
                memory_enable <= address_enable;
                memory_write <= write_here;
                read_issued <= memory_enable & ~memory_write;
            end
        end

        clock_gate u_data_gate (
            .clock       (clock),
            .enable      (write_here),
            .test_enable (scan_en),
            .gated_clock (data_clock)
        );

        always_ff @(posedge data_clock or negedge reset_n) begin
            if (!reset_n) begin
                memory_data <= '0;
            end else begin
                memory_data <= write_data;
            end
        end

        sram_512x32 u_sram (
            .clock      (clock),
            .enable     (memory_enable),
            .write      (memory_write),
            .address    (memory_address),
            .write_data (memory_data),
            .read_data  (read_data)
        );

        // Match the zero mark to the read, which is even or odd by the window's parity
        always_ff @(posedge window_clock or negedge reset_n) begin
            if (!reset_n) begin
                zero_pending <= 1'b0;
            end else if (reading) begin
                zero_pending <= (window_parity == 1'(bank)) ? zero_first : zero_second;
            end
        end

        clock_gate u_capture_gate (
            .clock       (clock),
            .enable      (read_issued),
            .test_enable (scan_en),
            .gated_clock (capture_clock)
        );

        always_ff @(posedge capture_clock or negedge reset_n) begin
            if (!reset_n) begin
                captured <= '0;
                zero_captured <= 1'b1;
            end else begin
                captured <= read_data;
                zero_captured <= zero_pending;
            end
        end

        assign window_sample[bank] = zero_captured ? 32'd0 : captured;
    end

    assign window_even = window_sample[0];
    assign window_odd = window_sample[1];

    // Check that a write never interrupts the reads of a window
    property write_after_reads;
        @(posedge clock) disable iff (!reset_n) write_request |-> !reading || last_read;
    endproperty

    assert property (write_after_reads);

endmodule
