// Control output bench from X
`timescale 1ns/1ps
module control_x_tb;

    localparam int CHAINS = 20;
    localparam realtime CORE_HALF_PERIOD = 4.235ns;
    localparam realtime RING_HALF_PERIOD = 20ns;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic [31:0] conv_data = '0;
    logic conv_valid = 1'b0;
    logic framer_slot = 1'b0;
    logic [7:0] ring_in_data = '0;
    logic ring_in_frame = 1'b0;
    wire  [CHAINS-1:0] scan_out;
    wire  [31:0] framer_data;
    wire  [1:0] framer_index;
    wire  framer_valid;
    wire  [7:0] ring_out_data;
    wire  ring_out_frame;

    echo_canceller dut (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(core_rst_n),
        .ring_rst_n(ring_rst_n),
        .conv_data(conv_data),
        .conv_valid(conv_valid),
        .scan_in({CHAINS{1'b0}}),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .framer_slot(framer_slot),
        .framer_data(framer_data),
        .framer_index(framer_index),
        .framer_valid(framer_valid),
        .scan_out(scan_out),
        .ring_node_id(4'd1),
        .ring_in_data(ring_in_data),
        .ring_in_frame(ring_in_frame),
        .ring_out_data(ring_out_data),
        .ring_out_frame(ring_out_frame)
    );

    // Run the clocks apart
    always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
    always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

    int reset_ns = 200;
    int run_cycles = 200;
    int seed = 1;
    string trace_name = "control_x.trace";
    int trace;
    bit released = 1'b0;
    bit done = 1'b0;

    // Feed samples every second cycle and grant a word every fourth
    always @(negedge core_clk) begin
        conv_valid <= ~conv_valid;
        conv_data <= $urandom();
        framer_slot <= ($urandom() % 4) == 0;
    end

    // Send a four-byte packet every eighth ring cycle, alternately a read of this node and a packet for another
    int ring_cycle = 0;
    always @(negedge ring_clk) begin
        if (released) begin
            ring_in_frame <= (ring_cycle % 8) == 0;
            if (ring_cycle % 16 == 0)
                ring_in_data <= 8'h10;
            else if (ring_cycle % 8 == 0)
                ring_in_data <= 8'h20;
            else
                ring_in_data <= 8'h00;
            ring_cycle++;
        end
    end

    // Record the core controls between the edges
    always @(negedge core_clk) begin
        if (released && !done)
            $fdisplay(trace, "core %0t %b %b", $realtime, framer_valid, framer_index);
    end

    // Record the ring control between the edges
    always @(negedge ring_clk) begin
        if (released && !done)
            $fdisplay(trace, "ring %0t %b", $realtime, ring_out_frame);
    end

    // Hold both resets, release them, then run
    initial begin
        $timeformat(-9, 3, "", 0);
        void'($value$plusargs("reset_ns=%d", reset_ns));
        void'($value$plusargs("cycles=%d", run_cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trace=%s", trace_name));
        void'($urandom(seed));
        trace = $fopen(trace_name, "w");
        if (trace == 0) begin
            $error("cannot write %s", trace_name);
            $finish;
        end
        $fdisplay(trace, "# reset %0d ns cycles %0d seed %0d", reset_ns, run_cycles, seed);
        $display("holding both resets for %0d ns", reset_ns);
        #(reset_ns * 1ns);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        released = 1'b1;
        $fdisplay(trace, "release %0t", $realtime);
        $display("released the resets at %0t ns", $realtime);
        repeat (run_cycles) @(posedge core_clk);
        done = 1'b1;
        #1ns;
        $fclose(trace);
        $display("ran %0d cycles after reset, done at %0t ns", run_cycles, $realtime);
        $finish;
    end

endmodule
