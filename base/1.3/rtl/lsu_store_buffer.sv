// Two-entry store buffer with forwarding by doubleword address.
module lsu_store_buffer (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,

    // WRITE AT H
    input  logic         write,
    input  logic         may_write,     // from flops, a superset of write
    input  logic [35:3]  write_dword,
    input  logic [3:0]   write_way,
    input  logic [63:0]  write_data,
    input  logic         write_clean,

    // FORWARD AT H
    input  logic [35:3]  lookup_dword,
    output logic         forward_hit,
    output logic [63:0]  forward_data,

    // DRAIN AT A
    output logic         drain_valid,
    output logic [35:3]  drain_dword,
    output logic [3:0]   drain_way,
    output logic [63:0]  drain_data,
    output logic         drain_clean,
    input  logic         drain_take,

    // OCCUPANCY
    output logic [1:0]   free_entries,
    output logic         empty
);

    logic [1:0]        valid_q;
    logic [1:0]        draining_q;
    logic              older_q;       // index of the older entry when both are valid
    logic [35:3]       dword_q [2];
    logic [3:0]        way_q [2];
    logic [63:0]       data_q [2];
    logic [1:0]        clean_q;

    logic [1:0]        match;
    logic [1:0]        same_line;
    logic              write_index;
    logic              drain_index;
    logic [1:0]        freed;
    logic [1:0]        entry_open;

    // FORWARD
    // With two matches the younger entry wins.
    always_comb begin
        for (int entry = 0; entry < 2; entry++) begin
            match[entry] = valid_q[entry] & (dword_q[entry] == lookup_dword);
        end
        forward_hit = |match;
        if (match[0] && match[1]) begin
            forward_data = data_q[!older_q];
        end else if (match[1]) begin
            forward_data = data_q[1];
        end else begin
            forward_data = data_q[0];
        end
    end

    // DRAIN SELECT
    // The oldest entry not already in A drains first.
    always_comb begin
        drain_valid = 1'b0;
        drain_index = 1'b0;
        if (valid_q[0] && valid_q[1]) begin
            if (!draining_q[older_q]) begin
                drain_valid = 1'b1;
                drain_index = older_q;
            end else if (!draining_q[!older_q]) begin
                drain_valid = 1'b1;
                drain_index = !older_q;
            end
        end else if (valid_q[0] && !draining_q[0]) begin
            drain_valid = 1'b1;
            drain_index = 1'b0;
        end else if (valid_q[1] && !draining_q[1]) begin
            drain_valid = 1'b1;
            drain_index = 1'b1;
        end
    end

    assign drain_dword = dword_q[drain_index];
    assign drain_way = way_q[drain_index];
    assign drain_data = data_q[drain_index];
    assign drain_clean = clean_q[drain_index];

    // OCCUPANCY
    // An entry stays valid while its drain is in A. A load that read the
    // bank before the drain's write still forwards from it.
    assign free_entries = 2'd2 - {1'b0, valid_q[0]} - {1'b0, valid_q[1]};
    assign empty = ~|valid_q;
    assign freed = valid_q & draining_q;
    assign write_index = valid_q[0];

    // The gate of the entry that write would load opens on flops alone,
    // because its clock leads the entry. A store that then misses writes
    // an entry that stays invalid.
    assign entry_open = {may_write & valid_q[0] & ~valid_q[1], may_write & ~valid_q[0]};

    // LINE ALREADY PENDING
    // A younger store to a line that already has an entry leaves the dirty
    // bit to that entry. Each line then takes one dirty tag write, and a
    // second write cannot erase a parity error injected by the first.
    always_comb begin
        for (int entry = 0; entry < 2; entry++) begin
            same_line[entry] = valid_q[entry] & (dword_q[entry][11:6] == write_dword[11:6]) & (way_q[entry] == write_way);
        end
    end

    // STATE
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            valid_q <= 2'b00;
            draining_q <= 2'b00;
            older_q <= 1'b0;
        end else begin
            for (int entry = 0; entry < 2; entry++) begin
                if (freed[entry]) begin
                    valid_q[entry] <= 1'b0;
                    draining_q[entry] <= 1'b0;
                end
            end

            if (drain_take) begin
                draining_q[drain_index] <= 1'b1;
            end

            if (write) begin
                valid_q[write_index] <= 1'b1;
                if (valid_q[!write_index] && !freed[!write_index]) begin
                    older_q <= !write_index;
                end else begin
                    older_q <= write_index;
                end
            end
        end
    end

    // ENTRY DATA
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic entry_clk;

        lsu_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_open[entry]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [35:3] entry_dword_q;
        logic [3:0]  entry_way_q;
        logic [63:0] entry_data_q;
        logic        entry_clean_q;

        always_ff @(posedge entry_clk) begin
            entry_dword_q <= write_dword;
            entry_way_q <= write_way;
            entry_data_q <= write_data;
            entry_clean_q <= write_clean & ~|same_line;
        end

        assign dword_q[entry] = entry_dword_q;
        assign way_q[entry] = entry_way_q;
        assign data_q[entry] = entry_data_q;
        assign clean_q[entry] = entry_clean_q;
    end

    // NEVER WRITTEN WHILE FULL
    always_ff @(posedge clk) begin
        if (core_rst_n && write) begin
            assert (!(valid_q[0] && valid_q[1]));
        end
    end

endmodule
