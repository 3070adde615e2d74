// Register bridge

module register_bridge (
    input  logic        ring_clk,
    input  logic        ring_reset_n,
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic        request_write,
    input  logic [2:0]  request_block,
    input  logic [5:0]  request_address,
    input  logic [7:0]  request_data,
    input  logic        fetch_taken,
    output logic        bridge_active,
    output logic        bridge_idle,
    output logic        read_in_flight,
    output logic        read_waiting,
    output logic [7:0]  read_data,
    output logic        register_select,
    output logic        register_write,
    output logic [5:0]  register_address,
    output logic [7:0]  register_write_data,
    input  logic [7:0]  register_read_data,
    output logic [3:0]  cfg_select,
    output logic [3:0]  cfg_write,
    output logic [23:0] cfg_address,
    output logic [31:0] cfg_wdata,
    input  logic [31:0] cfg_rdata
);

    localparam logic [2:0] STEP_IDLE = 3'd0;
    localparam logic [2:0] STEP_START = 3'd1;
    localparam logic [2:0] STEP_CAPTURE = 3'd5;
    localparam logic [2:0] STEP_DONE = 3'd6;

    logic             ring_side_active;
    logic             core_active;
    logic             core_active_sync;
    logic             ring_active_sync;
    logic             request_toggle;
    logic             acknowledge_sync;
    logic             hold_clock;
    logic             hold_write;
    logic [2:0]       hold_block;
    logic [5:0]       hold_address;
    logic [7:0]       hold_data;
    logic             read_complete;
    logic             fetch_clock;
    logic             request_sync;
    logic             request_late;
    logic             request_seen;
    logic             request_new;
    logic [2:0]       access_step;
    logic             access_start;
    logic             access_done;
    logic             acknowledge_toggle;
    logic             capture_clock;
    logic [7:0]       selected_read_data;
    logic [7:0]       core_read_data;

    // Each side runs on its own domain's reset alone and sees the other side's reset only through a synchronizer of
    // that side's active flag, so its registers change only at its own clock edges.

    // Ring side

    // Mark the ring side out of reset, for the core side
    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_side_active <= 1'b0;
        end else begin
            ring_side_active <= 1'b1;
        end
    end

    // See the core side out of reset
    synchronizer #(
        .WIDTH (1)
    ) u_core_active_sync (
        .clock    (ring_clk),
        .reset_n  (ring_reset_n),
        .data_in  (core_active),
        .data_out (core_active_sync)
    );

    // Mark the bridge usable while both sides are out of reset
    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            bridge_active <= 1'b0;
        end else begin
            bridge_active <= core_active_sync;
        end
    end

    // Toggle the request
    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            request_toggle <= 1'b0;
        end else if (request) begin
            request_toggle <= ~request_toggle;
        end
    end

    // Load the holding registers only with an accepted request, which needs an idle bridge
    clock_gate u_hold_gate (
        .clock       (ring_clk),
        .enable      (request),
        .test_enable (scan_en),
        .gated_clock (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        hold_write <= request_write;
        hold_block <= request_block;
        hold_address <= request_address;
        hold_data <= request_data;
    end

    synchronizer #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clock    (ring_clk),
        .reset_n  (ring_reset_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    assign bridge_idle = (request_toggle == acknowledge_sync);

    // Track a read until its data is back
    assign read_complete = read_in_flight & bridge_idle;

    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            read_in_flight <= 1'b0;
            read_waiting <= 1'b0;
        end else begin
            if (request) begin
                read_in_flight <= ~request_write;
            end else if (read_complete) begin
                read_in_flight <= 1'b0;
            end
            if (request & ~request_write) begin
                read_waiting <= 1'b0;
            end else if (fetch_taken) begin
                read_waiting <= 1'b0;
            end else if (read_complete) begin
                read_waiting <= 1'b1;
            end
        end
    end

    // Capture the read data for the fetch
    clock_gate u_fetch_gate (
        .clock       (ring_clk),
        .enable      (read_complete),
        .test_enable (scan_en),
        .gated_clock (fetch_clock)
    );

    always_ff @(posedge fetch_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            read_data <= '0;
        end else begin
            read_data <= core_read_data;
        end
    end

    // Core side

    // Mark the core side out of reset, for the ring side
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_active <= 1'b0;
        end else begin
            core_active <= 1'b1;
        end
    end

    // The handshake registers of this side have no reset, so that a core reset keeps a request that the ring side
    // has accepted. A ring reset, with both clocks running, sets them to the ring side's reset values.

    // See the ring side out of reset
    synchronizer #(
        .WIDTH (1)
    ) u_ring_active_sync (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  (ring_side_active),
        .data_out (ring_active_sync)
    );

    // Pass the toggle one flop more than the active flag, so that the change a ring reset makes to it is never seen
    // before the flag falls
    synchronizer #(
        .WIDTH (1)
    ) u_request_sync (
        .clock    (core_clk),
        .reset_n  (1'b1),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    always_ff @(posedge core_clk) begin
        request_late <= request_sync;
    end

    // Accept a new request toggle while no access is in progress and the ring side is out of reset
    assign request_new = (request_late != request_seen) & (access_step == STEP_IDLE) & ring_active_sync;

    // Step through the access
    // The steps run on the core reset alone, so that a ring reset cannot cut a cfg_ strobe short.
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            access_step <= STEP_IDLE;
        end else if (request_new) begin
            access_step <= STEP_START;
        end else if (access_step == STEP_DONE) begin
            access_step <= STEP_IDLE;
        end else if (access_step != STEP_IDLE) begin
            access_step <= access_step + 3'd1;
        end
    end

    assign access_start = (access_step == STEP_START);
    assign access_done = (access_step == STEP_DONE);

    // Take the toggle as seen and acknowledge it in one flop when the access ends, so that a core reset cannot
    // leave a request seen but unacknowledged; an access that the reset cuts short starts again after it. Realign
    // while the ring side is in reset.
    always_ff @(posedge core_clk) begin
        if (!ring_active_sync) begin
            request_seen <= 1'b0;
        end else if (access_done) begin
            request_seen <= request_late;
        end
    end

    assign acknowledge_toggle = request_seen;

    // Access the top registers
    assign register_select = access_start & (hold_block == 3'd0);
    assign register_write = hold_write;
    assign register_address = hold_address;
    assign register_write_data = hold_data;

    // Drive each partition's cfg_ pins from registers next to them
    for (genvar p = 0; p < 4; p++) begin : g_partition
        logic       partition_access;
        logic       cfg_clock;
        logic       write_hold;
        logic [5:0] address_hold;
        logic [7:0] wdata_hold;

        assign partition_access = access_start & (hold_block == p + 1);

        always_ff @(posedge core_clk or negedge core_reset_n) begin
            if (!core_reset_n) begin
                cfg_select[p] <= 1'b0;
            end else begin
                cfg_select[p] <= partition_access;
            end
        end

        clock_gate u_cfg_gate (
            .clock       (core_clk),
            .enable      (partition_access),
            .test_enable (scan_en),
            .gated_clock (cfg_clock)
        );

        always_ff @(posedge cfg_clock or negedge core_reset_n) begin
            if (!core_reset_n) begin
                write_hold <= 1'b0;
                address_hold <= '0;
                wdata_hold <= '0;
            end else begin
                write_hold <= hold_write;
                address_hold <= hold_address;
                wdata_hold <= hold_data;
            end
        end

        assign cfg_write[p] = write_hold;
        assign cfg_address[6*p +: 6] = address_hold;
        assign cfg_wdata[8*p +: 8] = wdata_hold;
    end

    // Capture the read data in the cycle before the access ends, the one cycle that uses the partitions' data, and
    // hold it for the ring side. It loads one edge before the acknowledge and has no reset, so that an acknowledged
    // read always has its own data.
    always_comb begin
        case (hold_block)
            3'd1: selected_read_data = cfg_rdata[7:0];
            3'd2: selected_read_data = cfg_rdata[15:8];
            3'd3: selected_read_data = cfg_rdata[23:16];
            3'd4: selected_read_data = cfg_rdata[31:24];
            default: selected_read_data = register_read_data;
        endcase
    end

    clock_gate u_capture_gate (
        .clock       (core_clk),
        .enable      ((access_step == STEP_CAPTURE) & ~hold_write),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        core_read_data <= selected_read_data;
    end

endmodule
