// Ring host
`timescale 1ns/1ps
module ring_host (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic [3:0] node_id,
    output logic [7:0] ring_in_data,
    output logic       ring_in_frame,
    input  logic [7:0] ring_out_data,
    input  logic       ring_out_frame
);

    localparam real RING_PERIOD = 40.0;

    // Cycle count and the time of its rising edge
    int      cycle = 0;
    realtime cycle_time = 0.0;

    // Bytes sent and returned, by cycle
    logic [7:0] tx_data [int];
    logic       tx_frame [int];
    logic [7:0] rx_data [int];
    logic       rx_frame [int];

    // Reset history of the ring side
    int reset_first_cycle = -1000;
    int reset_last_cycle = -1000;
    bit armed = 1'b0;

    int  error_count = 0;
    int  last_start = -1000;
    int  last_scheduled = -1000;
    int  packet_count = 0;
    int  checked_bytes = 0;
    int  status_random_state = 1;
    event returned;

    initial begin
        ring_in_data = 8'h00;
        ring_in_frame = 1'b0;
    end

    // Count rising edges
    always @(posedge ring_clk) begin
        cycle = cycle + 1;
        cycle_time = $realtime;
        if (!ring_rst_n)
            reset_last_cycle = cycle;
    end

    // Note every reset edge
    always @(negedge ring_rst_n) begin
        armed = 1'b1;
        reset_first_cycle = cycle;
        reset_last_cycle = cycle;
    end

    always @(posedge ring_rst_n) begin
        reset_last_cycle = cycle;
    end

    // Record, check and drive one cycle
    always @(negedge ring_clk) begin
        if (!ring_rst_n)
            reset_last_cycle = cycle;
        rx_data[cycle] = ring_out_data;
        rx_frame[cycle] = ring_out_frame;
        check_returned(cycle);
        ring_in_data <= tx_data.exists(cycle) ? tx_data[cycle] : 8'h00;
        ring_in_frame <= tx_frame.exists(cycle) ? tx_frame[cycle] : 1'b0;
        -> returned;
    end

    function automatic void fail(input string text);
        error_count++;
        if (error_count <= 20)
            $display("ERROR ring cycle %0d at %0.1f ns: %s", cycle, $realtime, text);
    endfunction

    // Time of the rising edge that starts cycle n
    function automatic realtime edge_time(input int n);
        return cycle_time + (n - cycle) * RING_PERIOD;
    endfunction

    // Cycle whose rising edge lies nearest to a time
    function automatic int nearest_edge(input realtime at);
        real cycles;
        cycles = (at - cycle_time) / RING_PERIOD;
        return cycle + int'($floor(cycles + 0.5));
    endfunction

    // Position of a sent byte in its packet, or -1
    function automatic int packet_start_of(input int n);
        for (int k = 0; k < 4; k++) begin
            if (tx_frame.exists(n - k) && tx_frame[n - k])
                return n - k;
        end
        return -1000000;
    endfunction

    // Compare a returned byte with the byte sent two cycles before
    function automatic void check_returned(input int n);
        int         source;
        int         start;
        int         position;
        logic [7:0] sent;
        logic       sent_frame;
        logic [7:0] header;
        if (!armed)
            return;
        source = n - 2;
        sent = tx_data.exists(source) ? tx_data[source] : 8'h00;
        sent_frame = tx_frame.exists(source) ? tx_frame[source] : 1'b0;

        // Check the output held at zero in reset and for two edges after it
        if (n <= reset_last_cycle + 3 && n >= reset_first_cycle) begin
            if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
                fail($sformatf("ring output %02h frame %b while the ring side is in reset", ring_out_data, ring_out_frame));
            return;
        end
        if (source <= reset_last_cycle + 1)
            return;

        checked_bytes++;
        if (ring_out_frame !== sent_frame)
            fail($sformatf("frame %b returned for frame %b sent in cycle %0d", ring_out_frame, sent_frame, source));
        start = packet_start_of(source);
        position = source - start;
        header = (start >= -1000) && tx_data.exists(start) ? tx_data[start] : 8'h00;
        if (position >= 0 && position < 4 && header[7:4] == node_id) begin
            if (position == 3) begin
                if (ring_out_data[7:4] !== sent[7:4])
                    fail($sformatf("status bits 7:4 %h returned for %h", ring_out_data[7:4], sent[7:4]));
                return;
            end
            if (position == 2 && header[3:0] == 4'b0111)
                return;
        end
        if (ring_out_data !== sent)
            fail($sformatf("byte %02h returned for %02h sent in cycle %0d", ring_out_data, sent, source));
    endfunction

    // Schedule one packet
    task automatic send_at(input int start, input logic [7:0] byte0, input logic [7:0] byte1,
                           input logic [7:0] byte2, input logic [7:0] byte3);
        if (start < cycle || (start == cycle && $realtime >= cycle_time + RING_PERIOD / 2.0))
            fail($sformatf("packet scheduled for cycle %0d, which has passed", start));
        tx_data[start] = byte0;
        tx_data[start + 1] = byte1;
        tx_data[start + 2] = byte2;
        tx_data[start + 3] = byte3;
        tx_frame[start] = 1'b1;
        tx_frame[start + 1] = 1'b0;
        tx_frame[start + 2] = 1'b0;
        tx_frame[start + 3] = 1'b0;
        if (byte0[7:4] == node_id)
            last_start = start;
        if (start + 4 > last_scheduled)
            last_scheduled = start + 4;
        packet_count++;
    endtask

    // Schedule one byte outside a packet
    task automatic send_idle_at(input int at, input logic [7:0] data);
        if (at <= cycle)
            fail($sformatf("idle byte scheduled for cycle %0d, which has passed", at));
        tx_data[at] = data;
        tx_frame[at] = 1'b0;
        if (at + 1 > last_scheduled)
            last_scheduled = at + 1;
    endtask

    // Wait until the returned packet is in
    task automatic reply_of(input int start, output logic [7:0] data, output logic [7:0] status,
                            output logic complete);
        while (cycle < start + 5)
            @(returned);
        data = rx_data[start + 4];
        status = rx_data[start + 5];
        complete = rx_frame[start + 2] === 1'b1 && rx_frame[start + 3] === 1'b0
                   && rx_frame[start + 4] === 1'b0 && rx_frame[start + 5] === 1'b0
                   && rx_data[start + 2] === tx_data[start] && reset_last_cycle + 2 < start;
    endtask

    // Wait for a number of cycles
    task automatic wait_cycles(input int count);
        int last_cycle;
        last_cycle = cycle + count;
        while (cycle < last_cycle)
            @(returned);
    endtask

    // Upper status bits, which the node must pass on
    function automatic logic [7:0] status_out();
        status_random_state = status_random_state * 1103515245 + 12345;
        return {status_random_state[19:16], 4'h0};
    endfunction

    // First start that keeps a spacing from the last packet for this node
    function automatic int free_start(input int spacing);
        int start;
        start = cycle + 2;
        if (start < last_scheduled)
            start = last_scheduled;
        if (start < last_start + spacing)
            start = last_start + spacing;
        return start;
    endfunction

    // One packet for this node with its reply
    task automatic transfer(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                            input int spacing, output logic [7:0] data, output logic [7:0] status,
                            output logic complete, output int start);
        start = free_start(spacing);
        send_at(start, byte0, byte1, byte2, status_out());
        reply_of(start, data, status, complete);
    endtask

    // Register write
    task automatic write_register(input logic [2:0] block, input logic [7:0] address, input logic [7:0] value,
                                  output logic [7:0] status);
        logic [7:0] data;
        logic       complete;
        int         start;
        transfer({node_id, 1'b1, block}, address, value, 8, data, status, complete, start);
        if (!complete)
            status = 8'hFF;
    endtask

    // Register read and its fetch
    task automatic read_register(input logic [2:0] block, input logic [7:0] address, output logic [7:0] value,
                                 output logic [7:0] read_status, output logic [7:0] fetch_status);
        logic [7:0] data;
        logic       complete;
        int         start;
        transfer({node_id, 1'b0, block}, address, 8'h00, 8, data, read_status, complete, start);
        if (!complete)
            read_status = 8'hFF;
        transfer({node_id, 1'b0, 3'd7}, 8'h00, 8'h00, 8, value, fetch_status, complete, start);
        if (!complete)
            fetch_status = 8'hFF;
    endtask

endmodule
