// Early-load entries shared by the speculative queue, the check queue and the preload result buffer.
module lsu_early_entries #(
    parameter  int EARLY_ENTRIES = 16,
    localparam int IDX_W         = $clog2(EARLY_ENTRIES)
) (
    input  logic             clk,
    input  logic             core_rst_n,
    input  logic             scan_en,

    // WINDOW LOADS
    input  logic             win_valid,
    input  logic [5:0]       win_tag,
    input  logic [35:1]      win_pc,
    input  logic [4:0]       win_base_reg,
    input  logic [63:0]      win_base,
    input  logic [11:0]      win_offset,
    input  logic [1:0]       win_size,
    input  logic             win_signed,
    input  logic             win_flush,

    // PREDICTOR
    output logic             lookup_valid,
    output logic [35:1]      lookup_pc,
    input  logic             predict_ready,
    input  logic             early_en,

    // REGISTER WRITES
    input  logic [2:0]       wb_valid,
    input  logic [14:0]      wb_reg,

    // EARLY ISSUE
    output logic             issue_valid,
    output logic [IDX_W-1:0] issue_idx,
    output logic             issue_gen,
    output logic [35:0]      issue_addr,
    output logic [1:0]       issue_size,
    output logic             issue_signed,
    input  logic             issue_grant,

    // EARLY OUTCOME AT L
    input  logic             result_valid,
    input  logic [IDX_W-1:0] result_idx,
    input  logic             result_gen,
    input  logic             result_ok,
    input  logic [63:0]      result_data,

    // STORE AT A
    input  logic             store_valid,
    input  logic [35:3]      store_dword,

    // VALIDATION
    input  logic             check_valid,
    input  logic             cancel_valid,      // also set for a load dropped after a fault
    input  logic [5:0]       check_tag,
    input  logic [35:0]      check_addr,
    input  logic [1:0]       check_size,
    input  logic             check_signed,
    input  logic [4:0]       check_dst,
    input  logic             check_block,
    output logic             check_hit,

    // EARLY RESULT PORT
    output logic             early_valid,
    output logic [5:0]       early_tag,
    output logic [4:0]       early_dst,
    output logic [63:0]      early_data,

    // FAILURE AND EVENTS
    output logic             fail_valid,
    output logic [35:1]      fail_pc,
    output logic             event_alloc,
    output logic             event_valid,
    output logic             event_fail
);

    typedef enum logic [2:0] {
        FREE,
        WAITING,
        ISSUED,
        STALE,
        DONE,
        FAILED
    } entry_state_t;

    function automatic logic register_written(
        input logic [4:0]  number,
        input logic [2:0]  lane_valid,
        input logic [14:0] lane_reg
    );
        register_written = 1'b0;
        for (int lane = 0; lane < 3; lane++) begin
            if (lane_valid[lane] && lane_reg[5*lane +: 5] == number) begin
                register_written = 1'b1;
            end
        end
    endfunction

    function automatic logic aligned(input logic [2:0] address, input logic [1:0] size);
        case (size)
            2'd0:    aligned = 1'b1;
            2'd1:    aligned = address[0] == 1'b0;
            2'd2:    aligned = address[1:0] == 2'b00;
            default: aligned = address[2:0] == 3'b000;
        endcase
    endfunction

    // ENTRY ARRAY VIEW
    entry_state_t             entry_state [EARLY_ENTRIES];
    logic [5:0]               entry_tag [EARLY_ENTRIES];
    logic [35:1]              entry_pc [EARLY_ENTRIES];
    logic [35:0]              entry_addr [EARLY_ENTRIES];
    logic [1:0]               entry_size [EARLY_ENTRIES];
    logic [EARLY_ENTRIES-1:0] entry_signed;
    logic [EARLY_ENTRIES-1:0] entry_gen;
    logic [EARLY_ENTRIES-1:0] entry_reg_flag;
    logic [EARLY_ENTRIES-1:0] entry_store_flag;
    logic [63:0]              preload_data [EARLY_ENTRIES];
    logic [EARLY_ENTRIES-1:0] entry_older [EARLY_ENTRIES];  // [i][j]: i was allocated before j

    logic [EARLY_ENTRIES-1:0] entry_valid;
    logic [EARLY_ENTRIES-1:0] entry_written;      // a wb_ lane hits the base register now
    logic [EARLY_ENTRIES-1:0] entry_stored;       // the store at A hits the doubleword now
    logic [EARLY_ENTRIES-1:0] entry_freed;
    logic [EARLY_ENTRIES-1:0] entry_ready;
    logic [EARLY_ENTRIES-1:0] issue_select;
    logic [EARLY_ENTRIES-1:0] result_match;
    logic [EARLY_ENTRIES-1:0] check_match;
    logic [EARLY_ENTRIES-1:0] check_pass;
    logic [EARLY_ENTRIES-1:0] check_violation;
    logic [EARLY_ENTRIES-1:0] tag_taken;
    logic [EARLY_ENTRIES-1:0] allocate_select;
    logic [EARLY_ENTRIES-1:0] entry_busy;

    // LOOKUP STAGE 1
    logic [35:0] window_addr;
    logic        window_cancel;

    assign lookup_valid = win_valid;
    assign lookup_pc = win_pc;

    assign window_addr = win_base[35:0] + {{24{win_offset[11]}}, win_offset};

    assign window_cancel = cancel_valid && check_tag == win_tag;

    logic        stage2_valid;
    logic [5:0]  stage2_tag;
    logic [35:1] stage2_pc;
    logic [4:0]  stage2_base_reg;
    logic [35:0] stage2_addr;
    logic [1:0]  stage2_size;
    logic        stage2_signed;
    logic        stage2_reg_flag;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= win_valid && aligned(window_addr[2:0], win_size) && !win_flush && !window_cancel;
        end
    end

    always_ff @(posedge clk) begin
        stage2_tag <= win_tag;
        stage2_pc <= win_pc;
        stage2_base_reg <= win_base_reg;
        stage2_addr <= window_addr;
        stage2_size <= win_size;
        stage2_signed <= win_signed;
        stage2_reg_flag <= register_written(win_base_reg, wb_valid, wb_reg);
    end

    // LOOKUP STAGE 2
    logic stage2_written;
    logic stage2_cancel;
    logic allocate;

    assign stage2_written = stage2_reg_flag || register_written(stage2_base_reg, wb_valid, wb_reg);

    assign stage2_cancel = cancel_valid && check_tag == stage2_tag;

    always_comb begin
        for (int entry = 0; entry < EARLY_ENTRIES; entry++) begin
            tag_taken[entry] = entry_valid[entry] && entry_tag[entry] == stage2_tag;
        end
    end

    // Lowest free index
    // An entry whose early op is still in the pipe is not reused, because a
    // free, a new allocation and a second free could all fall within the
    // op's trip and bring the generation bit back to the op's value.
    always_comb begin
        logic free_seen;
        free_seen = 1'b0;
        for (int entry = 0; entry < EARLY_ENTRIES; entry++) begin
            allocate_select[entry] = !entry_busy[entry] && !free_seen;
            free_seen = free_seen || !entry_busy[entry];
        end
    end

    // Flush wins over allocation
    assign allocate = stage2_valid && predict_ready && early_en && !(&entry_busy) && !(|tag_taken)
                      && !win_flush && !stage2_cancel;

    // AGE MATRIX
    for (genvar row = 0; row < EARLY_ENTRIES; row++) begin : g_age_row
        assign entry_older[row][row] = 1'b0;

        for (genvar column = row + 1; column < EARLY_ENTRIES; column++) begin : g_age_column
            logic older_q;

            always_ff @(posedge clk) begin
                if (allocate && (allocate_select[row] || allocate_select[column])) begin
                    older_q <= allocate_select[column];
                end
            end

            assign entry_older[row][column] = older_q;
            assign entry_older[column][row] = !older_q;
        end
    end

    // EARLY ISSUE
    // Only the registered flag holds the issue back. A base write arriving
    // in the grant cycle is left out of the select for timing, and the op it
    // lets through ends failed (STALE below).
    always_comb begin
        for (int entry = 0; entry < EARLY_ENTRIES; entry++) begin
            entry_ready[entry] = entry_state[entry] == WAITING && !entry_reg_flag[entry];
        end
    end

    // Oldest ready entry
    always_comb begin
        for (int entry = 0; entry < EARLY_ENTRIES; entry++) begin
            logic older_ready;
            older_ready = 1'b0;
            for (int other = 0; other < EARLY_ENTRIES; other++) begin
                older_ready = older_ready || (entry_ready[other] && entry_older[other][entry]);
            end
            issue_select[entry] = entry_ready[entry] && !older_ready;
        end
    end

    always_comb begin
        issue_idx = '0;
        issue_gen = 1'b0;
        issue_addr = '0;
        issue_size = '0;
        issue_signed = 1'b0;
        for (int entry = 0; entry < EARLY_ENTRIES; entry++) begin
            issue_idx = issue_idx | ({IDX_W{issue_select[entry]}} & IDX_W'(entry));
            issue_gen = issue_gen | (issue_select[entry] & entry_gen[entry]);
            issue_addr = issue_addr | ({36{issue_select[entry]}} & entry_addr[entry]);
            issue_size = issue_size | ({2{issue_select[entry]}} & entry_size[entry]);
            issue_signed = issue_signed | (issue_select[entry] & entry_signed[entry]);
        end
    end

    assign issue_valid = |entry_ready;

    // VALIDATION
    always_comb begin
        for (int entry = 0; entry < EARLY_ENTRIES; entry++) begin
            logic clean;
            logic equal;
            clean = !entry_reg_flag[entry] && !entry_store_flag[entry] && !entry_written[entry]
                    && !entry_stored[entry];
            equal = entry_addr[entry] == check_addr && entry_size[entry] == check_size
                    && entry_signed[entry] == check_signed;
            check_match[entry] = check_valid && entry_valid[entry] && entry_tag[entry] == check_tag;
            check_pass[entry] = check_match[entry] && entry_state[entry] == DONE && clean && equal;
            check_violation[entry] = check_match[entry] && entry_state[entry] == DONE && !clean;
        end
    end

    assign check_hit = |check_pass && !check_block;

    // ENTRIES
    for (genvar entry = 0; entry < EARLY_ENTRIES; entry++) begin : g_entry
        entry_state_t state_q;
        logic        gen_q;
        logic        reg_flag_q;
        logic        store_flag_q;
        logic        field_clock;
        logic        data_clock;
        logic [5:0]  tag_q;
        logic [35:1] pc_q;
        logic [4:0]  base_reg_q;
        logic [35:0] addr_q;
        logic [1:0]  size_q;
        logic        signed_q;
        logic [63:0] data_q;

        assign entry_valid[entry] = entry_state[entry] != FREE;
        assign entry_written[entry] = register_written(base_reg_q, wb_valid, wb_reg);
        assign entry_stored[entry] = store_valid && addr_q[35:3] == store_dword;
        assign entry_freed[entry] = entry_valid[entry] && (win_flush || check_match[entry]);
        assign result_match[entry] = result_valid && result_idx == IDX_W'(entry) && result_gen == entry_gen[entry];

        // State
        // An op granted in the cycle its base is written ran with a stale
        // base. Its entry ends failed, as one flagged a cycle earlier would
        // have stayed waiting, so validation and the failure count see no
        // difference.
        always_ff @(posedge clk) begin
            if (!core_rst_n) begin
                state_q <= FREE;
            end else if (entry_freed[entry]) begin
                state_q <= FREE;
            end else if (allocate && allocate_select[entry]) begin
                state_q <= WAITING;
            end else if (issue_grant && issue_select[entry] && entry_written[entry]) begin
                state_q <= STALE;
            end else if (issue_grant && issue_select[entry]) begin
                state_q <= ISSUED;
            end else if (result_match[entry] && result_ok && state_q == ISSUED) begin
                state_q <= DONE;
            end else if (result_match[entry]) begin
                state_q <= FAILED;
            end
        end

        // Early op in the pipe
        logic inflight_q;

        always_ff @(posedge clk) begin
            if (!core_rst_n) begin
                inflight_q <= 1'b0;
            end else if (issue_grant && issue_select[entry]) begin
                inflight_q <= 1'b1;
            end else if (result_valid && result_idx == IDX_W'(entry)) begin
                inflight_q <= 1'b0;
            end
        end

        assign entry_busy[entry] = entry_valid[entry] || inflight_q;

        // The generation flips when the entry is freed, so an early op that
        // outlives its entry never matches it again, whether reused or not.
        always_ff @(posedge clk) begin
            if (!core_rst_n) begin
                gen_q <= 1'b0;
            end else if (entry_freed[entry]) begin
                gen_q <= !gen_q;
            end
        end

        // Flags
        always_ff @(posedge clk) begin
            if (allocate && allocate_select[entry]) begin
                reg_flag_q <= stage2_written;
                store_flag_q <= 1'b0;
            end else begin
                reg_flag_q <= reg_flag_q || entry_written[entry];
                store_flag_q <= store_flag_q || (entry_stored[entry] && (state_q == ISSUED || state_q == DONE));
            end
        end

        assign entry_state[entry] = state_q;
        assign entry_gen[entry] = gen_q;
        assign entry_reg_flag[entry] = reg_flag_q;
        assign entry_store_flag[entry] = store_flag_q;

        // Fields, written at allocation
        lsu_clock_gate u_field_gate (
            .clk       (clk),
            .enable    (allocate && allocate_select[entry]),
            .scan_en   (scan_en),
            .gated_clk (field_clock)
        );

        always_ff @(posedge field_clock) begin
            tag_q <= stage2_tag;
            pc_q <= stage2_pc;
            base_reg_q <= stage2_base_reg;
            addr_q <= stage2_addr;
            size_q <= stage2_size;
            signed_q <= stage2_signed;
        end

        assign entry_tag[entry] = tag_q;
        assign entry_pc[entry] = pc_q;
        assign entry_addr[entry] = addr_q;
        assign entry_size[entry] = size_q;
        assign entry_signed[entry] = signed_q;

        // Preload data, written by every outcome at L
        lsu_clock_gate u_data_gate (
            .clk       (clk),
            .enable    (result_match[entry]),
            .scan_en   (scan_en),
            .gated_clk (data_clock)
        );

        always_ff @(posedge data_clock) begin
            data_q <= result_data;
        end

        assign preload_data[entry] = data_q;
    end

    // EARLY RESULT
    logic                     hit_pending;
    logic [EARLY_ENTRIES-1:0] hit_select;
    logic [5:0]               hit_tag;
    logic [4:0]               hit_dst;
    logic [63:0]              read_data;
    logic                     early_clock;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            hit_pending <= 1'b0;
            early_valid <= 1'b0;
        end else begin
            hit_pending <= check_hit;
            early_valid <= hit_pending;
        end
    end

    // The tag match is one-hot, and it selects the validated entry when
    // there is one.
    always_ff @(posedge clk) begin
        hit_select <= check_match;
        hit_tag <= check_tag;
        hit_dst <= check_dst;
    end

    always_comb begin
        read_data = '0;
        for (int entry = 0; entry < EARLY_ENTRIES; entry++) begin
            read_data = read_data | ({64{hit_select[entry]}} & preload_data[entry]);
        end
    end

    lsu_clock_gate u_early_gate (
        .clk       (clk),
        .enable    (hit_pending),
        .scan_en   (scan_en),
        .gated_clk (early_clock)
    );

    always_ff @(posedge early_clock) begin
        early_tag <= hit_tag;
        early_dst <= hit_dst;
        early_data <= read_data;
    end

    // FAILURE REPORT
    logic [35:1] match_pc;

    always_comb begin
        match_pc = '0;
        for (int entry = 0; entry < EARLY_ENTRIES; entry++) begin
            match_pc = match_pc | ({35{check_match[entry]}} & entry_pc[entry]);
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            fail_valid <= 1'b0;
        end else begin
            fail_valid <= |check_violation;
        end
    end

    always_ff @(posedge clk) begin
        fail_pc <= match_pc;
    end

    // EVENTS
    logic allocated;

    // A flush captured at the edge of the allocation drops the load, so the
    // allocation is counted one cycle later and only without a flush.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            allocated <= 1'b0;
            event_alloc <= 1'b0;
        end else begin
            allocated <= allocate;
            event_alloc <= allocated && !win_flush;
        end
    end

    assign event_valid = hit_pending;
    assign event_fail = fail_valid;

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (core_rst_n) begin
            for (int entry = 0; entry < EARLY_ENTRIES; entry++) begin
                for (int other = entry + 1; other < EARLY_ENTRIES; other++) begin
                    assert (!(entry_valid[entry] && entry_valid[other] && entry_tag[entry] == entry_tag[other]));
                end
                assert (!(result_match[entry] && entry_state[entry] != ISSUED && entry_state[entry] != STALE));
            end
        end
    end

endmodule
