// Ring node

module ring_node (
    input  logic       clock,
    input  logic       reset_n,
    input  logic [3:0] ring_node_id,
    input  logic [7:0] ring_in_data,
    input  logic       ring_in_frame,
    output logic [7:0] ring_out_data,
    output logic       ring_out_frame,
    input  logic       bridge_active,
    input  logic       bridge_idle,
    input  logic       read_in_flight,
    input  logic       read_waiting,
    input  logic [7:0] read_data,
    output logic       request,
    output logic       request_write,
    output logic [2:0] request_block,
    output logic [5:0] request_address,
    output logic [7:0] request_data,
    output logic       fetch_taken
);

    localparam logic [3:0] STATUS_NONE = 4'b0000;
    localparam logic [3:0] STATUS_READ_RETURN = 4'b0001;
    localparam logic [3:0] STATUS_BUSY = 4'b0010;
    localparam logic [3:0] STATUS_UNKNOWN_BLOCK = 4'b0100;
    localparam logic [3:0] STATUS_NO_DATA = 4'b1000;

    logic [7:0] stage_data;
    logic       stage_frame;
    logic [1:0] position;
    logic       in_packet;
    logic [1:0] last_position;
    logic       last_in_packet;
    logic       header_byte;
    logic       address_byte;
    logic       data_byte;
    logic       status_byte;
    logic       addressed;
    logic       unknown_block;
    logic       fetch;
    logic [3:0] status_value;
    logic [3:0] status_bits;

    // Register the ring pins
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_data <= '0;
            stage_frame <= 1'b0;
        end else begin
            stage_data <= ring_in_data;
            stage_frame <= ring_in_frame;
        end
    end

    // Track the byte position in the packet
    assign position = stage_frame ? 2'd0 : last_position + 2'd1;
    assign in_packet = stage_frame | (last_in_packet & (last_position != 2'd3));

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            last_position <= 2'd0;
            last_in_packet <= 1'b0;
        end else begin
            last_position <= position;
            last_in_packet <= in_packet;
        end
    end

    assign header_byte = in_packet & (position == 2'd0);
    assign address_byte = in_packet & (position == 2'd1);
    assign data_byte = in_packet & (position == 2'd2) & addressed;
    assign status_byte = in_packet & (position == 2'd3) & addressed;

    // Decode the header and the address
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            addressed <= 1'b0;
            request_write <= 1'b0;
            request_block <= 3'd0;
            request_address <= 6'd0;
        end else begin
            if (header_byte) begin
                addressed <= (stage_data[7:4] == ring_node_id);
                request_write <= stage_data[3];
                request_block <= stage_data[2:0];
            end
            if (address_byte) begin
                request_address <= stage_data[5:0];
            end
        end
    end

    assign unknown_block = (request_block == 3'd5) | (request_block == 3'd6) | ((request_block == 3'd7) & request_write);
    assign fetch = (request_block == 3'd7) & ~request_write;

    // Hand the request to the bridge with the data byte
    assign request = data_byte & ~unknown_block & ~fetch & bridge_active & bridge_idle;
    assign request_data = stage_data;
    assign fetch_taken = data_byte & fetch & bridge_active & read_waiting;

    // Decide the status of a packet for this node
    always_comb begin
        if (unknown_block) begin
            status_value = STATUS_UNKNOWN_BLOCK;
        end else if (!bridge_active) begin
            status_value = STATUS_BUSY;
        end else if (fetch) begin
            if (read_waiting) begin
                status_value = STATUS_READ_RETURN;
            end else if (read_in_flight) begin
                status_value = STATUS_BUSY;
            end else begin
                status_value = STATUS_NO_DATA;
            end
        end else if (bridge_idle) begin
            status_value = STATUS_NONE;
        end else begin
            status_value = STATUS_BUSY;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            status_bits <= STATUS_NONE;
        end else if (data_byte) begin
            status_bits <= status_value;
        end
    end

    // Forward every byte two cycles after it arrived
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ring_out_data <= '0;
            ring_out_frame <= 1'b0;
        end else begin
            if (fetch_taken) begin
                ring_out_data <= read_data;
            end else if (status_byte) begin
                ring_out_data <= {stage_data[7:4], status_bits};
            end else begin
                ring_out_data <= stage_data;
            end
            ring_out_frame <= stage_frame;
        end
    end

endmodule
