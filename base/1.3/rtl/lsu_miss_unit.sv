// Miss sequence, tag sweep, pseudo-LRU, fill writes and the victim buffer.
module lsu_miss_unit (
    input  logic             clk,
    input  logic             core_rst_n,
    input  logic             scan_en,

    // START FROM THE PIPE
    input  logic             miss_start,
    input  logic             parity_start,
    input  logic [35:6]      miss_line,
    input  logic [3:0]       parity_ways,
    input  logic             buffer_empty,
    output logic             busy,
    output logic             sweep_done,

    // SLOT REQUEST
    output logic             slot_tag_write,
    output logic             slot_tag_read,
    output logic             slot_victim_read,
    output logic             slot_fill,
    output logic [5:0]       slot_set,
    output logic [3:0]       slot_way,
    output logic [1:0]       slot_beat,
    output logic [23:0]      slot_tag,
    output logic             slot_line_valid,
    output logic             slot_inject,
    output logic [127:0]     slot_data,

    // TAG READ AT H
    input  logic             tag_result,
    input  logic [3:0]       way_valid,
    input  logic [3:0]       way_dirty,
    input  logic [3:0]       way_error,
    input  logic [3:0][23:0] way_tag,

    // VICTIM READ AT H
    input  logic             victim_result,
    input  logic [1:0]       victim_beat,
    input  logic [63:0]      even_data,
    input  logic [63:0]      odd_data,

    // PSEUDO-LRU TOUCH
    input  logic             touch_valid,
    input  logic [5:0]       touch_set,
    input  logic [3:0]       touch_way,

    // FILL INPUT REGISTERS
    input  logic             fill_valid,
    input  logic [35:6]      fill_addr,
    input  logic [1:0]       fill_beat,
    input  logic [127:0]     fill_data,

    // MISS PORT
    output logic             miss_valid,
    input  logic             miss_ready,
    output logic [35:6]      miss_addr,

    // VICTIM PORT
    output logic             vic_valid,
    input  logic             vic_ready,
    output logic [35:6]      vic_addr,
    output logic [1:0]       vic_beat,
    output logic [127:0]     vic_data,

    // EVENTS
    output logic             event_miss,
    output logic             event_victim
);

    typedef enum logic [3:0] {
        SWEEP,
        IDLE,
        DRAIN,
        TAG_READ,
        TAG_WAIT,
        VICTIM_WAIT,
        INVALIDATE,
        VICTIM_READ,
        REQUEST,
        FILL,
        FILL_TAG,
        PARITY_TAG
    } state_t;

    state_t        state_q;
    state_t        state_next;
    logic [5:0]    sweep_set_q;
    logic          parity_q;
    logic [3:0]    parity_ways_q;
    logic [35:6]   line_q;
    logic [3:0]    victim_way_q;
    logic          victim_valid_q;
    logic          victim_dirty_q;
    logic [23:0]   victim_tag_q;
    logic [1:0]    read_beat_q;
    logic [3:0]    read_done_q;
    logic [3:0]    fill_got_q;
    logic          miss_valid_q;
    logic          event_miss_q;
    logic          event_victim_q;
    logic [2:0]    plru_q [64];

    // REGISTERED DECODES
    logic          busy_q;
    logic          sweep_q;
    logic          tag_write_q;
    logic          tag_read_q;
    logic          victim_read_q;
    logic          fill_q;
    logic          fill_tag_q;
    logic          parity_tag_q;
    logic          inject_q;

    // VICTIM BUFFER
    logic          vic_valid_q;
    logic          vic_active_q;
    logic [1:0]    vic_beat_q;
    logic [35:6]   vic_addr_q;
    logic [127:0]  vic_data_q;
    logic [3:0]    held_valid_q;   // beats 1 to 3 waiting behind the port register
    logic [127:0]  held_data_q [1:3];

    logic          fill_accept;
    logic [3:0]    fill_got_next;
    logic [3:0]    free_ways;
    logic [3:0]    victim_way;
    logic [2:0]    plru_bits;
    logic          send;
    logic [1:0]    send_next_beat;
    logic          port_load;
    logic [127:0]  port_data;
    logic          refill_port;
    logic [1:0]    port_beat;
    logic [3:1]    held_load;

    function automatic logic [3:0] plru_victim(input logic [2:0] bits);
        if (bits[0]) begin
            plru_victim = bits[2] ? 4'b1000 : 4'b0100;
        end else begin
            plru_victim = bits[1] ? 4'b0010 : 4'b0001;
        end
    endfunction

    // Bit 0 points at the pair to replace, bits 1 and 2 at the way within each pair.
    function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [3:0] way);
        plru_touch = bits;
        if (way[0] || way[1]) begin
            plru_touch[0] = 1'b1;
            plru_touch[1] = way[0];
        end else begin
            plru_touch[0] = 1'b0;
            plru_touch[2] = way[2];
        end
    endfunction

    // VICTIM CHOICE
    // A parity error found here came from a drain's tag write after the
    // missing op read the set. That way is left for the next op to find,
    // but if it is the victim it is not written back.
    assign free_ways = ~way_valid;
    assign plru_bits = plru_q[line_q[11:6]];

    always_comb begin
        if (free_ways[0]) begin
            victim_way = 4'b0001;
        end else if (free_ways[1]) begin
            victim_way = 4'b0010;
        end else if (free_ways[2]) begin
            victim_way = 4'b0100;
        end else if (free_ways[3]) begin
            victim_way = 4'b1000;
        end else begin
            victim_way = plru_victim(plru_bits);
        end
    end

    // FILL MATCH
    assign fill_accept = fill_q & fill_valid & (fill_addr == line_q) & ~fill_got_q[fill_beat];
    assign fill_got_next = fill_got_q | ({3'b000, fill_accept} << fill_beat);

    // SEQUENCE
    always_comb begin
        state_next = state_q;
        case (state_q)
            SWEEP: begin
                if (sweep_set_q == 6'd63) begin
                    state_next = IDLE;
                end
            end
            IDLE: begin
                if (miss_start || parity_start) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (buffer_empty && parity_q) begin
                    state_next = PARITY_TAG;
                end else if (buffer_empty) begin
                    state_next = TAG_READ;
                end
            end
            TAG_READ: begin
                state_next = TAG_WAIT;
            end
            TAG_WAIT: begin
                if (tag_result) begin
                    state_next = VICTIM_WAIT;
                end
            end
            VICTIM_WAIT: begin
                if (!vic_active_q && victim_valid_q) begin
                    state_next = INVALIDATE;
                end else if (!vic_active_q) begin
                    state_next = REQUEST;
                end
            end
            INVALIDATE: begin
                if (victim_dirty_q) begin
                    state_next = VICTIM_READ;
                end else begin
                    state_next = REQUEST;
                end
            end
            VICTIM_READ: begin
                if (read_beat_q == 2'd3) begin
                    state_next = REQUEST;
                end
            end
            REQUEST: begin
                if (miss_valid_q && miss_ready) begin
                    state_next = FILL;
                end
            end
            FILL: begin
                if (fill_got_next == 4'b1111) begin
                    state_next = FILL_TAG;
                end
            end
            FILL_TAG: begin
                state_next = IDLE;
            end
            PARITY_TAG: begin
                state_next = IDLE;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            state_q <= SWEEP;
            sweep_set_q <= 6'd0;
            read_beat_q <= 2'd0;
            read_done_q <= 4'b0000;
            fill_got_q <= 4'b0000;
            miss_valid_q <= 1'b0;
            event_miss_q <= 1'b0;
        end else begin
            state_q <= state_next;
            event_miss_q <= miss_valid_q & miss_ready;

            if (state_q == SWEEP) begin
                sweep_set_q <= sweep_set_q + 6'd1;
            end

            if (state_q == VICTIM_READ) begin
                read_beat_q <= read_beat_q + 2'd1;
            end

            if (state_q == TAG_WAIT) begin
                read_done_q <= 4'b0000;
            end else if (victim_result) begin
                read_done_q[victim_beat] <= 1'b1;
            end

            // The request waits until a dirty victim is wholly in the buffer.
            if (state_q == REQUEST && !miss_valid_q && (!victim_dirty_q || read_done_q == 4'b1111)) begin
                miss_valid_q <= 1'b1;
            end else if (miss_ready) begin
                miss_valid_q <= 1'b0;
            end

            if (state_q == REQUEST) begin
                fill_got_q <= 4'b0000;
            end else if (fill_accept) begin
                fill_got_q <= fill_got_next;
            end
        end
    end

    // STATE DECODES
    // The outputs are decoded from state_next into flops, so that the slot
    // arbitration in the pipe starts at a flop and not at a decode of state_q.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            busy_q <= 1'b1;
            sweep_q <= 1'b1;
            tag_write_q <= 1'b1;
            tag_read_q <= 1'b0;
            victim_read_q <= 1'b0;
            fill_q <= 1'b0;
            fill_tag_q <= 1'b0;
            parity_tag_q <= 1'b0;
            inject_q <= 1'b0;
        end else begin
            busy_q <= (state_next != IDLE);
            sweep_q <= (state_next == SWEEP);
            tag_write_q <= (state_next == SWEEP) | (state_next == INVALIDATE) | (state_next == FILL_TAG) | (state_next == PARITY_TAG);
            tag_read_q <= (state_next == TAG_READ);
            victim_read_q <= (state_next == VICTIM_READ);
            fill_q <= (state_next == FILL);
            fill_tag_q <= (state_next == FILL_TAG);
            parity_tag_q <= (state_next == PARITY_TAG);
            inject_q <= (state_next == INVALIDATE) | (state_next == FILL_TAG);
        end
    end

    // MISS RECORD
    always_ff @(posedge clk) begin
        if (state_q == IDLE && (miss_start || parity_start)) begin
            line_q <= miss_line;
            parity_q <= parity_start;
            parity_ways_q <= parity_ways;
        end

        if (state_q == TAG_WAIT && tag_result) begin
            victim_way_q <= victim_way;
            victim_valid_q <= |(victim_way & way_valid);
            victim_dirty_q <= |(victim_way & way_valid & ~way_error & way_dirty);
            victim_tag_q <= ({24{victim_way[0]}} & way_tag[0])
                          | ({24{victim_way[1]}} & way_tag[1])
                          | ({24{victim_way[2]}} & way_tag[2])
                          | ({24{victim_way[3]}} & way_tag[3]);
        end
    end

    assign busy = busy_q;
    assign sweep_done = ~sweep_q;
    assign miss_valid = miss_valid_q;
    assign miss_addr = line_q;
    assign event_miss = event_miss_q;

    // SLOT REQUEST
    assign slot_tag_write = tag_write_q;
    assign slot_tag_read = tag_read_q;
    assign slot_victim_read = victim_read_q;
    assign slot_fill = fill_accept;
    assign slot_set = sweep_q ? sweep_set_q : line_q[11:6];
    assign slot_beat = victim_read_q ? read_beat_q : fill_beat;
    assign slot_tag = fill_tag_q ? line_q[35:12] : 24'd0;
    assign slot_line_valid = fill_tag_q;
    assign slot_inject = inject_q;
    assign slot_data = fill_data;

    always_comb begin
        if (sweep_q) begin
            slot_way = 4'b1111;
        end else if (parity_tag_q) begin
            slot_way = parity_ways_q;
        end else begin
            slot_way = victim_way_q;
        end
    end

    // PSEUDO-LRU
    // Cleared by the sweep, one set per cycle, instead of a reset.
    always_ff @(posedge clk) begin
        if (state_q == SWEEP) begin
            plru_q[sweep_set_q] <= 3'b000;
        end else if (state_q == FILL_TAG) begin
            plru_q[line_q[11:6]] <= plru_touch(plru_q[line_q[11:6]], victim_way_q);
        end else if (touch_valid) begin
            plru_q[touch_set] <= plru_touch(plru_q[touch_set], touch_way);
        end
    end

    // VICTIM PORT
    // Beat 0 goes straight to the port register, which is empty because a
    // victim is read only into an empty buffer. Later beats wait in the
    // buffer until the port register takes them.
    assign send = vic_valid_q & vic_ready;
    assign send_next_beat = vic_beat_q + 2'd1;
    assign refill_port = ~vic_valid_q & vic_active_q & held_valid_q[vic_beat_q];
    assign port_load = (victim_result & (victim_beat == 2'd0)) | (send & (vic_beat_q != 2'd3) & held_valid_q[send_next_beat]) | refill_port;

    assign port_beat = send ? send_next_beat : vic_beat_q;

    always_comb begin
        if (victim_result && victim_beat == 2'd0) begin
            port_data = {odd_data, even_data};
        end else begin
            case (port_beat)
                2'd1: port_data = held_data_q[1];
                2'd2: port_data = held_data_q[2];
                default: port_data = held_data_q[3];
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            vic_valid_q <= 1'b0;
            vic_active_q <= 1'b0;
            held_valid_q <= 4'b0000;
            event_victim_q <= 1'b0;
        end else begin
            event_victim_q <= send & (vic_beat_q == 2'd3);

            if (victim_result && victim_beat == 2'd0) begin
                vic_valid_q <= 1'b1;
                vic_active_q <= 1'b1;
            end else if (send) begin
                if (vic_beat_q == 2'd3) begin
                    vic_valid_q <= 1'b0;
                    vic_active_q <= 1'b0;
                end else begin
                    vic_valid_q <= held_valid_q[send_next_beat];
                end
            end else if (refill_port) begin
                vic_valid_q <= 1'b1;
            end

            if (victim_result && victim_beat != 2'd0) begin
                held_valid_q[victim_beat] <= 1'b1;
            end
            if (send && vic_beat_q != 2'd3 && held_valid_q[send_next_beat]) begin
                held_valid_q[send_next_beat] <= 1'b0;
            end else if (refill_port) begin
                held_valid_q[vic_beat_q] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (victim_result && victim_beat == 2'd0) begin
            vic_beat_q <= 2'd0;
            vic_addr_q <= {victim_tag_q, line_q[11:6]};
        end else if (send && vic_beat_q != 2'd3) begin
            vic_beat_q <= send_next_beat;
        end
    end

    logic port_clk;

    lsu_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (port_load),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        vic_data_q <= port_data;
    end

    always_comb begin
        for (int beat = 1; beat < 4; beat++) begin
            held_load[beat] = victim_result & (victim_beat == 2'(beat));
        end
    end

    for (genvar beat = 1; beat < 4; beat++) begin : g_held
        logic held_clk;

        lsu_clock_gate u_gate (
            .clk       (clk),
            .enable    (held_load[beat]),
            .scan_en   (scan_en),
            .gated_clk (held_clk)
        );

        logic [127:0] beat_data_q;

        always_ff @(posedge held_clk) begin
            beat_data_q <= {odd_data, even_data};
        end

        assign held_data_q[beat] = beat_data_q;
    end

    assign vic_valid = vic_valid_q;
    assign vic_addr = vic_addr_q;
    assign vic_beat = vic_beat_q;
    assign vic_data = vic_data_q;
    assign event_victim = event_victim_q;

    // ONE MISS AT A TIME, DECODES MATCH THE STATE
    always_ff @(posedge clk) begin
        if (core_rst_n) begin
            assert (busy_q == (state_q != IDLE));
            assert (sweep_q == (state_q == SWEEP));
            assert (tag_write_q == ((state_q == SWEEP) | (state_q == INVALIDATE) | (state_q == FILL_TAG) | (state_q == PARITY_TAG)));
            assert (tag_read_q == (state_q == TAG_READ));
            assert (victim_read_q == (state_q == VICTIM_READ));
            assert (fill_q == (state_q == FILL));
            assert (fill_tag_q == (state_q == FILL_TAG));
            assert (parity_tag_q == (state_q == PARITY_TAG));
            assert (inject_q == ((state_q == INVALIDATE) | (state_q == FILL_TAG)));
        end
        if (core_rst_n && (miss_start || parity_start)) begin
            assert (state_q == IDLE);
        end
        if (core_rst_n && victim_result && victim_beat == 2'd0) begin
            assert (!vic_active_q);
        end
    end

endmodule
