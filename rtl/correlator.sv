// Pilot correlator

module correlator (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic [3:0]  slot_cycle,
    input  logic        abort,
    input  logic        dwell,
    input  logic        dwell_first_block,
    input  logic        dwell_block_first,
    input  logic        dwell_block_last,
    input  logic        dwell_last,
    input  logic [4:0]  group,
    input  logic [9:0]  search_base,
    input  logic [4:0]  search_groups,
    input  logic [12:0] sample_sum,
    input  logic [12:0] sample_difference,
    input  logic [21:0] window,
    output logic        stream_valid,
    output logic        stream_first,
    output logic        stream_last,
    output logic [10:0] stream_lag,
    output logic [4:0]  stream_groups,
    output logic [47:0] stream_even,
    output logic [47:0] stream_odd
);

    logic        context_active;
    logic        context_first_block;
    logic        context_block_first;
    logic        context_block_last;
    logic        context_last;
    logic [4:0]  context_group;
    logic [9:0]  context_base;
    logic [4:0]  context_groups;
    logic [3:0]  next_phase;
    logic        issue_valid;
    logic [2:0]  issue_pair;
    logic        token0_valid;
    logic        token0_first_block;
    logic        token0_block_first;
    logic        token0_block_last;
    logic        token0_last;
    logic [2:0]  token0_pair;
    logic [4:0]  token0_group;
    logic        token1_valid;
    logic        token1_first_block;
    logic        token1_block_first;
    logic        token1_block_last;
    logic        token1_last;
    logic [2:0]  token1_pair;
    logic [4:0]  token1_group;
    logic        token2_valid;
    logic        token2_first_block;
    logic        token2_block_first;
    logic        token2_block_last;
    logic        token2_last;
    logic [2:0]  token2_pair;
    logic [4:0]  token2_group;
    logic        read_next;
    logic        write_next;
    logic        memory_enable;
    logic        memory_write;
    logic [7:0]  memory_address;
    logic [47:0] read_data_even;
    logic [47:0] read_data_odd;
    logic [47:0] captured_even;
    logic [47:0] captured_odd;
    logic [47:0] base_even;
    logic [47:0] base_odd;
    logic [7:0]  pair_window;
    logic [1:0]  symbol_even;
    logic [1:0]  symbol_odd;
    logic [47:0] sum_even;
    logic [47:0] sum_odd;
    logic [33:0] partial_even [8];
    logic [33:0] partial_odd [8];
    logic [33:0] started_even;
    logic [33:0] started_odd;
    logic [33:0] block_even;
    logic [33:0] block_odd;
    logic [47:0] folded_even;
    logic [47:0] folded_odd;
    logic        context_clock;
    logic        capture_clock;
    logic        sum_clock;
    logic        stream_clock;
    logic [7:0]  partial_clock;

    // Add one product to a partial sum
    // A partial sum holds at most 15 products of -4096 to 4096, and the block's last product goes straight into
    // the fold, so 17 bits never overflow.
    function automatic logic [16:0] add_product(input logic [16:0] partial, input logic [12:0] term,
                                                input logic negate);
        logic [16:0] addend;
        addend = {{4{term[12]}}, term};
        if (negate) begin
            addend = ~addend;
        end
        add_product = partial + addend + {16'd0, negate};
    endfunction

    // Add a block's sum to an accumulator with 24-bit saturation
    function automatic logic [23:0] fold(input logic [23:0] base, input logic [16:0] partial, input logic [12:0] term,
                                         input logic negate);
        logic [24:0] addend;
        logic [24:0] total;
        addend = {{12{term[12]}}, term};
        if (negate) begin
            addend = ~addend;
        end
        total = {base[23], base} + {{8{partial[16]}}, partial} + addend + {24'd0, negate};
        if (total[24] != total[23]) begin
            fold = total[24] ? 24'h800000 : 24'h7fffff;
        end else begin
            fold = total[23:0];
        end
    endfunction

    // Correlate one lag
    // Each part of the product with the conjugate symbol is ar + ai or ar - ai, negated or not.
    function automatic logic [33:0] correlate(input logic [33:0] partial, input logic [1:0] symbol,
                                              input logic [12:0] sum, input logic [12:0] difference);
        logic        swap;
        logic [12:0] real_term;
        logic [12:0] imaginary_term;
        swap = symbol[1] ^ symbol[0];
        real_term = swap ? difference : sum;
        imaginary_term = swap ? sum : difference;
        correlate = {add_product(partial[33:17], real_term, symbol[1]), add_product(partial[16:0], imaginary_term, ~symbol[0])};
    endfunction

    function automatic logic [47:0] correlate_fold(input logic [47:0] base, input logic [33:0] partial,
                                                   input logic [1:0] symbol, input logic [12:0] sum,
                                                   input logic [12:0] difference);
        logic        swap;
        logic [12:0] real_term;
        logic [12:0] imaginary_term;
        swap = symbol[1] ^ symbol[0];
        real_term = swap ? difference : sum;
        imaginary_term = swap ? sum : difference;
        correlate_fold = {fold(base[47:24], partial[33:17], real_term, symbol[1]),
                          fold(base[23:0], partial[16:0], imaginary_term, ~symbol[0])};
    endfunction

    // Latch the dwell slot
    clock_gate u_context_gate (
        .clock       (clock),
        .enable      ((slot_cycle == 4'd12) | abort),
        .test_enable (scan_en),
        .gated_clock (context_clock)
    );

    always_ff @(posedge context_clock or negedge reset_n) begin
        if (!reset_n) begin
            context_active <= 1'b0;
            context_first_block <= 1'b0;
            context_block_first <= 1'b0;
            context_block_last <= 1'b0;
            context_last <= 1'b0;
            context_group <= 5'd0;
            context_base <= 10'd0;
            context_groups <= 5'd0;
        end else begin
            context_active <= dwell & ~abort;
            context_first_block <= dwell_first_block;
            context_block_first <= dwell_block_first;
            context_block_last <= dwell_block_last;
            context_last <= dwell_last;
            context_group <= group;
            context_base <= search_base;
            context_groups <= search_groups;
        end
    end

    // Issue schedule
    // Phase 0 is cycle 14 of the dwell slot. Pair k is read at phase 2k and written at 2k + 3, except in a last
    // slot, which writes nothing and reads back to back so that the decision is ready by cycle 8 two slots on.
    // Every dwell slot issues its pairs to the partial sums, and only a block's last slot reaches the SRAMs.
    always_comb begin
        next_phase = slot_cycle + 4'd3;
        if (context_last) begin
            issue_valid = (next_phase == 4'd0) | (next_phase >= 4'd2) & (next_phase <= 4'd8);
            issue_pair = (next_phase == 4'd0) ? 3'd0 : next_phase[2:0] - 3'd1;
        end else begin
            issue_valid = ~next_phase[0];
            issue_pair = next_phase[3:1];
        end
        issue_valid = issue_valid & context_active & ~abort;
        read_next = issue_valid & context_block_last & ~context_first_block;
        write_next = token2_valid & token2_block_last & ~token2_last;
    end

    // Token pipeline
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token0_valid <= 1'b0;
            token0_first_block <= 1'b0;
            token0_block_first <= 1'b0;
            token0_block_last <= 1'b0;
            token0_last <= 1'b0;
            token0_pair <= 3'd0;
            token0_group <= 5'd0;
            token1_valid <= 1'b0;
            token1_first_block <= 1'b0;
            token1_block_first <= 1'b0;
            token1_block_last <= 1'b0;
            token1_last <= 1'b0;
            token1_pair <= 3'd0;
            token1_group <= 5'd0;
            token2_valid <= 1'b0;
            token2_first_block <= 1'b0;
            token2_block_first <= 1'b0;
            token2_block_last <= 1'b0;
            token2_last <= 1'b0;
            token2_pair <= 3'd0;
            token2_group <= 5'd0;
        end else begin
            token0_valid <= issue_valid;
            token0_first_block <= context_first_block;
            token0_block_first <= context_block_first;
            token0_block_last <= context_block_last;
            token0_last <= context_last;
            token0_pair <= issue_pair;
            token0_group <= context_group;
            token1_valid <= token0_valid & ~abort;
            token1_first_block <= token0_first_block;
            token1_block_first <= token0_block_first;
            token1_block_last <= token0_block_last;
            token1_last <= token0_last;
            token1_pair <= token0_pair;
            token1_group <= token0_group;
            token2_valid <= token1_valid & ~abort;
            token2_first_block <= token1_first_block;
            token2_block_first <= token1_block_first;
            token2_block_last <= token1_block_last;
            token2_last <= token1_last;
            token2_pair <= token1_pair;
            token2_group <= token1_group;
        end
    end

    // Memory control
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            memory_address <= 8'd0;
        end else begin
            memory_enable <= read_next | write_next;
            memory_write <= write_next;
            memory_address <= write_next ? {token2_group, token2_pair} : {context_group, issue_pair};
        end
    end

    sram_256x48 u_memory_even (
        .clock      (clock),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (sum_even),
        .read_data  (read_data_even)
    );

    sram_256x48 u_memory_odd (
        .clock      (clock),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (sum_odd),
        .read_data  (read_data_odd)
    );

    // Capture reads at the pins
    clock_gate u_capture_gate (
        .clock       (clock),
        .enable      (token1_valid & token1_block_last & ~token1_first_block),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge reset_n) begin
        if (!reset_n) begin
            captured_even <= 48'd0;
            captured_odd <= 48'd0;
        end else begin
            captured_even <= read_data_even;
            captured_odd <= read_data_odd;
        end
    end

    // Add one pair of lags
    // Lag i of the window takes its I bit from window[i + 1] and its Q bit from window[i + 5] ^ window[i + 6],
    // as the slot timer does from the state.
    always_comb begin
        base_even = token2_first_block ? 48'd0 : captured_even;
        base_odd = token2_first_block ? 48'd0 : captured_odd;
        started_even = token2_block_first ? 34'd0 : partial_even[token2_pair];
        started_odd = token2_block_first ? 34'd0 : partial_odd[token2_pair];
        pair_window = window[{1'b0, token2_pair, 1'b0} +: 8];
        symbol_even = {pair_window[1], pair_window[5] ^ pair_window[6]};
        symbol_odd = {pair_window[2], pair_window[6] ^ pair_window[7]};
        block_even = correlate(started_even, symbol_even, sample_sum, sample_difference);
        block_odd = correlate(started_odd, symbol_odd, sample_sum, sample_difference);
        folded_even = correlate_fold(base_even, started_even, symbol_even, sample_sum, sample_difference);
        folded_odd = correlate_fold(base_odd, started_odd, symbol_odd, sample_sum, sample_difference);
    end

    // Partial sums, one register pair for each lag pair
    // A block's last slot folds its product into the sums and leaves the partial sums alone.
    for (genvar pair = 0; pair < 8; pair++) begin : g_partial
        logic [33:0] even;
        logic [33:0] odd;

        clock_gate u_partial_gate (
            .clock       (clock),
            .enable      (token2_valid & ~token2_block_last & (token2_pair == pair)),
            .test_enable (scan_en),
            .gated_clock (partial_clock[pair])
        );

        always_ff @(posedge partial_clock[pair] or negedge reset_n) begin
            if (!reset_n) begin
                even <= 34'd0;
                odd <= 34'd0;
            end else begin
                even <= block_even;
                odd <= block_odd;
            end
        end

        assign partial_even[pair] = even;
        assign partial_odd[pair] = odd;
    end

    // Fold a block into the sums
    clock_gate u_sum_gate (
        .clock       (clock),
        .enable      (token2_valid & token2_block_last),
        .test_enable (scan_en),
        .gated_clock (sum_clock)
    );

    always_ff @(posedge sum_clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_even <= 48'd0;
            sum_odd <= 48'd0;
        end else begin
            sum_even <= folded_even;
            sum_odd <= folded_odd;
        end
    end

    // Send final sums onward
    clock_gate u_stream_gate (
        .clock       (clock),
        .enable      (token2_valid & token2_last),
        .test_enable (scan_en),
        .gated_clock (stream_clock)
    );

    always_ff @(posedge stream_clock or negedge reset_n) begin
        if (!reset_n) begin
            stream_first <= 1'b0;
            stream_last <= 1'b0;
            stream_lag <= 11'd0;
            stream_groups <= 5'd0;
        end else begin
            stream_first <= (token2_group == 5'd0) & (token2_pair == 3'd0);
            stream_last <= (token2_group == context_groups) & (token2_pair == 3'd7);
            stream_lag <= {1'b0, context_base} + {2'b00, token2_group, token2_pair, 1'b0};
            stream_groups <= context_groups;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stream_valid <= 1'b0;
        end else begin
            stream_valid <= token2_valid & token2_last & ~abort;
        end
    end

    assign stream_even = sum_even;
    assign stream_odd = sum_odd;

    // Memory accesses never meet
    assert property (@(posedge clock) disable iff (!reset_n) !(read_next & write_next));

    // Blocks end in the group's last slot
    assert property (@(posedge clock) disable iff (!reset_n) token2_valid & token2_last |-> token2_block_last);

    // Final sums leave before the context reloads
    assert property (@(posedge clock) disable iff (!reset_n) token2_valid & token2_last & ~abort |-> (slot_cycle <= 4'd8));

endmodule
