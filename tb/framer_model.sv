// Framer pacing
`timescale 1ns/1ps
module framer_model (
    input  logic        core_clk,
    input  logic        checking,
    input  logic [2:0]  pattern,
    input  logic [31:0] seed,
    output logic        framer_slot,
    input  logic        framer_valid
);

    localparam logic [2:0] PATTERN_NONE = 3'd0;
    localparam logic [2:0] PATTERN_EVERY = 3'd1;
    localparam logic [2:0] PATTERN_RANDOM = 3'd2;
    localparam logic [2:0] PATTERN_SPARSE = 3'd3;
    localparam logic [2:0] PATTERN_GAPS = 3'd4;

    // Illegal pattern: grants in the first cycles of each period only
    localparam int GAP_PERIOD = 400;
    localparam int GAP_GRANTS = 32;

    int          cycle = 0;
    int          error_count = 0;
    int          grant_count = 0;
    int          empty_grants = 0;
    logic [15:0] history = 16'hFFFF;
    logic [31:0] random_state = 32'h1;
    logic        seeded = 1'b0;

    initial framer_slot = 1'b0;

    always @(posedge core_clk)
        cycle = cycle + 1;

    // Draw the next random bit
    function automatic logic random_bit();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state[7];
    endfunction

    // Count grants in the last fifteen cycles
    function automatic int recent_grants();
        int count;
        count = 0;
        for (int k = 0; k < 15; k++)
            count += history[k];
        return count;
    endfunction

    // Decide, drive and check one cycle
    always @(negedge core_clk) begin
        logic grant;
        if (!seeded) begin
            random_state = seed ^ 32'h5bd1_e995;
            if (random_state == 0)
                random_state = 32'h1;
            seeded = 1'b1;
        end

        // Check that every word answers a strobe two cycles before
        if (checking && framer_valid === 1'b1 && !history[1]) begin
            error_count++;
            if (error_count <= 10)
                $display("ERROR framer cycle %0d: framer_valid without a strobe two cycles before", cycle);
        end
        if (checking && framer_valid !== 1'b1 && history[1])
            empty_grants++;

        case (pattern)
            PATTERN_EVERY:  grant = 1'b1;
            PATTERN_RANDOM: grant = recent_grants() < 4 ? 1'b1 : random_bit();
            PATTERN_SPARSE: grant = (cycle % 16) < 4;
            PATTERN_GAPS:   grant = (cycle % GAP_PERIOD) < GAP_GRANTS;
            default:        grant = 1'b0;
        endcase
        history = {history[14:0], grant};
        grant_count += grant;
        framer_slot <= grant;
    end

endmodule
