// Eight data banks, an even and an odd doubleword bank per way, with way select.
module lsu_data_array (
    input  logic            clk,

    // BANK PORTS
    input  logic [3:0]      even_ce,
    input  logic [3:0]      even_we,
    input  logic [3:0]      odd_ce,
    input  logic [3:0]      odd_we,
    input  logic [3:0][7:0] bank_addr,
    input  logic [63:0]     even_wdata,
    input  logic [63:0]     odd_wdata,

    // WAY SELECT
    input  logic            odd_select,
    input  logic [3:0]      way_select,
    output logic [63:0]     read_data,
    output logic [63:0]     even_data,
    output logic [63:0]     odd_data
);

    logic [3:0][63:0] even_rdata;
    logic [3:0][63:0] odd_rdata;

    // WAY 0
    lsu_sram_bank u_bank_w0_even (
        .clk   (clk),
        .ce    (even_ce[0]),
        .we    (even_we[0]),
        .addr  (bank_addr[0]),
        .wdata (even_wdata),
        .rdata (even_rdata[0])
    );

    lsu_sram_bank u_bank_w0_odd (
        .clk   (clk),
        .ce    (odd_ce[0]),
        .we    (odd_we[0]),
        .addr  (bank_addr[0]),
        .wdata (odd_wdata),
        .rdata (odd_rdata[0])
    );

    // WAY 1
    lsu_sram_bank u_bank_w1_even (
        .clk   (clk),
        .ce    (even_ce[1]),
        .we    (even_we[1]),
        .addr  (bank_addr[1]),
        .wdata (even_wdata),
        .rdata (even_rdata[1])
    );

    lsu_sram_bank u_bank_w1_odd (
        .clk   (clk),
        .ce    (odd_ce[1]),
        .we    (odd_we[1]),
        .addr  (bank_addr[1]),
        .wdata (odd_wdata),
        .rdata (odd_rdata[1])
    );

    // WAY 2
    lsu_sram_bank u_bank_w2_even (
        .clk   (clk),
        .ce    (even_ce[2]),
        .we    (even_we[2]),
        .addr  (bank_addr[2]),
        .wdata (even_wdata),
        .rdata (even_rdata[2])
    );

    lsu_sram_bank u_bank_w2_odd (
        .clk   (clk),
        .ce    (odd_ce[2]),
        .we    (odd_we[2]),
        .addr  (bank_addr[2]),
        .wdata (odd_wdata),
        .rdata (odd_rdata[2])
    );

    // WAY 3
    lsu_sram_bank u_bank_w3_even (
        .clk   (clk),
        .ce    (even_ce[3]),
        .we    (even_we[3]),
        .addr  (bank_addr[3]),
        .wdata (even_wdata),
        .rdata (even_rdata[3])
    );

    lsu_sram_bank u_bank_w3_odd (
        .clk   (clk),
        .ce    (odd_ce[3]),
        .we    (odd_we[3]),
        .addr  (bank_addr[3]),
        .wdata (odd_wdata),
        .rdata (odd_rdata[3])
    );

    // WAY SELECT
    // One-hot select as an AND-OR tree. The bank of a load is chosen per way
    // before the late tag hit arrives.
    always_comb begin
        read_data = '0;
        even_data = '0;
        odd_data = '0;
        for (int way = 0; way < 4; way++) begin
            read_data = read_data | ((odd_select ? odd_rdata[way] : even_rdata[way]) & {64{way_select[way]}});
            even_data = even_data | (even_rdata[way] & {64{way_select[way]}});
            odd_data = odd_data | (odd_rdata[way] & {64{way_select[way]}});
        end
    end

endmodule
