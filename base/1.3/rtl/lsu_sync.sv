// Two-flop synchronizer for signals entering a clock domain.
module lsu_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage1_q;
    logic [WIDTH-1:0] stage2_q;

    // No reset, so a reset of the receiving domain cannot hide a level that is still in flight
    always_ff @(posedge clk) begin
        stage1_q <= data_in;
        stage2_q <= stage1_q;
    end

    assign data_out = stage2_q;

endmodule
