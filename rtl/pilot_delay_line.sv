// Delayed pilot generator

module pilot_delay_line (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic [3:0]  slot_cycle,
    input  logic        fill_first,
    input  logic [9:0]  search_base,
    input  logic [4:0]  group,
    input  logic [10:0] pilot_state,
    output logic [21:0] window
);

    logic [10:0] remaining;
    logic [10:0] lag_steps;
    logic        reload;
    logic        slot_last;
    logic        coarse;
    logic        window_clock;

    // Step one symbol later
    function automatic logic [21:0] step_forward(input logic [21:0] value);
        step_forward = {value[20:0], value[10] ^ value[8]};
    endfunction

    // Step one symbol earlier
    function automatic logic [21:0] step_back(input logic [21:0] value);
        step_back = {value[11] ^ value[20], value[21:1]};
    endfunction

    // Step sixteen symbols earlier
    function automatic logic [21:0] step_back_sixteen(input logic [21:0] value);
        logic [21:0] result;
        result = value;
        for (int i = 0; i < 16; i++) begin
            result = step_back(result);
        end
        step_back_sixteen = result;
    endfunction

    // Extend the state backwards
    // Keep 22 symbols, so that each of the 16 lags has state bits 5 and 6 for its Q bit as well as its I bit.
    function automatic logic [21:0] extend(input logic [10:0] state);
        logic [21:0] result;
        result[10:0] = state;
        for (int k = 11; k < 22; k++) begin
            result[k] = result[k - 11] ^ result[k - 2];
        end
        extend = result;
    endfunction

    // Positioning control
    // The copy runs one step further behind than the group's base lag, because a sample is correlated in the
    // slot after it arrives.
    always_comb begin
        reload = fill_first & (slot_cycle == 4'd9);
        slot_last = (slot_cycle == 4'd15);
        coarse = (remaining[10:4] != 7'd0);
        lag_steps = {1'b0, search_base} + {2'b00, group, 4'b0000} + 11'd1;
    end

    // Window and step count
    clock_gate u_window_gate (
        .clock       (clock),
        .enable      (reload | slot_last | (remaining != 11'd0)),
        .test_enable (scan_en),
        .gated_clock (window_clock)
    );

    always_ff @(posedge window_clock or negedge reset_n) begin
        if (!reset_n) begin
            window <= 22'd0;
            remaining <= 11'd0;
        end else if (reload) begin
            window <= extend(pilot_state);
            remaining <= lag_steps;
        end else if (slot_last) begin
            window <= step_forward(window);
        end else if (coarse) begin
            window <= step_back_sixteen(window);
            remaining <= remaining - 11'd16;
        end else begin
            window <= step_back(window);
            remaining <= remaining - 11'd1;
        end
    end

endmodule
