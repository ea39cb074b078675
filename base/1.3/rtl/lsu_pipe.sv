// Load pipeline from the west input register to the res_ register, with slot arbitration and replay.
module lsu_pipe #(
    parameter int IDX_W = 4
) (
    input  logic             clk,
    input  logic             core_rst_n,
    input  logic             scan_en,
    input  logic             core_ready,

    // IN-ORDER ISSUE PORT
    input  logic             iss_valid,
    output logic             iss_ready,
    input  logic [5:0]       iss_tag,
    input  logic             iss_store,
    input  logic [63:0]      iss_base,
    input  logic [11:0]      iss_offset,
    input  logic [1:0]       iss_size,
    input  logic             iss_signed,
    input  logic [4:0]       iss_dst,
    input  logic [63:0]      iss_data,

    // RESULT PORT
    output logic             res_valid,
    output logic [5:0]       res_tag,
    output logic [4:0]       res_dst,
    output logic [63:0]      res_data,
    output logic             res_fault,

    // EARLY ENTRIES
    input  logic             win_flush,
    input  logic             issue_valid,
    input  logic [IDX_W-1:0] issue_idx,
    input  logic             issue_gen,
    input  logic [35:0]      issue_addr,
    input  logic [1:0]       issue_size,
    input  logic             issue_signed,
    output logic             issue_grant,
    output logic             result_valid,
    output logic [IDX_W-1:0] result_idx,
    output logic             result_gen,
    output logic             result_ok,
    output logic [63:0]      result_data,
    output logic             store_valid,
    output logic [35:3]      store_dword,
    output logic             check_valid,
    output logic             cancel_valid,
    output logic [5:0]       check_tag,
    output logic [35:0]      check_addr,
    output logic [1:0]       check_size,
    output logic             check_signed,
    output logic [4:0]       check_dst,
    output logic             check_block,
    input  logic             check_hit,

    // CONTROL AND EVENTS
    input  logic             par_inj,
    output logic             par_inj_used,
    output logic             event_load,
    output logic             event_store,
    output logic             event_parity,

    // TAG MACROS
    output logic [3:0]       tag_ce,
    output logic [3:0]       tag_we,
    output logic [3:0][5:0]  tag_addr,
    output logic [27:0]      tag_wdata,
    output logic             tag_lookup,
    output logic [35:12]     lookup_tag,
    input  logic [3:0]       way_hit,
    input  logic [3:0]       way_dirty,
    input  logic [3:0]       way_error,

    // DATA MACROS
    output logic [3:0]       even_ce,
    output logic [3:0]       even_we,
    output logic [3:0]       odd_ce,
    output logic [3:0]       odd_we,
    output logic [3:0][7:0]  bank_addr,
    output logic [63:0]      even_wdata,
    output logic [63:0]      odd_wdata,
    output logic             odd_select,
    output logic [3:0]       way_select,
    input  logic [63:0]      read_data,

    // MISS UNIT
    input  logic             miss_busy,
    input  logic             slot_tag_write,
    input  logic             slot_tag_read,
    input  logic             slot_victim_read,
    input  logic             slot_fill,
    input  logic [5:0]       slot_set,
    input  logic [3:0]       slot_way,
    input  logic [1:0]       slot_beat,
    input  logic [23:0]      slot_tag,
    input  logic             slot_line_valid,
    input  logic             slot_inject,
    input  logic [127:0]     slot_data,
    output logic             miss_start,
    output logic             parity_start,
    output logic [35:6]      miss_line,
    output logic [3:0]       parity_ways,
    output logic             tag_result,
    output logic             victim_result,
    output logic [1:0]       victim_beat,
    output logic             touch_valid,
    output logic [5:0]       touch_set,
    output logic [3:0]       touch_way,
    output logic             buffer_empty
);

    typedef struct packed {
        logic [5:0]  tag;
        logic        store;
        logic [35:0] base;
        logic [11:0] offset;
        logic [1:0]  size;
        logic        sign;
        logic [4:0]  dst;
        logic [63:0] data;
    } issue_t;

    typedef struct packed {
        logic [5:0]  tag;
        logic        store;
        logic [35:0] addr;
        logic [1:0]  size;
        logic        sign;
        logic [4:0]  dst;
        logic        fault;
    } op_t;

    // I STAGE
    logic        head_valid_q;
    logic        skid_valid_q;
    logic        fresh_head_q;   // captured at the last edge
    logic        fresh_skid_q;
    issue_t      head_q;
    issue_t      skid_q;
    logic        iss_ready_q;
    logic        event_load_q;
    logic        event_store_q;

    // PRECISE FAULTS
    logic        discard_q;          // ops captured now follow a misaligned op
    logic        fault_reported_q;   // its fault has been in the res_ register

    // REPLAY QUEUE
    logic [1:0]  replay_count_q;
    logic        replay_clock_en;
    op_t         replay_op_q [3];
    logic [63:0] replay_data_q [3];

    // A STAGE
    logic             a_inorder_q;
    logic             a_early_q;
    logic             a_tag_read_q;
    logic             a_victim_read_q;
    op_t              a_op_q;
    logic [63:0]      a_data_q;
    logic [IDX_W-1:0] a_idx_q;
    logic             a_gen_q;
    logic [3:0]       a_way_q;
    logic [1:0]       a_beat_q;
    logic [3:0]       tag_ce_q;
    logic [3:0]       tag_we_q;
    logic [27:0]      tag_wdata_q;
    logic             par_inj_used_q;
    logic [3:0]       even_ce_q;
    logic [3:0]       even_we_q;
    logic [3:0]       odd_ce_q;
    logic [3:0]       odd_we_q;
    logic [63:0]      even_wdata_q;
    logic [63:0]      odd_wdata_q;

    // M STAGE
    logic             m_inorder_q;
    logic             m_early_q;
    logic             m_dead_q;
    logic             m_tag_read_q;
    logic             m_victim_read_q;
    op_t              m_op_q;
    logic [63:0]      m_data_q;
    logic [IDX_W-1:0] m_idx_q;
    logic             m_gen_q;
    logic [3:0]       m_way_q;
    logic [1:0]       m_beat_q;

    // H STAGE
    logic             h_inorder_q;
    logic             h_early_q;
    logic             h_dead_q;
    logic             h_miss_q;
    logic             h_parity_q;
    logic             h_ok_q;
    logic [3:0]       h_hit_way_q;
    logic [3:0]       h_error_way_q;
    op_t              h_op_q;
    logic [63:0]      h_data_q;
    logic [IDX_W-1:0] h_idx_q;
    logic             h_gen_q;

    // L STAGE
    logic             l_result_q;
    logic             l_early_q;
    logic             l_ok_q;
    logic [IDX_W-1:0] l_idx_q;
    logic             l_gen_q;
    logic [5:0]       l_tag_q;
    logic [4:0]       l_dst_q;
    logic             l_fault_q;
    logic [63:0]      l_data_q;

    // O STAGE
    logic             res_valid_q;
    logic [5:0]       res_tag_q;
    logic [4:0]       res_dst_q;
    logic             res_fault_q;
    logic [63:0]      res_data_q;

    // COMBINATIONAL
    logic        squash;
    logic        iss_take;
    logic        discard_end;
    logic        discard_next;
    logic [35:0] head_addr;
    logic        head_fault;
    op_t         head_op;
    logic        miss_slot;
    logic        replay_mode;
    logic        stall;
    logic        cand_valid;
    op_t         cand_op;
    logic [63:0] cand_data;
    logic        cand_store;
    logic [1:0]  stores_ahead;
    logic        store_room;
    logic        take_cand;
    logic        force_drain;
    logic        optional_drain;
    logic        drain_take;
    logic        leave_head;
    logic        replay_pop;
    logic        lookup;
    logic [11:3] lookup_index;
    logic        inject;
    logic [5:0]  tag_addr_next;
    logic [7:0]  bank_addr_next;
    logic [23:0] write_tag;
    logic        write_valid;
    logic        write_dirty;
    logic        head_load;
    logic        skid_load;
    logic        head_valid_next;
    logic        skid_valid_next;
    logic [1:0]  replay_count_next;
    op_t         replay_op_next [3];
    logic [63:0] replay_data_next [3];
    logic        h_result;
    logic        same_dst;

    logic        drain_valid;
    logic [35:3] drain_dword;
    logic [3:0]  drain_way;
    logic [63:0] drain_data;
    logic        drain_clean;
    logic [1:0]  free_entries;
    logic        forward_hit;
    logic [63:0] forward_data;

    logic        m_lookup;
    logic [63:0] hit_data;
    logic        hit_any;
    logic        error_any;
    logic        m_ok;
    logic [63:0] store_bytes;
    logic [7:0]  byte_mask;
    logic [63:0] merged_data;
    logic        buffer_may_write;
    logic        buffer_write;
    logic [63:0] aligned_data;

    function automatic logic misaligned(input logic [2:0] addr, input logic [1:0] size);
        case (size)
            2'd0: misaligned = 1'b0;
            2'd1: misaligned = addr[0];
            2'd2: misaligned = |addr[1:0];
            default: misaligned = |addr[2:0];
        endcase
    endfunction

    function automatic logic [7:0] size_mask(input logic [1:0] size);
        case (size)
            2'd0: size_mask = 8'h01;
            2'd1: size_mask = 8'h03;
            2'd2: size_mask = 8'h0f;
            default: size_mask = 8'hff;
        endcase
    endfunction

    // SQUASH
    // A miss or parity error in H replays every younger in-order op and
    // turns younger early ops into dead ones.
    assign squash = h_inorder_q & (h_miss_q | h_parity_q);

    // ADDRESS
    assign head_addr = head_q.base + {{24{head_q.offset[11]}}, head_q.offset};
    assign head_fault = misaligned(head_addr[2:0], head_q.size);

    always_comb begin
        head_op.tag = head_q.tag;
        head_op.store = head_q.store;
        head_op.addr = head_addr;
        head_op.size = head_q.size;
        head_op.sign = head_q.sign;
        head_op.dst = head_q.dst;
        head_op.fault = head_fault;
    end

    // SLOT ARBITRATION
    // Miss handling owns the slot while miss_busy is high. Otherwise the
    // replay queue goes first, then a forced drain, the in-order op, an early
    // op and an optional drain.
    assign miss_slot = slot_tag_write | slot_tag_read | slot_victim_read | slot_fill;
    assign replay_mode = (replay_count_q != 2'd0);
    assign stall = squash | ~core_ready | miss_busy;
    assign cand_valid = ~stall & (replay_mode | head_valid_q);
    assign cand_op = replay_mode ? replay_op_q[0] : head_op;
    assign cand_data = replay_mode ? replay_data_q[0] : head_q.data;
    assign cand_store = cand_op.store & ~cand_op.fault;

    // A store may enter only if the buffer keeps a free entry for it after
    // the stores already in A and M have written theirs.
    assign stores_ahead = {1'b0, a_inorder_q & a_op_q.store & ~a_op_q.fault} + {1'b0, m_inorder_q & m_op_q.store & ~m_op_q.fault};
    assign store_room = free_entries > stores_ahead;

    assign take_cand = cand_valid & (~cand_store | store_room);
    assign force_drain = cand_valid & cand_store & ~store_room & drain_valid;

    // An entry must not be freed, by a check or a flush, in its grant cycle.
    assign issue_grant = issue_valid & ~stall & ~replay_mode & ~take_cand & ~force_drain & ~check_valid & ~win_flush;
    assign optional_drain = drain_valid & ~miss_slot & ~take_cand & ~issue_grant & ~force_drain;
    assign drain_take = force_drain | optional_drain;

    assign leave_head = take_cand & ~replay_mode;
    assign replay_pop = take_cand & replay_mode;
    assign lookup = (take_cand & ~cand_op.fault) | issue_grant;
    assign lookup_index = issue_grant ? issue_addr[11:3] : cand_op.addr[11:3];

    // VALIDATION AND STORE CHECK
    // A load is checked once, in the cycle after its capture. It can only be
    // validated if it leaves I in that cycle, because an op held there waits
    // on a miss or on an older store that has not yet made its store check.
    assign check_valid = (fresh_head_q & head_valid_q & ~head_q.store) | (fresh_skid_q & skid_valid_q & ~skid_q.store);
    assign cancel_valid = (fresh_head_q & ~head_q.store) | (fresh_skid_q & ~skid_q.store);
    assign check_tag = fresh_skid_q ? skid_q.tag : head_q.tag;
    assign check_addr = head_addr;
    assign check_size = head_q.size;
    assign check_signed = head_q.sign;
    assign check_dst = head_q.dst;
    assign store_valid = leave_head & head_q.store & ~head_fault;
    assign store_dword = head_addr[35:3];

    // A result in the H register would reach res_ together with an early
    // result validated now.
    assign h_result = h_inorder_q & (h_op_q.fault | (~h_op_q.store & ~h_miss_q & ~h_parity_q));
    assign same_dst = (a_inorder_q & ~a_op_q.store & (a_op_q.dst == head_q.dst))
                    | (m_inorder_q & ~m_op_q.store & (m_op_q.dst == head_q.dst))
                    | (h_inorder_q & ~h_op_q.store & (h_op_q.dst == head_q.dst));
    assign check_block = win_flush | h_result | same_dst | fresh_skid_q | stall | replay_mode;

    // TAG WRITE WORD
    always_comb begin
        if (slot_tag_write) begin
            write_tag = slot_tag;
            write_valid = slot_line_valid;
            write_dirty = 1'b0;
        end else begin
            write_tag = drain_dword[35:12];
            write_valid = 1'b1;
            write_dirty = 1'b1;
        end
    end

    // The sweep and the invalidation after a parity error leave PAR_INJ armed.
    // The use is registered here and lsu_ctrl clears the bit one edge later,
    // so a second tag write is kept from it in the cycle between.
    assign inject = par_inj & ~par_inj_used_q & ((slot_tag_write & slot_inject) | (drain_take & drain_clean));

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            par_inj_used_q <= 1'b0;
        end else begin
            par_inj_used_q <= inject;
        end
    end

    assign par_inj_used = par_inj_used_q;

    // PRECISE FAULTS
    // Ops captured after a misaligned op are dropped at capture. Their fields
    // still load the head or skid register, without the valid bit, so that a
    // dropped load still cancels a window allocation of its tag. The
    // misaligned op sits in the head before the next capture, since nothing
    // is taken while the skid is full. Only a win_flush captured after the
    // edge that puts the fault into res_ ends the discarding, so
    // fault_reported_q is set one edge after res_.
    assign discard_end = discard_q & fault_reported_q & win_flush;
    assign discard_next = (discard_q & ~discard_end) | (head_valid_q & head_fault);

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            discard_q <= 1'b0;
            fault_reported_q <= 1'b0;
        end else begin
            discard_q <= discard_next;
            fault_reported_q <= discard_next & (fault_reported_q | (res_valid_q & res_fault_q));
        end
    end

    // I STAGE
    // iss_valid goes straight into the next-state logic. The skid entry
    // catches the op that arrives in the cycle iss_ready falls.
    assign iss_take = iss_valid & iss_ready_q;
    assign head_load = (~head_valid_q | leave_head) & (skid_valid_q | iss_take);
    assign skid_load = iss_take & head_valid_q & (~leave_head | skid_valid_q);
    assign head_valid_next = (head_valid_q & ~leave_head) | skid_valid_q | (iss_take & ~discard_next);
    assign skid_valid_next = (skid_load & ~discard_next) | (skid_valid_q & ~leave_head);

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            head_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
            fresh_head_q <= 1'b0;
            fresh_skid_q <= 1'b0;
            iss_ready_q <= 1'b0;
            event_load_q <= 1'b0;
            event_store_q <= 1'b0;
        end else begin
            head_valid_q <= head_valid_next;
            skid_valid_q <= skid_valid_next;
            fresh_head_q <= head_load & ~skid_valid_q;
            fresh_skid_q <= skid_load;
            iss_ready_q <= core_ready & ~(head_valid_next & skid_valid_next) & (replay_count_next == 2'd0) & ~miss_busy;
            event_load_q <= iss_take & ~iss_store;
            event_store_q <= iss_take & iss_store;
        end
    end

    logic head_clk;
    logic skid_clk;

    lsu_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    lsu_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge head_clk) begin
        if (skid_valid_q) begin
            head_q <= skid_q;
        end else begin
            head_q.tag <= iss_tag;
            head_q.store <= iss_store;
            head_q.base <= iss_base[35:0];
            head_q.offset <= iss_offset;
            head_q.size <= iss_size;
            head_q.sign <= iss_signed;
            head_q.dst <= iss_dst;
            head_q.data <= iss_data;
        end
    end

    always_ff @(posedge skid_clk) begin
        skid_q.tag <= iss_tag;
        skid_q.store <= iss_store;
        skid_q.base <= iss_base[35:0];
        skid_q.offset <= iss_offset;
        skid_q.size <= iss_size;
        skid_q.sign <= iss_signed;
        skid_q.dst <= iss_dst;
        skid_q.data <= iss_data;
    end

    assign iss_ready = iss_ready_q;
    assign event_load = event_load_q;
    assign event_store = event_store_q;

    // NO CAPTURE INTO A FULL SKID
    always_ff @(posedge clk) begin
        if (core_rst_n && iss_take) begin
            assert (!skid_valid_q);
        end
    end

    // REPLAY QUEUE
    // A squash refills the queue in program order: the missing op, the ops
    // in M and A, then whatever was still queued.
    always_comb begin
        int count;
        count = 0;
        replay_count_next = replay_count_q;
        for (int slot = 0; slot < 3; slot++) begin
            replay_op_next[slot] = replay_op_q[slot];
            replay_data_next[slot] = replay_data_q[slot];
        end

        if (squash) begin
            count = 1;
            replay_op_next[0] = h_op_q;
            replay_data_next[0] = h_data_q;
            if (m_inorder_q) begin
                replay_op_next[count] = m_op_q;
                replay_data_next[count] = m_data_q;
                count = count + 1;
            end
            if (a_inorder_q) begin
                replay_op_next[count] = a_op_q;
                replay_data_next[count] = a_data_q;
                count = count + 1;
            end
            for (int slot = 0; slot < 3; slot++) begin
                if ((slot < int'(replay_count_q)) && (count < 3)) begin
                    replay_op_next[count] = replay_op_q[slot];
                    replay_data_next[count] = replay_data_q[slot];
                    count = count + 1;
                end
            end
            replay_count_next = 2'(count);
        end else if (replay_pop) begin
            replay_op_next[0] = replay_op_q[1];
            replay_op_next[1] = replay_op_q[2];
            replay_data_next[0] = replay_data_q[1];
            replay_data_next[1] = replay_data_q[2];
            replay_count_next = replay_count_q - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            replay_count_q <= 2'd0;
        end else begin
            replay_count_q <= replay_count_next;
        end
    end

    // Every squash or replay cycle opens the gates, so that their enable
    // comes from flops alone, as their early clock needs. replay_op_next
    // holds each slot that the cycle does not load.
    assign replay_clock_en = squash | replay_mode;

    for (genvar slot = 0; slot < 3; slot++) begin : g_replay
        logic replay_clk;

        lsu_clock_gate u_gate (
            .clk       (clk),
            .enable    (replay_clock_en),
            .scan_en   (scan_en),
            .gated_clk (replay_clk)
        );

        op_t         op_q;
        logic [63:0] data_q;

        always_ff @(posedge replay_clk) begin
            op_q <= replay_op_next[slot];
            data_q <= replay_data_next[slot];
        end

        assign replay_op_q[slot] = op_q;
        assign replay_data_q[slot] = data_q;
    end

    // Never more than the missing op and two younger ones.
    always_ff @(posedge clk) begin
        if (core_rst_n && squash) begin
            assert (int'(m_inorder_q) + int'(a_inorder_q) + int'(replay_count_q) <= 2);
        end
    end

    // A STAGE CONTROL
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            a_inorder_q <= 1'b0;
            a_early_q <= 1'b0;
            a_tag_read_q <= 1'b0;
            a_victim_read_q <= 1'b0;
        end else begin
            a_inorder_q <= take_cand & ~(check_valid & check_hit);
            a_early_q <= issue_grant;
            a_tag_read_q <= slot_tag_read;
            a_victim_read_q <= slot_victim_read;
        end
    end

    // A STAGE OP
    always_ff @(posedge clk) begin
        if (issue_grant) begin
            a_op_q.tag <= '0;
            a_op_q.store <= 1'b0;
            a_op_q.addr <= issue_addr;
            a_op_q.size <= issue_size;
            a_op_q.sign <= issue_signed;
            a_op_q.dst <= '0;
            a_op_q.fault <= 1'b0;
        end else begin
            a_op_q <= cand_op;
        end
        a_idx_q <= issue_idx;
        a_gen_q <= issue_gen;
        a_way_q <= slot_way;
        a_beat_q <= slot_beat;
    end

    logic a_data_clk;

    lsu_clock_gate u_a_data_gate (
        .clk       (clk),
        .enable    (take_cand & cand_op.store),
        .scan_en   (scan_en),
        .gated_clk (a_data_clk)
    );

    always_ff @(posedge a_data_clk) begin
        a_data_q <= cand_data;
    end

    // TAG MACRO REGISTERS
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            tag_ce_q <= 4'b0000;
            tag_we_q <= 4'b0000;
        end else if (lookup || slot_tag_read) begin
            tag_ce_q <= 4'b1111;
            tag_we_q <= 4'b0000;
        end else if (slot_tag_write) begin
            tag_ce_q <= slot_way;
            tag_we_q <= slot_way;
        end else if (drain_take && drain_clean) begin
            tag_ce_q <= drain_way;
            tag_we_q <= drain_way;
        end else begin
            tag_ce_q <= 4'b0000;
            tag_we_q <= 4'b0000;
        end
    end

    always_comb begin
        if (lookup) begin
            tag_addr_next = lookup_index[11:6];
        end else if (miss_slot) begin
            tag_addr_next = slot_set;
        end else begin
            tag_addr_next = drain_dword[11:6];
        end
    end

    always_ff @(posedge clk) begin
        tag_wdata_q <= {1'b0, (^{write_dirty, write_valid, write_tag}) ^ inject, write_dirty, write_valid, write_tag};
    end

    // BANK MACRO REGISTERS
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            even_ce_q <= 4'b0000;
            even_we_q <= 4'b0000;
            odd_ce_q <= 4'b0000;
            odd_we_q <= 4'b0000;
        end else if (lookup) begin
            even_ce_q <= {4{~lookup_index[3]}};
            even_we_q <= 4'b0000;
            odd_ce_q <= {4{lookup_index[3]}};
            odd_we_q <= 4'b0000;
        end else if (slot_victim_read || slot_fill) begin
            even_ce_q <= slot_way;
            even_we_q <= slot_way & {4{slot_fill}};
            odd_ce_q <= slot_way;
            odd_we_q <= slot_way & {4{slot_fill}};
        end else if (drain_take) begin
            even_ce_q <= drain_way & {4{~drain_dword[3]}};
            even_we_q <= drain_way & {4{~drain_dword[3]}};
            odd_ce_q <= drain_way & {4{drain_dword[3]}};
            odd_we_q <= drain_way & {4{drain_dword[3]}};
        end else begin
            even_ce_q <= 4'b0000;
            even_we_q <= 4'b0000;
            odd_ce_q <= 4'b0000;
            odd_we_q <= 4'b0000;
        end
    end

    always_comb begin
        if (lookup) begin
            bank_addr_next = lookup_index[11:4];
        end else if (miss_slot) begin
            bank_addr_next = {slot_set, slot_beat};
        end else begin
            bank_addr_next = drain_dword[11:4];
        end
    end

    // ADDRESS COPIES
    // Each way has its own bank and tag address register, placed by its
    // column. keep stops synthesis from merging the equal copies.
    for (genvar way = 0; way < 4; way++) begin : g_way
        logic [7:0] bank_addr_q;
        logic [5:0] tag_addr_q;

        (* keep *)
        always_ff @(posedge clk) begin
            bank_addr_q <= bank_addr_next;
            tag_addr_q <= tag_addr_next;
        end

        assign bank_addr[way] = bank_addr_q;
        assign tag_addr[way] = tag_addr_q;
    end

    // drain_valid stands in for drain_take, which arrives late from the slot
    // arbitration. Write data loaded without a bank write is never used.
    logic write_data_clk;

    lsu_clock_gate u_write_data_gate (
        .clk       (clk),
        .enable    (slot_fill | drain_valid),
        .scan_en   (scan_en),
        .gated_clk (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        if (slot_fill) begin
            even_wdata_q <= slot_data[63:0];
            odd_wdata_q <= slot_data[127:64];
        end else begin
            even_wdata_q <= drain_data;
            odd_wdata_q <= drain_data;
        end
    end

    assign tag_ce = tag_ce_q;
    assign tag_we = tag_we_q;
    assign tag_wdata = tag_wdata_q;
    assign even_ce = even_ce_q;
    assign even_we = even_we_q;
    assign odd_ce = odd_ce_q;
    assign odd_we = odd_we_q;
    assign even_wdata = even_wdata_q;
    assign odd_wdata = odd_wdata_q;

    // M STAGE
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            m_inorder_q <= 1'b0;
            m_early_q <= 1'b0;
            m_dead_q <= 1'b0;
            m_tag_read_q <= 1'b0;
            m_victim_read_q <= 1'b0;
        end else begin
            m_inorder_q <= a_inorder_q & ~squash;
            m_early_q <= a_early_q;
            m_dead_q <= a_early_q & squash;
            m_tag_read_q <= a_tag_read_q;
            m_victim_read_q <= a_victim_read_q;
        end
    end

    always_ff @(posedge clk) begin
        m_op_q <= a_op_q;
        m_idx_q <= a_idx_q;
        m_gen_q <= a_gen_q;
        m_way_q <= a_way_q;
        m_beat_q <= a_beat_q;
    end

    logic m_data_clk;

    lsu_clock_gate u_m_data_gate (
        .clk       (clk),
        .enable    (a_inorder_q & a_op_q.store),
        .scan_en   (scan_en),
        .gated_clk (m_data_clk)
    );

    always_ff @(posedge m_data_clk) begin
        m_data_q <= a_data_q;
    end

    // H STAGE: TAG COMPARE AND WAY SELECT
    assign m_lookup = (m_inorder_q & ~m_op_q.fault) | m_early_q;
    assign tag_lookup = m_lookup;
    assign lookup_tag = m_op_q.addr[35:12];
    assign way_select = m_victim_read_q ? m_way_q : way_hit;
    assign odd_select = m_op_q.addr[3];
    assign hit_any = |way_hit;
    assign error_any = |way_error;
    assign m_ok = hit_any & ~error_any;

    // H STAGE: FORWARD AND MERGE
    assign hit_data = forward_hit ? forward_data : read_data;
    assign store_bytes = m_data_q << {m_op_q.addr[2:0], 3'b000};
    assign byte_mask = size_mask(m_op_q.size) << m_op_q.addr[2:0];

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            merged_data[8*lane +: 8] = byte_mask[lane] ? store_bytes[8*lane +: 8] : hit_data[8*lane +: 8];
        end
    end

    assign buffer_may_write = m_inorder_q & m_op_q.store & ~m_op_q.fault;
    assign buffer_write = buffer_may_write & m_ok & ~squash;

    lsu_store_buffer u_store_buffer (
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .write        (buffer_write),
        .may_write    (buffer_may_write),
        .write_dword  (m_op_q.addr[35:3]),
        .write_way    (way_hit),
        .write_data   (merged_data),
        .write_clean  (~|(way_hit & way_dirty)),
        .lookup_dword (m_op_q.addr[35:3]),
        .forward_hit  (forward_hit),
        .forward_data (forward_data),
        .drain_valid  (drain_valid),
        .drain_dword  (drain_dword),
        .drain_way    (drain_way),
        .drain_data   (drain_data),
        .drain_clean  (drain_clean),
        .drain_take   (drain_take),
        .free_entries (free_entries),
        .empty        (buffer_empty)
    );

    // H STAGE REGISTERS
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            h_inorder_q <= 1'b0;
            h_early_q <= 1'b0;
            h_dead_q <= 1'b0;
            h_miss_q <= 1'b0;
            h_parity_q <= 1'b0;
        end else begin
            h_inorder_q <= m_inorder_q & ~squash;
            h_early_q <= m_early_q;
            h_dead_q <= m_early_q & (m_dead_q | squash);
            h_miss_q <= m_inorder_q & ~m_op_q.fault & ~hit_any & ~error_any;
            h_parity_q <= m_inorder_q & ~m_op_q.fault & error_any;
        end
    end

    always_ff @(posedge clk) begin
        h_ok_q <= m_ok;
        h_hit_way_q <= way_hit;
        h_error_way_q <= way_error;
        h_op_q <= m_op_q;
        h_idx_q <= m_idx_q;
        h_gen_q <= m_gen_q;
    end

    logic h_data_clk;

    lsu_clock_gate u_h_data_gate (
        .clk       (clk),
        .enable    (m_inorder_q | m_early_q),
        .scan_en   (scan_en),
        .gated_clk (h_data_clk)
    );

    // A store keeps its own data here in case it has to replay.
    always_ff @(posedge h_data_clk) begin
        if (m_op_q.store) begin
            h_data_q <= m_data_q;
        end else begin
            h_data_q <= hit_data;
        end
    end

    // MISS AND PARITY HANDOFF
    assign miss_start = squash & ~h_parity_q;
    assign parity_start = squash & h_parity_q;
    assign miss_line = h_op_q.addr[35:6];
    assign parity_ways = h_error_way_q;
    assign event_parity = parity_start;
    assign tag_result = m_tag_read_q;
    assign victim_result = m_victim_read_q;
    assign victim_beat = m_beat_q;

    // PSEUDO-LRU TOUCH
    assign touch_valid = (h_inorder_q & ~h_op_q.fault & ~h_miss_q & ~h_parity_q) | (h_early_q & ~h_dead_q & h_ok_q);
    assign touch_set = h_op_q.addr[11:6];
    assign touch_way = h_hit_way_q;

    // L STAGE
    lsu_aligner u_aligner (
        .dword  (h_data_q),
        .offset (h_op_q.addr[2:0]),
        .size   (h_op_q.size),
        .sign   (h_op_q.sign),
        .value  (aligned_data)
    );

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            l_result_q <= 1'b0;
            l_early_q <= 1'b0;
        end else begin
            l_result_q <= h_result;
            l_early_q <= h_early_q;
        end
    end

    always_ff @(posedge clk) begin
        l_ok_q <= h_ok_q & ~h_dead_q;
        l_idx_q <= h_idx_q;
        l_gen_q <= h_gen_q;
        l_tag_q <= h_op_q.tag;
        l_dst_q <= h_op_q.store ? 5'd0 : h_op_q.dst;
        l_fault_q <= h_op_q.fault;
    end

    logic l_data_clk;

    lsu_clock_gate u_l_data_gate (
        .clk       (clk),
        .enable    (h_result | h_early_q),
        .scan_en   (scan_en),
        .gated_clk (l_data_clk)
    );

    always_ff @(posedge l_data_clk) begin
        if (h_op_q.fault) begin
            l_data_q <= '0;
        end else begin
            l_data_q <= aligned_data;
        end
    end

    assign result_valid = l_early_q;
    assign result_idx = l_idx_q;
    assign result_gen = l_gen_q;
    assign result_ok = l_ok_q;
    assign result_data = l_data_q;

    // O STAGE
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            res_valid_q <= 1'b0;
        end else begin
            res_valid_q <= l_result_q;
        end
    end

    always_ff @(posedge clk) begin
        res_tag_q <= l_tag_q;
        res_dst_q <= l_dst_q;
        res_fault_q <= l_fault_q;
    end

    logic res_data_clk;

    lsu_clock_gate u_res_data_gate (
        .clk       (clk),
        .enable    (l_result_q),
        .scan_en   (scan_en),
        .gated_clk (res_data_clk)
    );

    always_ff @(posedge res_data_clk) begin
        res_data_q <= l_data_q;
    end

    assign res_valid = res_valid_q;
    assign res_tag = res_tag_q;
    assign res_dst = res_dst_q;
    assign res_fault = res_fault_q;
    assign res_data = res_data_q;

endmodule
