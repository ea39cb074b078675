// Readiness predictor with two ways per set in one SRAM word.
module lsu_predictor (
    input  logic        clk,
    input  logic        core_rst_n,

    input  logic        lookup_valid,
    input  logic [35:1] lookup_pc,
    output logic        predict_ready,

    input  logic        train_valid,
    input  logic [35:1] train_pc,
    input  logic        train_en,
    input  logic        pred_strict,
    input  logic        fail_valid,
    input  logic [35:1] fail_pc,

    input  logic        flush_start,
    output logic        sweep_busy,
    output logic        event_drop
);

    typedef struct packed {
        logic        valid;
        logic [27:0] tag;      // PC bits 35:8
        logic [1:0]  counter;  // failures, 3 suppresses
    } way_t;

    typedef struct packed {
        logic  parity;         // even over bits 62:0
        logic  lru;            // way to replace next
        way_t  way1;
        way_t  way0;
    } set_t;

    typedef struct packed {
        logic        fail;
        logic [27:0] tag;
        logic [6:0]  index;
    } report_t;

    typedef enum logic [1:0] {
        UPDATE_IDLE,
        UPDATE_READ,
        UPDATE_WRITE
    } update_state_t;

    logic          sweep_q;
    logic [6:0]    sweep_index_q;
    logic          lookup_read_q;
    logic [27:0]   lookup_tag_q;
    report_t       queue_q [4];
    logic [1:0]    head_q;
    logic [2:0]    count_q;
    update_state_t update_state_q;
    update_state_t update_state_next;
    logic          ram_ce;
    logic          ram_we;
    logic [6:0]    ram_addr;
    logic [63:0]   ram_wdata;
    logic [63:0]   ram_rdata;

    // SWEEP
    always_ff @(posedge clk) begin
        if (!core_rst_n || flush_start) begin
            sweep_q <= 1'b1;
            sweep_index_q <= 7'd0;
        end else if (sweep_q) begin
            sweep_index_q <= sweep_index_q + 7'd1;
            if (sweep_index_q == 7'd127) begin
                sweep_q <= 1'b0;
            end
        end
    end

    assign sweep_busy = sweep_q;

    // LOOKUP
    logic lookup_port;
    set_t read_set;
    logic read_parity_ok;
    logic way0_counter_ok;
    logic way1_counter_ok;
    logic way0_ready;
    logic way1_ready;

    assign lookup_port = lookup_valid & ~sweep_q;
    assign read_set = ram_rdata;
    assign read_parity_ok = ~^ram_rdata;

    always_ff @(posedge clk) begin
        lookup_read_q <= lookup_port;
        if (lookup_valid) begin
            lookup_tag_q <= lookup_pc[35:8];
        end
    end

    // Counter limit per way
    assign way0_counter_ok = pred_strict ? (read_set.way0.counter == 2'd0) : (read_set.way0.counter != 2'd3);
    assign way1_counter_ok = pred_strict ? (read_set.way1.counter == 2'd0) : (read_set.way1.counter != 2'd3);
    assign way0_ready = read_set.way0.valid & (read_set.way0.tag == lookup_tag_q) & way0_counter_ok;
    assign way1_ready = read_set.way1.valid & (read_set.way1.tag == lookup_tag_q) & way1_counter_ok;
    assign predict_ready = lookup_read_q & read_parity_ok & (way0_ready | way1_ready);

    // UPDATE QUEUE
    logic       update_read;
    logic       update_write;
    logic       fail_request;
    logic       train_request;
    logic       fail_push;
    logic       train_push;
    logic [2:0] free_count;
    logic [1:0] tail;
    report_t    head;

    assign fail_request = fail_valid;
    assign train_request = train_valid & train_en;
    assign free_count = 3'd4 - count_q + {2'b00, update_write};
    assign fail_push = fail_request & (free_count != 3'd0);
    assign train_push = train_request & (free_count > {2'b00, fail_push});
    assign event_drop = (fail_request & ~fail_push) | (train_request & ~train_push);
    assign tail = head_q + count_q[1:0];
    assign head = queue_q[head_q];

    // A failure and a training report in one cycle are queued failure first
    always_ff @(posedge clk) begin
        if (fail_push) begin
            queue_q[tail] <= {1'b1, fail_pc[35:8], fail_pc[7:1]};
        end
        if (train_push) begin
            queue_q[tail + {1'b0, fail_push}] <= {1'b0, train_pc[35:8], train_pc[7:1]};
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            head_q <= 2'd0;
            count_q <= 3'd0;
        end else begin
            head_q <= head_q + {1'b0, update_write};
            count_q <= count_q - {2'b00, update_write} + {2'b00, fail_push} + {2'b00, train_push};
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst_n) begin
            assert (count_q <= 3'd4);
        end
    end

    // UPDATE SEQUENCE
    logic port_free;

    assign port_free = ~sweep_q & ~lookup_valid;
    assign update_read = (update_state_q == UPDATE_IDLE) & (count_q != 3'd0) & port_free;
    assign update_write = (update_state_q == UPDATE_WRITE) & port_free;

    // A sweep drops the update in flight, and its report is read again afterwards
    always_comb begin
        update_state_next = update_state_q;
        if (sweep_q) begin
            update_state_next = UPDATE_IDLE;
        end else begin
            case (update_state_q)
                UPDATE_IDLE: begin
                    if (update_read) begin
                        update_state_next = UPDATE_READ;
                    end
                end
                UPDATE_READ: begin
                    update_state_next = UPDATE_WRITE;
                end
                UPDATE_WRITE: begin
                    if (update_write) begin
                        update_state_next = UPDATE_IDLE;
                    end
                end
                default: begin
                    update_state_next = UPDATE_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            update_state_q <= UPDATE_IDLE;
        end else begin
            update_state_q <= update_state_next;
        end
    end

    // UPDATE RULES
    logic [63:0] stored_word_q;
    logic        stored_parity_ok_q;
    logic [1:0]  stored_hit_q;
    set_t        current;
    set_t        updated;
    logic        hit0;
    logic        hit1;
    logic        hit;
    logic        target_way;
    way_t        target;
    way_t        target_next;

    // The parity check and tag compare of an update read are registered with the word, and
    // the new word is formed on its way back to the macro. No path runs from rd_out to wd_in.
    always_ff @(posedge clk) begin
        if (update_state_q == UPDATE_READ) begin
            stored_word_q <= ram_rdata;
            stored_parity_ok_q <= read_parity_ok;
            stored_hit_q[0] <= read_set.way0.valid & (read_set.way0.tag == head.tag);
            stored_hit_q[1] <= read_set.way1.valid & (read_set.way1.tag == head.tag);
        end
    end

    // A set with bad parity is treated as empty and rewritten clean
    assign current = stored_parity_ok_q ? stored_word_q : '0;
    assign hit0 = stored_parity_ok_q & stored_hit_q[0];
    assign hit1 = stored_parity_ok_q & stored_hit_q[1];
    assign hit = hit0 | hit1;
    assign target_way = hit ? ~hit0 : current.lru;
    assign target = target_way ? current.way1 : current.way0;

    always_comb begin
        target_next = target;
        if (head.fail) begin
            if (target.counter != 2'd3) begin
                target_next.counter = target.counter + 2'd1;
            end
        end else if (hit) begin
            if (target.counter != 2'd0) begin
                target_next.counter = target.counter - 2'd1;
            end
        end else begin
            target_next.valid = 1'b1;
            target_next.tag = head.tag;
            target_next.counter = 2'd0;
        end
    end

    always_comb begin
        updated = current;
        if (hit || !head.fail) begin
            if (target_way) begin
                updated.way1 = target_next;
            end else begin
                updated.way0 = target_next;
            end
            updated.lru = ~target_way;
        end
        updated.parity = ^updated[62:0];
    end

    // PORT
    assign ram_ce = sweep_q | lookup_valid | update_read | update_write;
    assign ram_we = sweep_q | update_write;
    assign ram_wdata = sweep_q ? 64'd0 : updated;

    always_comb begin
        if (sweep_q) begin
            ram_addr = sweep_index_q;
        end else if (lookup_valid) begin
            ram_addr = lookup_pc[7:1];
        end else begin
            ram_addr = head.index;
        end
    end

    lsu_sram_pred u_pred_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
    );

endmodule
