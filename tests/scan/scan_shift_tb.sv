// Scan shift bench
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = 20;
    localparam realtime HALF_PERIOD = 20ns;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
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
        .conv_data(32'd0),
        .conv_valid(1'b0),
        .scan_in(scan_in),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .framer_slot(1'b0),
        .framer_data(framer_data),
        .framer_index(framer_index),
        .framer_valid(framer_valid),
        .scan_out(scan_out),
        .ring_node_id(4'd0),
        .ring_in_data(8'd0),
        .ring_in_frame(1'b0),
        .ring_out_data(ring_out_data),
        .ring_out_frame(ring_out_frame)
    );

    // Run both clocks in phase
    always #(HALF_PERIOD) begin
        core_clk = ~core_clk;
        ring_clk = ~ring_clk;
    end

    int zero_cycles = 2000;
    int one_cycles = 2000;
    int random_cycles = 3000;
    int seed = 1;
    string trace_name = "scan_shift.trace";
    int trace;
    int total;

    // Shift zeros, ones, then a random pattern
    // Each falling edge records the chain outputs, then sets the inputs that the next rising edge shifts in.
    initial begin
        void'($value$plusargs("zeros=%d", zero_cycles));
        void'($value$plusargs("ones=%d", one_cycles));
        void'($value$plusargs("random=%d", random_cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trace=%s", trace_name));
        $timeformat(-9, 0, " ns", 0);
        trace = $fopen(trace_name, "w");
        if (trace == 0) begin
            $error("cannot write %s", trace_name);
            $finish;
        end
        total = zero_cycles + one_cycles + random_cycles;
        $fdisplay(trace, "# zeros %0d ones %0d random %0d seed %0d", zero_cycles, one_cycles, random_cycles, seed);
        $display("shifting %0d cycles: %0d zeros, %0d ones, %0d random", total, zero_cycles, one_cycles, random_cycles);
        void'($urandom(seed));
        for (int cycle = 0; cycle < total; cycle++) begin
            @(negedge core_clk);
            if (cycle < zero_cycles)
                scan_in = '0;
            else if (cycle < zero_cycles + one_cycles)
                scan_in = '1;
            else
                scan_in = CHAINS'($urandom());
            $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
            if (cycle % 1000 == 0)
                $display("cycle %0d of %0d at %0t", cycle, total, $realtime);
        end
        $fclose(trace);
        $display("shift done at %0t", $realtime);
        $finish;
    end

endmodule
