// Lane multiplier

module lane_multiplier (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic [15:0] multiplicand,
    input  logic [15:0] multiplier,
    input  logic        negate,
    input  logic [33:0] addend,
    output logic [33:0] result
);

    localparam int WIDTH = 34;
    localparam int DIGITS = 8;
    localparam int LEVELS = 4;

    // Each Booth row keeps an inverted sign bit, so the rows need no sign extension. This constant is
    // minus the sum of 2^(16 + 2i) over the eight rows, modulo 2^34, and restores their true sum.
    localparam logic [WIDTH-1:0] SIGN_OFFSET = 34'h3_AAAB_0000;

    function automatic int rows_at_level(input int level);
        int rows;
        rows = DIGITS + 1;
        for (int i = 0; i < level; i++) begin
            rows = 2 * (rows / 3) + rows % 3;
        end
        return rows;
    endfunction

    // Recode the multiplier into radix-4 Booth digits
    logic [16:0]       multiplier_bits;
    logic [16:0]       single_multiple;
    logic [16:0]       double_multiple;
    logic [DIGITS-1:0] negative;
    logic [WIDTH-1:0]  rows [DIGITS+1];

    assign multiplier_bits = {multiplier, 1'b0};
    assign single_multiple = {multiplicand[15], multiplicand};
    assign double_multiple = {multiplicand, 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : booth
        logic [2:0]  digit;
        logic        single;
        logic        double;
        logic [16:0] magnitude;
        logic [16:0] row;

        assign digit = multiplier_bits[2*i +: 3];
        assign single = digit[1] ^ digit[0];
        assign double = (digit == 3'b011) | (digit == 3'b100);
        assign negative[i] = digit[2] ^ negate;
        assign magnitude = ({17{single}} & single_multiple) | ({17{double}} & double_multiple);
        assign row = magnitude ^ {17{negative[i]}};
        assign rows[i] = WIDTH'({~row[16], row[15:0]}) << (2 * i);
    end

    // Put the negation bits into the offset row
    logic [WIDTH-1:0] offset_row;

    always_comb begin
        offset_row = SIGN_OFFSET;
        for (int i = 0; i < DIGITS; i++) begin
            offset_row[2*i] = negative[i];
        end
    end

    assign rows[DIGITS] = offset_row;

    // Compress the nine rows to two in four levels of carry-save adders
    for (genvar level = 0; level < LEVELS; level++) begin : compress
        localparam int ROWS = rows_at_level(level);
        localparam int GROUPS = ROWS / 3;
        localparam int LEFT = ROWS % 3;

        logic [WIDTH-1:0] row [ROWS];
        logic [WIDTH-1:0] reduced [2*GROUPS+LEFT];

        if (level == 0) begin : first
            assign row = rows;
        end else begin : later
            assign row = compress[level-1].reduced;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : adder
            logic [WIDTH-1:0] first_row;
            logic [WIDTH-1:0] second_row;
            logic [WIDTH-1:0] third_row;
            logic [WIDTH-1:0] majority;

            assign first_row = row[3*group];
            assign second_row = row[3*group+1];
            assign third_row = row[3*group+2];
            assign majority = (first_row & second_row) | (first_row & third_row) | (second_row & third_row);
            assign reduced[2*group] = first_row ^ second_row ^ third_row;
            assign reduced[2*group+1] = majority << 1;
        end

        for (genvar rest = 0; rest < LEFT; rest++) begin : pass
            assign reduced[2*GROUPS+rest] = row[3*GROUPS+rest];
        end
    end

    // Register the two rows
    logic             partial_clock;
    logic             loaded;
    logic [WIDTH-1:0] partial_sum;
    logic [WIDTH-1:0] partial_carry;

    clock_gate u_partial_gate (
        .clock       (clock),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clock (partial_clock)
    );

    always_ff @(posedge partial_clock or negedge reset_n) begin
        if (!reset_n) begin
            partial_sum <= '0;
            partial_carry <= '0;
        end else begin
            partial_sum <= compress[LEVELS-1].reduced[0];
            partial_carry <= compress[LEVELS-1].reduced[1];
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            loaded <= 1'b0;
        end else begin
            loaded <= enable;
        end
    end

    // Add the addend and the two rows in the final adder
    logic             result_clock;
    logic [WIDTH-1:0] final_sum;
    logic [WIDTH-1:0] final_majority;

    assign final_sum = partial_sum ^ partial_carry ^ addend;
    assign final_majority = (partial_sum & partial_carry) | (partial_sum & addend) | (partial_carry & addend);

    clock_gate u_result_gate (
        .clock       (clock),
        .enable      (loaded),
        .test_enable (scan_en),
        .gated_clock (result_clock)
    );

    always_ff @(posedge result_clock or negedge reset_n) begin
        if (!reset_n) begin
            result <= '0;
        end else begin
            result <= final_sum + (final_majority << 1);
        end
    end

endmodule
