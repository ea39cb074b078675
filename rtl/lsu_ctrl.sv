// AHB-Lite slave with control registers and event counters in the core domain.
module lsu_ctrl (
    // AHB SIDE
    input  logic        hclk,
    input  logic        ahb_rst_n,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // CORE SIDE
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        core_ready,
    output logic        early_en,
    output logic        train_en,
    output logic        pred_strict,
    output logic        flush_start,
    output logic        par_inj,
    input  logic        flush_busy,
    input  logic        par_inj_used,
    input  logic        event_load,
    input  logic        event_store,
    input  logic        event_miss,
    input  logic        event_victim,
    input  logic        event_alloc,
    input  logic        event_valid,
    input  logic        event_fail,
    input  logic        event_drop,
    input  logic        event_parity
);

    localparam int COUNTERS = 9;
    localparam int PARITY_EVENT = 8;
    localparam logic [9:0] CTRL_WORD = 10'h000;
    localparam logic [9:0] STATUS_WORD = 10'h001;
    localparam logic [9:0] COUNTER_WORD = 10'h004;

    typedef enum logic [2:0] {
        AHB_IDLE,
        AHB_START,
        AHB_WAIT,
        AHB_ERROR_FIRST,
        AHB_ERROR_LAST
    } ahb_state_t;

    // AHB side
    ahb_state_t  ahb_state_q;
    ahb_state_t  ahb_state_next;
    logic        hreadyout_q;
    logic        hresp_q;
    logic [31:0] hrdata_q;
    logic        request_q;
    logic [3:0]  quiet_q;        // hclk cycles before the first request after reset
    logic [9:0]  phase_word_q;   // address phase, haddr[11:2]
    logic        phase_write_q;
    logic [9:0]  held_word_q;    // held for the core while the request is high
    logic        held_write_q;
    logic [31:0] held_wdata_q;
    logic        ack_seen;
    logic        ready_seen;

    // Core side
    logic        request_seen;
    logic        ready_q;
    logic        ack_q;
    logic [31:0] read_data_q;
    logic        early_en_q;
    logic        train_en_q;
    logic        pred_strict_q;  // ready only at counter 0
    logic        flush_start_q;
    logic        flush_pending_q;
    logic        flush_busy_q;
    logic        par_inj_q;
    logic        parity_error_q;
    logic [COUNTERS-1:0] event_q;
    logic [31:0] counter_q [COUNTERS];

    // SYNCHRONIZERS
    lsu_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_q),
        .data_out (request_seen)
    );

    lsu_sync u_ack_sync (
        .clk      (hclk),
        .data_in  (ack_q),
        .data_out (ack_seen)
    );

    lsu_sync u_ready_sync (
        .clk      (hclk),
        .data_in  (ready_q),
        .data_out (ready_seen)
    );

    // AHB STATE
    logic address_phase;
    logic access_ok;
    logic quiet_done;
    logic start_request;
    logic end_access;

    assign address_phase = hsel & htrans[1] & hready;
    assign access_ok = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
    assign quiet_done = (quiet_q == 4'd0);

    always_comb begin
        ahb_state_next = ahb_state_q;
        case (ahb_state_q)
            AHB_IDLE, AHB_ERROR_LAST: begin
                if (!address_phase) begin
                    ahb_state_next = AHB_IDLE;
                end else if (access_ok && ready_seen) begin
                    ahb_state_next = AHB_START;
                end else begin
                    ahb_state_next = AHB_ERROR_FIRST;
                end
            end
            AHB_START: begin
                if (!ready_seen) begin
                    ahb_state_next = AHB_ERROR_FIRST;
                end else if (quiet_done && !ack_seen) begin
                    ahb_state_next = AHB_WAIT;
                end
            end
            AHB_WAIT: begin
                if (ack_seen) begin
                    ahb_state_next = AHB_IDLE;
                end else if (!ready_seen) begin
                    ahb_state_next = AHB_ERROR_FIRST;
                end
            end
            AHB_ERROR_FIRST: begin
                ahb_state_next = AHB_ERROR_LAST;
            end
            default: begin
                ahb_state_next = AHB_IDLE;
            end
        endcase
    end

    assign start_request = (ahb_state_q == AHB_START) & (ahb_state_next == AHB_WAIT);
    assign end_access = (ahb_state_q == AHB_WAIT) & ack_seen;

    always_ff @(posedge hclk) begin
        if (!ahb_rst_n) begin
            ahb_state_q <= AHB_IDLE;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
            request_q <= 1'b0;
        end else begin
            ahb_state_q <= ahb_state_next;
            hreadyout_q <= (ahb_state_next == AHB_IDLE) | (ahb_state_next == AHB_ERROR_LAST);
            hresp_q <= (ahb_state_next == AHB_ERROR_FIRST) | (ahb_state_next == AHB_ERROR_LAST);
            request_q <= (ahb_state_next == AHB_WAIT);
        end
    end

    // A request cut by hresetn can still be served, and its acknowledge takes about five hclk
    // cycles to come back. Starting earlier would let it complete the next access.
    always_ff @(posedge hclk) begin
        if (!ahb_rst_n) begin
            quiet_q <= 4'd8;
        end else if (!quiet_done) begin
            quiet_q <= quiet_q - 4'd1;
        end
    end

    // AHB DATA
    always_ff @(posedge hclk) begin
        if (address_phase && hreadyout_q) begin
            phase_word_q <= haddr[11:2];
            phase_write_q <= hwrite;
        end
    end

    always_ff @(posedge hclk) begin
        if (start_request) begin
            held_word_q <= phase_word_q;
            held_write_q <= phase_write_q;
            held_wdata_q <= hwdata;
        end
    end

    always_ff @(posedge hclk) begin
        if (!ahb_rst_n) begin
            hrdata_q <= 32'd0;
        end else if (end_access && !held_write_q) begin
            hrdata_q <= read_data_q;
        end
    end

    assign hreadyout = hreadyout_q;
    assign hresp = hresp_q;
    assign hrdata = hrdata_q;

    // CORE HANDSHAKE
    logic serve;

    assign serve = ready_q & ~ack_q & request_seen;

    // After reset the core serves nothing until it has seen the request low
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            ready_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            if (!ready_q && core_ready && !request_seen) begin
                ready_q <= 1'b1;
            end
            if (serve) begin
                ack_q <= 1'b1;
            end else if (!request_seen) begin
                ack_q <= 1'b0;
            end
        end
    end

    // REGISTER ACCESS
    logic                write_strobe;
    logic                ctrl_write;
    logic                status_write;
    logic [COUNTERS-1:0] counter_write;
    logic [31:0]         read_value;

    assign write_strobe = serve & held_write_q;
    assign ctrl_write = write_strobe & (held_word_q == CTRL_WORD);
    assign status_write = write_strobe & (held_word_q == STATUS_WORD);

    always_comb begin
        for (int i = 0; i < COUNTERS; i++) begin
            counter_write[i] = write_strobe & (held_word_q == COUNTER_WORD + 10'(i));
        end
    end

    always_comb begin
        read_value = 32'd0;
        if (held_word_q == CTRL_WORD) begin
            read_value = {27'd0, pred_strict_q, par_inj_q, flush_pending_q, train_en_q, early_en_q};
        end else if (held_word_q == STATUS_WORD) begin
            read_value = {31'd0, parity_error_q};
        end
        for (int i = 0; i < COUNTERS; i++) begin
            if (held_word_q == COUNTER_WORD + 10'(i)) begin
                read_value = counter_q[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (serve && !held_write_q) begin
            read_data_q <= read_value;
        end
    end

    // CONTROL AND STATUS
    logic flush_done;

    // A flush written as the previous sweep ends restarts it, so that falling edge must not clear the new flush
    assign flush_done = flush_busy_q & ~flush_busy & ~flush_start_q;

    always_ff @(posedge clk) begin
        flush_busy_q <= flush_busy;
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            early_en_q <= 1'b1;
            train_en_q <= 1'b1;
            pred_strict_q <= 1'b0;
            flush_start_q <= 1'b0;
            flush_pending_q <= 1'b0;
            par_inj_q <= 1'b0;
            parity_error_q <= 1'b0;
        end else begin
            flush_start_q <= ctrl_write & held_wdata_q[2];
            if (ctrl_write) begin
                early_en_q <= held_wdata_q[0];
                train_en_q <= held_wdata_q[1];
                pred_strict_q <= held_wdata_q[4];
            end
            if (ctrl_write && held_wdata_q[2]) begin
                flush_pending_q <= 1'b1;
            end else if (flush_done) begin
                flush_pending_q <= 1'b0;
            end
            if (ctrl_write && held_wdata_q[3]) begin
                par_inj_q <= 1'b1;
            end else if (par_inj_used) begin
                par_inj_q <= 1'b0;
            end
            if (event_q[PARITY_EVENT]) begin
                parity_error_q <= 1'b1;
            end else if (status_write && held_wdata_q[0]) begin
                parity_error_q <= 1'b0;
            end
        end
    end

    assign early_en = early_en_q;
    assign train_en = train_en_q;
    assign pred_strict = pred_strict_q;
    assign flush_start = flush_start_q;
    assign par_inj = par_inj_q;

    // EVENT COUNTERS
    // Events are registered first, so they count one cycle late and their sources keep short paths
    always_ff @(posedge clk) begin
        event_q <= {event_parity, event_drop, event_fail, event_valid, event_alloc, event_victim, event_miss, event_store, event_load};
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (!core_rst_n) begin
                counter_q[i] <= 32'd0;
            end else if (counter_write[i]) begin
                counter_q[i] <= held_wdata_q;
            end else if (event_q[i]) begin
                counter_q[i] <= counter_q[i] + 32'd1;
            end
        end
    end

endmodule
