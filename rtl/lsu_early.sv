// Load early-issue backend: port registers and unit instances.
module lsu_early #(
    parameter int EARLY_ENTRIES = 16
) (
    input  logic         clk,
    input  logic         rst_n,

    // WEST: window loads
    input  logic         win_valid,
    output logic         win_ready,
    input  logic [5:0]   win_tag,
    input  logic [35:1]  win_pc,
    input  logic [4:0]   win_base_reg,
    input  logic [63:0]  win_base,
    input  logic [11:0]  win_offset,
    input  logic [1:0]   win_size,
    input  logic         win_signed,
    input  logic         win_flush,

    // WEST: in-order issue
    input  logic         iss_valid,
    output logic         iss_ready,
    input  logic [5:0]   iss_tag,
    input  logic         iss_store,
    input  logic [63:0]  iss_base,
    input  logic [11:0]  iss_offset,
    input  logic [1:0]   iss_size,
    input  logic         iss_signed,
    input  logic [4:0]   iss_dst,
    input  logic [63:0]  iss_data,

    // WEST: training reports
    input  logic         trn_valid,
    input  logic [35:1]  trn_pc,

    // EAST: pipe and early results
    output logic         res_valid,
    output logic [5:0]   res_tag,
    output logic [4:0]   res_dst,
    output logic [63:0]  res_data,
    output logic         res_fault,
    output logic         early_valid,
    output logic [5:0]   early_tag,
    output logic [4:0]   early_dst,
    output logic [63:0]  early_data,

    // EAST: register-file writes, three lanes
    input  logic [2:0]   wb_valid,
    input  logic [14:0]  wb_reg,

    // NORTH: miss, fill and victim channels
    output logic         miss_valid,
    input  logic         miss_ready,
    output logic [35:6]  miss_addr,
    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [35:6]  fill_addr,
    input  logic [1:0]   fill_beat,
    input  logic [127:0] fill_data,
    output logic         vic_valid,
    input  logic         vic_ready,
    output logic [35:6]  vic_addr,
    output logic [1:0]   vic_beat,
    output logic [127:0] vic_data,

    // SOUTH: AHB-Lite slave
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    // SOUTH: scan
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

endmodule
