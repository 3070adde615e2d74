// Two-flop synchronizer

module synchronizer #(
    parameter int WIDTH = 1
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage_first;
    logic [WIDTH-1:0] stage_last;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_first <= '0;
            stage_last <= '0;
        end else begin
            stage_first <= data_in;
            stage_last <= stage_first;
        end
    end

    assign data_out = stage_last;

endmodule
