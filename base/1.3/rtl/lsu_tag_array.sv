// Four tag macros, one per way, with tag compare and parity check.
module lsu_tag_array (
    input  logic            clk,
    input  logic            core_rst_n,

    // MACRO PORTS
    input  logic [3:0]      ce,
    input  logic [3:0]      we,
    input  logic [3:0][5:0] addr,
    input  logic [27:0]     wdata,

    // COMPARE
    input  logic            lookup,
    input  logic [35:12]    lookup_tag,
    output logic [3:0]      way_hit,
    output logic [3:0]      way_valid,
    output logic [3:0]      way_dirty,
    output logic [3:0]      way_error,
    output logic [3:0][23:0] way_tag
);

    // Word: spare (27, written 0), parity (26), dirty (25), valid (24), tag 35:12 (23:0)
    logic [27:0] rdata [4];

    // MACROS
    lsu_sram_tag u_tag_w0 (
        .clk   (clk),
        .ce    (ce[0]),
        .we    (we[0]),
        .addr  (addr[0]),
        .wdata (wdata),
        .rdata (rdata[0])
    );

    lsu_sram_tag u_tag_w1 (
        .clk   (clk),
        .ce    (ce[1]),
        .we    (we[1]),
        .addr  (addr[1]),
        .wdata (wdata),
        .rdata (rdata[1])
    );

    lsu_sram_tag u_tag_w2 (
        .clk   (clk),
        .ce    (ce[2]),
        .we    (we[2]),
        .addr  (addr[2]),
        .wdata (wdata),
        .rdata (rdata[2])
    );

    lsu_sram_tag u_tag_w3 (
        .clk   (clk),
        .ce    (ce[3]),
        .we    (we[3]),
        .addr  (addr[3]),
        .wdata (wdata),
        .rdata (rdata[3])
    );

    // COMPARE AND PARITY
    // The hit does not wait for the parity tree. An error in any valid way
    // replays the op, so a hit in a bad way is never used.
    for (genvar way = 0; way < 4; way++) begin : g_way
        assign way_tag[way] = rdata[way][23:0];
        assign way_valid[way] = rdata[way][24];
        assign way_dirty[way] = rdata[way][25];
        assign way_error[way] = rdata[way][24] & (^rdata[way][26:0]);
        assign way_hit[way] = rdata[way][24] & (rdata[way][23:0] == lookup_tag);
    end

    // ONE LINE PER TAG
    logic [3:0] good_hit;

    assign good_hit = way_hit & ~way_error;

    always_ff @(posedge clk) begin
        if (core_rst_n && lookup) begin
            assert ((good_hit & (good_hit - 4'd1)) == 4'd0);
        end
    end

endmodule
