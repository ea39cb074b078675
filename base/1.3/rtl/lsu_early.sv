// Load early-issue backend: port registers and unit instances.
module lsu_early #(
    parameter int EARLY_ENTRIES = 20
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

    localparam int IDX_W = $clog2(EARLY_ENTRIES);

    // RESET REGISTERS
    logic core_rst_n;
    logic ahb_rst_n;

    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    always_ff @(posedge hclk) begin
        ahb_rst_n <= hresetn;
    end

    // CORE READY
    // Set once both sweeps have ended after reset. A later predictor flush
    // raises sweep_busy again but must not close the ports.
    logic core_ready_q;
    logic win_ready_q;
    logic fill_ready_q;
    logic tag_sweep_done;
    logic pred_sweep_busy;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            core_ready_q <= 1'b0;
            win_ready_q <= 1'b0;
            fill_ready_q <= 1'b0;
        end else begin
            core_ready_q <= core_ready_q | (tag_sweep_done & ~pred_sweep_busy);
            win_ready_q <= core_ready_q;
            fill_ready_q <= core_ready_q;
        end
    end

    assign win_ready = win_ready_q;
    assign fill_ready = fill_ready_q;

    // WEST INPUT REGISTERS
    logic         win_valid_q;
    logic         win_flush_q;
    logic [5:0]   win_tag_q;
    logic [35:1]  win_pc_q;
    logic [4:0]   win_base_reg_q;
    logic [63:0]  win_base_q;
    logic [11:0]  win_offset_q;
    logic [1:0]   win_size_q;
    logic         win_signed_q;
    logic         trn_valid_q;
    logic [35:1]  trn_pc_q;
    logic         win_clk;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            win_valid_q <= 1'b0;
            win_flush_q <= 1'b0;
            trn_valid_q <= 1'b0;
        end else begin
            win_valid_q <= win_valid & win_ready_q;
            win_flush_q <= win_flush;
            trn_valid_q <= trn_valid & core_ready_q;
        end
    end

    lsu_clock_gate u_win_gate (
        .clk       (clk),
        .enable    (win_valid & win_ready_q),
        .scan_en   (scan_en),
        .gated_clk (win_clk)
    );

    always_ff @(posedge win_clk) begin
        win_tag_q <= win_tag;
        win_pc_q <= win_pc;
        win_base_reg_q <= win_base_reg;
        win_base_q <= win_base;
        win_offset_q <= win_offset;
        win_size_q <= win_size;
        win_signed_q <= win_signed;
    end

    always_ff @(posedge clk) begin
        if (trn_valid) begin
            trn_pc_q <= trn_pc;
        end
    end

    // EAST INPUT REGISTERS
    logic [2:0]  wb_valid_q;
    logic [14:0] wb_reg_q;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            wb_valid_q <= 3'b000;
        end else begin
            wb_valid_q <= wb_valid;
        end
    end

    always_ff @(posedge clk) begin
        wb_reg_q <= wb_reg;
    end

    // NORTH INPUT REGISTERS
    logic         fill_valid_q;
    logic [35:6]  fill_addr_q;
    logic [1:0]   fill_beat_q;
    logic [127:0] fill_data_q;
    logic         fill_clk;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            fill_valid_q <= 1'b0;
        end else begin
            fill_valid_q <= fill_valid & fill_ready_q;
        end
    end

    lsu_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (fill_valid & fill_ready_q),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        fill_addr_q <= fill_addr;
        fill_beat_q <= fill_beat;
        fill_data_q <= fill_data;
    end

    // UNIT SIGNALS
    logic             lookup_valid;
    logic [35:1]      lookup_pc;
    logic             predict_ready;
    logic             early_en;
    logic             train_en;
    logic             flush_start;
    logic             par_inj;
    logic             par_inj_used;
    logic             fail_valid;
    logic [35:1]      fail_pc;

    logic             issue_valid;
    logic [IDX_W-1:0] issue_idx;
    logic             issue_gen;
    logic [35:0]      issue_addr;
    logic [1:0]       issue_size;
    logic             issue_signed;
    logic             issue_grant;
    logic             result_valid;
    logic [IDX_W-1:0] result_idx;
    logic             result_gen;
    logic             result_ok;
    logic [63:0]      result_data;
    logic             store_valid;
    logic [35:3]      store_dword;
    logic             check_valid;
    logic             cancel_valid;
    logic [5:0]       check_tag;
    logic [35:0]      check_addr;
    logic [1:0]       check_size;
    logic             check_signed;
    logic [4:0]       check_dst;
    logic             check_block;
    logic             check_hit;

    logic [3:0]       tag_ce;
    logic [3:0]       tag_we;
    logic [3:0][5:0]  tag_addr;
    logic [27:0]      tag_wdata;
    logic             tag_lookup;
    logic [35:12]     lookup_tag;
    logic [3:0]       way_hit;
    logic [3:0]       way_valid;
    logic [3:0]       way_dirty;
    logic [3:0]       way_error;
    logic [3:0][23:0] way_tag;

    logic [3:0]       even_ce;
    logic [3:0]       even_we;
    logic [3:0]       odd_ce;
    logic [3:0]       odd_we;
    logic [3:0][7:0]  bank_addr;
    logic [63:0]      even_wdata;
    logic [63:0]      odd_wdata;
    logic             odd_select;
    logic [3:0]       way_select;
    logic [63:0]      read_data;
    logic [63:0]      even_data;
    logic [63:0]      odd_data;

    logic             miss_busy;
    logic             slot_tag_write;
    logic             slot_tag_read;
    logic             slot_victim_read;
    logic             slot_fill;
    logic [5:0]       slot_set;
    logic [3:0]       slot_way;
    logic [1:0]       slot_beat;
    logic [23:0]      slot_tag;
    logic             slot_line_valid;
    logic             slot_inject;
    logic [127:0]     slot_data;
    logic             miss_start;
    logic             parity_start;
    logic [35:6]      miss_line;
    logic [3:0]       parity_ways;
    logic             tag_result;
    logic             victim_result;
    logic [1:0]       victim_beat;
    logic             touch_valid;
    logic [5:0]       touch_set;
    logic [3:0]       touch_way;
    logic             buffer_empty;

    logic             event_load;
    logic             event_store;
    logic             event_miss;
    logic             event_victim;
    logic             event_alloc;
    logic             event_valid;
    logic             event_fail;
    logic             event_drop;
    logic             event_parity;

    // LOAD PIPELINE
    lsu_pipe #(
        .IDX_W (IDX_W)
    ) u_pipe (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .core_ready       (core_ready_q),
        .iss_valid        (iss_valid),
        .iss_ready        (iss_ready),
        .iss_tag          (iss_tag),
        .iss_store        (iss_store),
        .iss_base         (iss_base),
        .iss_offset       (iss_offset),
        .iss_size         (iss_size),
        .iss_signed       (iss_signed),
        .iss_dst          (iss_dst),
        .iss_data         (iss_data),
        .res_valid        (res_valid),
        .res_tag          (res_tag),
        .res_dst          (res_dst),
        .res_data         (res_data),
        .res_fault        (res_fault),
        .win_flush        (win_flush_q),
        .issue_valid      (issue_valid),
        .issue_idx        (issue_idx),
        .issue_gen        (issue_gen),
        .issue_addr       (issue_addr),
        .issue_size       (issue_size),
        .issue_signed     (issue_signed),
        .issue_grant      (issue_grant),
        .result_valid     (result_valid),
        .result_idx       (result_idx),
        .result_gen       (result_gen),
        .result_ok        (result_ok),
        .result_data      (result_data),
        .store_valid      (store_valid),
        .store_dword      (store_dword),
        .check_valid      (check_valid),
        .cancel_valid     (cancel_valid),
        .check_tag        (check_tag),
        .check_addr       (check_addr),
        .check_size       (check_size),
        .check_signed     (check_signed),
        .check_dst        (check_dst),
        .check_block      (check_block),
        .check_hit        (check_hit),
        .par_inj          (par_inj),
        .par_inj_used     (par_inj_used),
        .event_load       (event_load),
        .event_store      (event_store),
        .event_parity     (event_parity),
        .tag_ce           (tag_ce),
        .tag_we           (tag_we),
        .tag_addr         (tag_addr),
        .tag_wdata        (tag_wdata),
        .tag_lookup       (tag_lookup),
        .lookup_tag       (lookup_tag),
        .way_hit          (way_hit),
        .way_dirty        (way_dirty),
        .way_error        (way_error),
        .even_ce          (even_ce),
        .even_we          (even_we),
        .odd_ce           (odd_ce),
        .odd_we           (odd_we),
        .bank_addr        (bank_addr),
        .even_wdata       (even_wdata),
        .odd_wdata        (odd_wdata),
        .odd_select       (odd_select),
        .way_select       (way_select),
        .read_data        (read_data),
        .miss_busy        (miss_busy),
        .slot_tag_write   (slot_tag_write),
        .slot_tag_read    (slot_tag_read),
        .slot_victim_read (slot_victim_read),
        .slot_fill        (slot_fill),
        .slot_set         (slot_set),
        .slot_way         (slot_way),
        .slot_beat        (slot_beat),
        .slot_tag         (slot_tag),
        .slot_line_valid  (slot_line_valid),
        .slot_inject      (slot_inject),
        .slot_data        (slot_data),
        .miss_start       (miss_start),
        .parity_start     (parity_start),
        .miss_line        (miss_line),
        .parity_ways      (parity_ways),
        .tag_result       (tag_result),
        .victim_result    (victim_result),
        .victim_beat      (victim_beat),
        .touch_valid      (touch_valid),
        .touch_set        (touch_set),
        .touch_way        (touch_way),
        .buffer_empty     (buffer_empty)
    );

    // TAGS
    lsu_tag_array u_tags (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .ce         (tag_ce),
        .we         (tag_we),
        .addr       (tag_addr),
        .wdata      (tag_wdata),
        .lookup     (tag_lookup),
        .lookup_tag (lookup_tag),
        .way_hit    (way_hit),
        .way_valid  (way_valid),
        .way_dirty  (way_dirty),
        .way_error  (way_error),
        .way_tag    (way_tag)
    );

    // DATA BANKS
    lsu_data_array u_data (
        .clk        (clk),
        .even_ce    (even_ce),
        .even_we    (even_we),
        .odd_ce     (odd_ce),
        .odd_we     (odd_we),
        .bank_addr  (bank_addr),
        .even_wdata (even_wdata),
        .odd_wdata  (odd_wdata),
        .odd_select (odd_select),
        .way_select (way_select),
        .read_data  (read_data),
        .even_data  (even_data),
        .odd_data   (odd_data)
    );

    // MISS HANDLING
    lsu_miss_unit u_miss (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .miss_start       (miss_start),
        .parity_start     (parity_start),
        .miss_line        (miss_line),
        .parity_ways      (parity_ways),
        .buffer_empty     (buffer_empty),
        .busy             (miss_busy),
        .sweep_done       (tag_sweep_done),
        .slot_tag_write   (slot_tag_write),
        .slot_tag_read    (slot_tag_read),
        .slot_victim_read (slot_victim_read),
        .slot_fill        (slot_fill),
        .slot_set         (slot_set),
        .slot_way         (slot_way),
        .slot_beat        (slot_beat),
        .slot_tag         (slot_tag),
        .slot_line_valid  (slot_line_valid),
        .slot_inject      (slot_inject),
        .slot_data        (slot_data),
        .tag_result       (tag_result),
        .way_valid        (way_valid),
        .way_dirty        (way_dirty),
        .way_error        (way_error),
        .way_tag          (way_tag),
        .victim_result    (victim_result),
        .victim_beat      (victim_beat),
        .even_data        (even_data),
        .odd_data         (odd_data),
        .touch_valid      (touch_valid),
        .touch_set        (touch_set),
        .touch_way        (touch_way),
        .fill_valid       (fill_valid_q),
        .fill_addr        (fill_addr_q),
        .fill_beat        (fill_beat_q),
        .fill_data        (fill_data_q),
        .miss_valid       (miss_valid),
        .miss_ready       (miss_ready),
        .miss_addr        (miss_addr),
        .vic_valid        (vic_valid),
        .vic_ready        (vic_ready),
        .vic_addr         (vic_addr),
        .vic_beat         (vic_beat),
        .vic_data         (vic_data),
        .event_miss       (event_miss),
        .event_victim     (event_victim)
    );

    // EARLY-LOAD ENTRIES
    lsu_early_entries #(
        .EARLY_ENTRIES (EARLY_ENTRIES)
    ) u_entries (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .win_valid     (win_valid_q),
        .win_tag       (win_tag_q),
        .win_pc        (win_pc_q),
        .win_base_reg  (win_base_reg_q),
        .win_base      (win_base_q),
        .win_offset    (win_offset_q),
        .win_size      (win_size_q),
        .win_signed    (win_signed_q),
        .win_flush     (win_flush_q),
        .lookup_valid  (lookup_valid),
        .lookup_pc     (lookup_pc),
        .predict_ready (predict_ready),
        .early_en      (early_en),
        .wb_valid      (wb_valid_q),
        .wb_reg        (wb_reg_q),
        .issue_valid   (issue_valid),
        .issue_idx     (issue_idx),
        .issue_gen     (issue_gen),
        .issue_addr    (issue_addr),
        .issue_size    (issue_size),
        .issue_signed  (issue_signed),
        .issue_grant   (issue_grant),
        .result_valid  (result_valid),
        .result_idx    (result_idx),
        .result_gen    (result_gen),
        .result_ok     (result_ok),
        .result_data   (result_data),
        .store_valid   (store_valid),
        .store_dword   (store_dword),
        .check_valid   (check_valid),
        .cancel_valid  (cancel_valid),
        .check_tag     (check_tag),
        .check_addr    (check_addr),
        .check_size    (check_size),
        .check_signed  (check_signed),
        .check_dst     (check_dst),
        .check_block   (check_block),
        .check_hit     (check_hit),
        .early_valid   (early_valid),
        .early_tag     (early_tag),
        .early_dst     (early_dst),
        .early_data    (early_data),
        .fail_valid    (fail_valid),
        .fail_pc       (fail_pc),
        .event_alloc   (event_alloc),
        .event_valid   (event_valid),
        .event_fail    (event_fail)
    );

    // READINESS PREDICTOR
    lsu_predictor u_pred (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .lookup_valid  (lookup_valid),
        .lookup_pc     (lookup_pc),
        .predict_ready (predict_ready),
        .train_valid   (trn_valid_q),
        .train_pc      (trn_pc_q),
        .train_en      (train_en),
        .fail_valid    (fail_valid),
        .fail_pc       (fail_pc),
        .flush_start   (flush_start),
        .sweep_busy    (pred_sweep_busy),
        .event_drop    (event_drop)
    );

    // AHB REGISTERS
    lsu_ctrl u_ctrl (
        .hclk          (hclk),
        .ahb_rst_n     (ahb_rst_n),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .core_ready    (core_ready_q),
        .early_en      (early_en),
        .train_en      (train_en),
        .flush_start   (flush_start),
        .par_inj       (par_inj),
        .flush_busy    (pred_sweep_busy),
        .par_inj_used  (par_inj_used),
        .event_load    (event_load),
        .event_store   (event_store),
        .event_miss    (event_miss),
        .event_victim  (event_victim),
        .event_alloc   (event_alloc),
        .event_valid   (event_valid),
        .event_fail    (event_fail),
        .event_drop    (event_drop),
        .event_parity  (event_parity)
    );

    // SCAN
    // The chains are stitched after synthesis and drive scan_out there.
    assign scan_out = 8'h00;

    // ONE LOAD RESULT PER CYCLE
    always_ff @(posedge clk) begin
        if (core_rst_n) begin
            assert (!(res_valid && early_valid));
        end
    end

endmodule
