`timescale 1ns/1ps

module lsu_early_tb;
  import lsu_tb_pkg::*;

  localparam int EXPECT_ANY   = 0;
  localparam int EXPECT_RES   = 1;
  localparam int EXPECT_EARLY = 2;
  localparam int EARLY_ENTRIES = 20;     // default of the lsu_early parameter
  localparam real HCLK_NS     = 2.5;

  // CLOCKS
  real   period_ns;
  real   tick_ns;
  logic  clk;
  logic  hclk;
  string test;
  int    seed;
  int    case_number;    // mix case file, the seed unless +case is given

  initial begin
    clk = 0;
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    tick_ns = period_ns * 0.2;
    u_l2.tick_ns = tick_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk starts 0.9 ns late, so that its edges drift against clk
  initial begin
    hclk = 0;
    #0.9;
    forever #1.25 hclk = ~hclk;
  end

  // DUT PORTS
  logic         rst_n;
  logic         win_valid;
  logic         win_ready;
  logic [5:0]   win_tag;
  logic [35:1]  win_pc;
  logic [4:0]   win_base_reg;
  logic [63:0]  win_base;
  logic [11:0]  win_offset;
  logic [1:0]   win_size;
  logic         win_signed;
  logic         win_flush;
  logic         iss_valid;
  logic         iss_ready;
  logic [5:0]   iss_tag;
  logic         iss_store;
  logic [63:0]  iss_base;
  logic [11:0]  iss_offset;
  logic [1:0]   iss_size;
  logic         iss_signed;
  logic [4:0]   iss_dst;
  logic [63:0]  iss_data;
  logic         trn_valid;
  logic [35:1]  trn_pc;
  logic         res_valid;
  logic [5:0]   res_tag;
  logic [4:0]   res_dst;
  logic [63:0]  res_data;
  logic         res_fault;
  logic         early_valid;
  logic [5:0]   early_tag;
  logic [4:0]   early_dst;
  logic [63:0]  early_data;
  logic [2:0]   wb_valid;
  logic [14:0]  wb_reg;
  logic         miss_valid;
  logic         miss_ready;
  logic [35:6]  miss_addr;
  logic         fill_valid;
  logic         fill_ready;
  logic [35:6]  fill_addr;
  logic [1:0]   fill_beat;
  logic [127:0] fill_data;
  logic         vic_valid;
  logic         vic_ready;
  logic [35:6]  vic_addr;
  logic [1:0]   vic_beat;
  logic [127:0] vic_data;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  lsu_early dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_tag      (win_tag),
    .win_pc       (win_pc),
    .win_base_reg (win_base_reg),
    .win_base     (win_base),
    .win_offset   (win_offset),
    .win_size     (win_size),
    .win_signed   (win_signed),
    .win_flush    (win_flush),
    .iss_valid    (iss_valid),
    .iss_ready    (iss_ready),
    .iss_tag      (iss_tag),
    .iss_store    (iss_store),
    .iss_base     (iss_base),
    .iss_offset   (iss_offset),
    .iss_size     (iss_size),
    .iss_signed   (iss_signed),
    .iss_dst      (iss_dst),
    .iss_data     (iss_data),
    .trn_valid    (trn_valid),
    .trn_pc       (trn_pc),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_dst      (res_dst),
    .res_data     (res_data),
    .res_fault    (res_fault),
    .early_valid  (early_valid),
    .early_tag    (early_tag),
    .early_dst    (early_dst),
    .early_data   (early_data),
    .wb_valid     (wb_valid),
    .wb_reg       (wb_reg),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_addr    (miss_addr),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .vic_valid    (vic_valid),
    .vic_ready    (vic_ready),
    .vic_addr     (vic_addr),
    .vic_beat     (vic_beat),
    .vic_data     (vic_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  lsu_l2_model u_l2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_addr  (miss_addr),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_addr  (fill_addr),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .vic_valid  (vic_valid),
    .vic_ready  (vic_ready),
    .vic_addr   (vic_addr),
    .vic_beat   (vic_beat),
    .vic_data   (vic_data)
  );

  lsu_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // BENCH STATE
  event ev_tick;

  typedef struct {
    longint      seq;
    logic [5:0]  tag;
    logic [4:0]  dst;
    bit          store;
    logic [63:0] data;
    bit          fault;
    longint      captured;
    int          expect_port;
    int          expect_latency;
    bit          segment;
    bit          held;           // iss_ready low in the cycle after the capture
    bit          may_early;      // a live window copy was captured three or more edges before
  } pending_t;

  typedef struct {
    longint      edge_number;
    int          lane;
    logic [4:0]  register;
    logic [63:0] value;
  } wb_write_t;

  pending_t    pending [$];
  wb_write_t   wb_queue [$];
  logic [63:0] rf [32];          // register file, written as wb_ reports
  logic [63:0] rf_expect [32];   // program-order value
  logic [63:0] reg_arch [32];    // value an issuing op gets, bypass included

  longint seq_count;
  longint window_live [logic [5:0]];   // edge of the oldest window copy that may still hold an entry
  int     next_expect_port;
  int     next_expect_latency;
  int     load_wb_delay;

  // Core-side status
  int     rst_low_edges;
  bit     core_checks_on;
  bit     sweeping;
  int     sweep_cycles;
  bit     core_ready;
  bit     core_ready_rose;
  longint ready_cycle;
  realtime ready_time;           // edge after which the readies rose

  // Events at the last edge, for the test threads
  bit     iss_captured;
  bit     win_captured;
  bit     res_seen;
  bit     early_seen;
  logic [5:0] last_result_tag;
  longint last_result_cycle;
  longint last_progress;
  longint iss_wait_start = 0;

  // Precise faults
  bit     discarding;            // ops captured now are discarded
  bit     fault_out;             // the fault that started it has left on res_
  longint fault_out_cycle;
  longint fault_seq;
  int     discarded_ops;
  bit     discard_ending;        // a win_flush at this edge ends the discarding
  bit     iss_discarded;         // the op captured at this edge is discarded

  // Counts since the last core reset
  int     loads_captured;
  int     stores_captured;
  int     early_results;
  int     res_results;
  longint counter_offset [logic [11:0]];

  // Figures
  bit     segment_active;
  int     segment_max_latency;
  int     segment_min_latency;
  longint segment_first_result;
  int     segment_results;
  int     segment_loads;

  // Pre-edge outputs
  logic   p_win_ready;
  logic   p_iss_ready;
  logic   p_miss_valid;
  bit     miss_taken;            // a miss request was accepted at the last edge

  // Inputs at the edge
  logic         s_rst_n;
  logic         s_iss_valid;
  logic [5:0]   s_iss_tag;
  logic         s_iss_store;
  logic [63:0]  s_iss_base;
  logic [11:0]  s_iss_offset;
  logic [1:0]   s_iss_size;
  logic         s_iss_signed;
  logic [4:0]   s_iss_dst;
  logic [63:0]  s_iss_data;
  logic         s_win_valid;
  logic [5:0]   s_win_tag;
  logic         s_win_flush;
  logic         s_miss_ready;

  prng bench_random;

  initial begin
    seq_count = 0;
    next_expect_port = EXPECT_ANY;
    next_expect_latency = 0;
    load_wb_delay = 1;
    rst_low_edges = 0;
    core_checks_on = 0;
    sweeping = 0;
    sweep_cycles = 0;
    core_ready = 0;
    core_ready_rose = 0;
    ready_cycle = 0;
    ready_time = 0;
    iss_captured = 0;
    win_captured = 0;
    res_seen = 0;
    early_seen = 0;
    last_result_tag = 0;
    last_result_cycle = 0;
    last_progress = 0;
    discarding = 0;
    fault_out = 0;
    fault_out_cycle = 0;
    fault_seq = -1;
    discarded_ops = 0;
    discard_ending = 0;
    iss_discarded = 0;
    loads_captured = 0;
    stores_captured = 0;
    early_results = 0;
    res_results = 0;
    segment_active = 0;
    segment_max_latency = 0;
    segment_min_latency = 1000;
    segment_first_result = -1;
    segment_results = 0;
    segment_loads = 0;
    p_win_ready = 0;
    p_iss_ready = 0;
    p_miss_valid = 0;
    miss_taken = 0;
    s_miss_ready = 0;
    s_rst_n = 0;
    s_iss_valid = 0;
    s_iss_tag = 0;
    s_iss_store = 0;
    s_iss_base = 0;
    s_iss_offset = 0;
    s_iss_size = 0;
    s_iss_signed = 0;
    s_iss_dst = 0;
    s_iss_data = 0;
    s_win_valid = 0;
    s_win_tag = 0;
    s_win_flush = 0;
    for (int r = 0; r < 32; r++) begin
      rf[r] = '0;
      rf_expect[r] = '0;
      reg_arch[r] = '0;
    end
    rst_n = 0;
    win_valid = 0;
    win_tag = 0;
    win_pc = 0;
    win_base_reg = 0;
    win_base = 0;
    win_offset = 0;
    win_size = 0;
    win_signed = 0;
    win_flush = 0;
    iss_valid = 0;
    iss_tag = 0;
    iss_store = 0;
    iss_base = 0;
    iss_offset = 0;
    iss_size = 0;
    iss_signed = 0;
    iss_dst = 0;
    iss_data = 0;
    trn_valid = 0;
    trn_pc = 0;
    wb_valid = 0;
    wb_reg = 0;
    scan_en = 0;
    scan_in = 0;
    engine_on = 0;
    engine_done = 0;
    ip = 0;
    wp = 0;
    gap_left = -1;
    iss_busy = 0;
    iss_index = 0;
    win_busy = 0;
    win_index = 0;
    win_ahead_min = 3;
    win_ahead_max = 3;
    alu_lane = 0;
  end

  // COUNTS BY REGISTER
  function automatic longint bench_count(logic [11:0] addr);
    case (addr)
      REG_LOADS:       return loads_captured;
      REG_STORES:      return stores_captured;
      REG_MISSES:      return u_l2.requests;
      REG_VICTIMS:     return u_l2.victims;
      REG_EARLY_VALID: return early_results;
      default:         return 0;
    endcase
  endfunction

  function automatic void clear_counter_offsets();
    counter_offset.delete();
  endfunction

  // WRITE-BACK LANES
  function automatic void schedule_wb(int lane, logic [4:0] register, logic [63:0] value, longint edge_number);
    bit busy;
    do begin
      busy = 0;
      foreach (wb_queue[i])
        if (wb_queue[i].lane == lane && wb_queue[i].edge_number == edge_number)
          busy = 1;
      if (busy)
        edge_number++;
    end while (busy);
    wb_queue.push_back('{edge_number: edge_number, lane: lane, register: register, value: value});
  endfunction

  // The register file takes the writes to one register in program order, so
  // an ALU write that its delay would put on or before an older queued write
  // to the same register lands one edge after it instead.
  function automatic longint after_queued_writes(logic [4:0] register, longint edge_number);
    foreach (wb_queue[i])
      if (wb_queue[i].register == register && wb_queue[i].edge_number >= edge_number)
        edge_number = wb_queue[i].edge_number + 1;
    return edge_number;
  endfunction

  // Value of every register once the queued writes have landed
  function automatic void settle_expect();
    for (int r = 0; r < 32; r++)
      rf_expect[r] = rf[r];
    foreach (wb_queue[i])
      rf_expect[wb_queue[i].register] = wb_queue[i].value;
  endfunction

  // CORE EDGE AND TICK
  always begin
    @(posedge clk);
    s_rst_n = rst_n;
    s_iss_valid = iss_valid;
    s_iss_tag = iss_tag;
    s_iss_store = iss_store;
    s_iss_base = iss_base;
    s_iss_offset = iss_offset;
    s_iss_size = iss_size;
    s_iss_signed = iss_signed;
    s_iss_dst = iss_dst;
    s_iss_data = iss_data;
    s_win_valid = win_valid;
    s_win_tag = win_tag;
    s_win_flush = win_flush;
    s_miss_ready = miss_ready;
    #(tick_ns);
    cycle++;
    miss_taken = p_miss_valid && s_miss_ready && s_rst_n;
    p_miss_valid = miss_valid;
    core_step();
    if (engine_on)
      engine_step();
    p_win_ready = win_ready;
    p_iss_ready = iss_ready;
    ->ev_tick;
    #(tick_ns / 4.0);
    drive_wb();
  end

  function automatic void drive_wb();
    logic [2:0]  valid;
    logic [14:0] registers;
    valid = '0;
    registers = '0;
    foreach (wb_queue[i])
      if (wb_queue[i].edge_number == cycle + 1) begin
        valid[wb_queue[i].lane] = 1'b1;
        registers[5*wb_queue[i].lane +: 5] = wb_queue[i].register;
      end
    wb_valid = valid;
    wb_reg = registers;
  endfunction

  int core_resets = 0;

  function automatic void reset_event();
    core_resets++;
    pending.delete();
    window_live.delete();
    discarding = 0;
    fault_out = 0;
    arch_forget_all();
    settle_expect();
    loads_captured = 0;
    stores_captured = 0;
    early_results = 0;
    res_results = 0;
    clear_counter_offsets();
    engine_abort();
  endfunction

  function automatic void core_step();
    iss_captured = 0;
    win_captured = 0;
    res_seen = 0;
    early_seen = 0;
    core_ready_rose = 0;

    // Core reset and sweep
    if (!s_rst_n) begin
      rst_low_edges++;
      if (rst_low_edges == 1)
        reset_event();
      if (rst_low_edges >= 4 && !core_checks_on) begin
        core_checks_on = 1;
        u_l2.checks_on = 1;
      end
      core_ready = 0;
      sweeping = 0;
    end else if (rst_low_edges > 0) begin
      rst_low_edges = 0;
      sweeping = core_checks_on;
      sweep_cycles = 0;
    end

    if (!core_checks_on)
      return;

    // Registered writes land in the register file
    for (int i = wb_queue.size() - 1; i >= 0; i--)
      if (wb_queue[i].edge_number == cycle) begin
        rf[wb_queue[i].register] = wb_queue[i].value;
        wb_queue.delete(i);
      end

    if (rst_low_edges >= 2 || sweeping) begin
      if (win_ready || iss_ready || fill_ready)
        if (rst_low_edges >= 2)
          fail($sformatf("ready high while rst_n is low (win %b iss %b fill %b)", win_ready, iss_ready, fill_ready));
      if (res_valid || early_valid || miss_valid || vic_valid)
        fail($sformatf("valid high in reset or sweep (res %b early %b miss %b vic %b)",
                       res_valid, early_valid, miss_valid, vic_valid));
    end

    if (sweeping) begin
      sweep_cycles++;
      if (win_ready || iss_ready || fill_ready) begin
        if (!(win_ready && iss_ready && fill_ready))
          fail($sformatf("readies did not rise together after reset (win %b iss %b fill %b)",
                         win_ready, iss_ready, fill_ready));
        sweeping = 0;
        core_ready = 1;
        core_ready_rose = 1;
        ready_cycle = cycle;
        ready_time = $realtime - tick_ns;
        last_progress = cycle;
      end else if (sweep_cycles == 146) begin
        fail("readies still low 145 cycles after rst_n rose");
      end
    end else if (core_ready && s_rst_n) begin
      if (!win_ready || !fill_ready)
        fail($sformatf("win_ready %b fill_ready %b fell outside reset", win_ready, fill_ready));
    end

    if (!core_ready || !s_rst_n)
      return;

    // Results in their registers at this edge
    if (res_valid && early_valid)
      fail($sformatf("two load results in one cycle (res_ tag %h, early_ tag %h)", res_tag, early_tag));
    if (res_valid)
      check_res();
    if (early_valid)
      check_early();

    // Captures at this edge
    if (!iss_ready)
      foreach (pending[i])
        if (pending[i].captured == cycle - 1)
          pending[i].held = 1;
    iss_captured = s_iss_valid && p_iss_ready;
    win_captured = s_win_valid && p_win_ready;
    discard_ending = discarding && fault_out && s_win_flush && cycle > fault_out_cycle;
    iss_discarded = iss_captured && discarding;
    if (s_win_flush)
      window_live.delete();
    else if (win_captured && !window_live.exists(s_win_tag))
      window_live[s_win_tag] = cycle;
    if (iss_captured)
      capture_op();
    if (discard_ending)
      discarding = 0;
    if (trace_on)
      trace_edge();

    if (pending.size() != 0 && cycle - last_progress > 4000) begin
      fail($sformatf("no result for 4000 cycles, oldest pending tag %h", pending[0].tag));
      last_progress = cycle;
    end
    if (iss_captured || !s_iss_valid)
      iss_wait_start = cycle;
    else if (cycle - iss_wait_start == 4000)
      fail($sformatf("op tag %h presented on iss_ for 4000 cycles and not taken", s_iss_tag));
    if (error_count > 60)
      finish_run();
  endfunction

  bit trace_on;

  function automatic void trace_edge();
    if (win_captured)
      $display("%0d WIN tag %h pc %h base x%0d %h off %h size %0d", cycle, win_tag, win_pc, win_base_reg,
               win_base, win_offset, win_size);
    if (s_win_flush)
      $display("%0d FLUSH", cycle);
    if (iss_captured)
      $display("%0d ISS tag %h %s addr %h size %0d dst %0d%s", cycle, s_iss_tag, s_iss_store ? "store" : "load",
               op_address(s_iss_base, s_iss_offset), s_iss_size, s_iss_dst, iss_discarded ? " discarded" : "");
    if (res_valid)
      $display("%0d RES tag %h dst %0d data %h fault %b", cycle, res_tag, res_dst, res_data, res_fault);
    if (early_valid)
      $display("%0d EARLY tag %h dst %0d data %h", cycle, early_tag, early_dst, early_data);
    if (miss_valid)
      $display("%0d MISS line %h", cycle, miss_addr);
    if (!iss_ready)
      $display("%0d iss_ready low", cycle);
  endfunction

  // SCOREBOARD
  function automatic void capture_op();
    pending_t entry;
    logic [35:0] addr;
    logic [63:0] dword;
    bit fault;

    addr = op_address(s_iss_base, s_iss_offset);
    fault = misaligned(addr, s_iss_size);
    foreach (pending[i])
      if (pending[i].tag == s_iss_tag)
        fail($sformatf("bench reused tag %h while it is in flight", s_iss_tag));

    // Younger than a misaligned op: no result, no store, the window copy stays
    if (discarding) begin
      if (s_iss_store)
        stores_captured++;
      else
        loads_captured++;
      discarded_ops++;
      next_expect_port = EXPECT_ANY;
      next_expect_latency = 0;
      if (engine_on && iss_busy && prog[iss_index].has_exp
          && (!prog[iss_index].exp_discard || prog[iss_index].exp_addr != addr || prog[iss_index].exp_fault != fault))
        fail($sformatf("bench and model disagree on op %0d: discarded 1/%b, address %h/%h, fault %b/%b", iss_index,
                       prog[iss_index].exp_discard, addr, prog[iss_index].exp_addr, fault, prog[iss_index].exp_fault));
      return;
    end

    entry.seq = seq_count++;
    entry.tag = s_iss_tag;
    entry.store = s_iss_store;
    entry.dst = s_iss_store ? 5'd0 : s_iss_dst;
    entry.fault = fault;
    entry.captured = cycle;
    entry.expect_port = next_expect_port;
    entry.expect_latency = next_expect_latency;
    entry.segment = segment_active && !s_iss_store;
    entry.data = '0;
    entry.held = !iss_ready;
    entry.may_early = window_live.exists(s_iss_tag) && window_live[s_iss_tag] <= cycle - 3;
    if (window_live.exists(s_iss_tag))
      window_live.delete(s_iss_tag);
    next_expect_port = EXPECT_ANY;
    next_expect_latency = 0;

    if (s_iss_store) begin
      stores_captured++;
      if (!fault) begin
        dword = arch_read(addr[35:3]);
        arch_write(addr[35:3], merge(dword, addr[2:0], s_iss_size, s_iss_data));
      end
    end else begin
      loads_captured++;
      if (!fault) begin
        entry.data = extract(arch_read(addr[35:3]), addr[2:0], s_iss_size, s_iss_signed);
        rf_expect[s_iss_dst] = entry.data;
      end
    end
    if (entry.segment)
      segment_loads++;

    if (engine_on && iss_busy && prog[iss_index].has_exp) begin
      if (prog[iss_index].exp_addr != addr || prog[iss_index].exp_fault != fault || prog[iss_index].exp_discard
          || (!s_iss_store && prog[iss_index].exp_data != entry.data))
        fail($sformatf("bench and model disagree on op %0d: address %h/%h data %h/%h fault %b/%b",
                       iss_index, addr, prog[iss_index].exp_addr, entry.data, prog[iss_index].exp_data,
                       fault, prog[iss_index].exp_fault));
    end

    if (!s_iss_store || fault)
      pending.push_back(entry);
    if (fault) begin
      discarding = 1;
      fault_out = 0;
      fault_seq = entry.seq;
    end
  endfunction

  function automatic void result_done(pending_t entry, logic [63:0] data, bit fault);
    last_result_tag = entry.tag;
    last_result_cycle = cycle;
    last_progress = cycle;
    if (!entry.store && !fault)
      schedule_wb(2, entry.dst, data, cycle + 1 + load_wb_delay);
    if ($test$plusargs("trace"))
      $display("RESULT %0d %h %h %h %0d", entry.seq, entry.tag, entry.dst, data, fault);
  endfunction

  function automatic void check_res();
    pending_t entry;
    int index;
    int latency;

    res_seen = 1;
    res_results++;
    index = -1;
    foreach (pending[i])
      if (index < 0 && pending[i].tag == res_tag)
        index = i;
    if (index < 0) begin
      fail($sformatf("res_ result with tag %h, and no op with that tag is pending", res_tag));
      return;
    end
    if (index != 0)
      fail($sformatf("res_ result for tag %h ahead of older pending tag %h", res_tag, pending[0].tag));
    entry = pending[index];
    pending.delete(index);
    latency = int'(cycle - entry.captured);
    if (entry.fault && entry.seq == fault_seq) begin
      fault_out = 1;
      fault_out_cycle = cycle;
    end

    if (res_dst != entry.dst)
      fail($sformatf("res_ tag %h: dst %0d, expected %0d", res_tag, res_dst, entry.dst));
    if (res_fault != entry.fault)
      fail($sformatf("res_ tag %h: fault %b, expected %b", res_tag, res_fault, entry.fault));
    if (res_data != entry.data)
      fail($sformatf("res_ tag %h: data %h, expected %h", res_tag, res_data, entry.data));
    if (entry.expect_port == EXPECT_EARLY)
      fail($sformatf("tag %h returned on res_, expected on early_", res_tag));
    if (entry.expect_latency != 0 && latency != entry.expect_latency)
      fail($sformatf("res_ tag %h after %0d cycles, expected %0d", res_tag, latency, entry.expect_latency));
    if (!entry.fault && latency < 5)
      fail($sformatf("res_ tag %h after %0d cycles, the pipe takes five", res_tag, latency));

    if (entry.segment) begin
      if (segment_first_result < 0)
        segment_first_result = cycle;
      if (latency > segment_max_latency)
        segment_max_latency = latency;
      if (latency < segment_min_latency)
        segment_min_latency = latency;
    end
    if (segment_first_result >= 0 && cycle < segment_first_result + 1000)
      segment_results++;
    result_done(entry, res_data, res_fault);
  endfunction

  function automatic void check_early();
    pending_t entry;
    int index;

    early_seen = 1;
    early_results++;
    index = -1;
    foreach (pending[i])
      if (index < 0 && pending[i].tag == early_tag)
        index = i;
    if (index < 0) begin
      fail($sformatf("early_ result with tag %h, and no load with that tag is pending", early_tag));
      return;
    end
    entry = pending[index];
    for (int i = 0; i < index; i++)
      if (!pending[i].store && pending[i].dst == entry.dst)
        fail($sformatf("early_ tag %h overtakes older load tag %h to the same register %0d",
                       early_tag, pending[i].tag, entry.dst));
    pending.delete(index);

    if (entry.store || entry.fault)
      fail($sformatf("early_ result for tag %h, a store or a misaligned op", early_tag));
    if (cycle - entry.captured != 2)
      fail($sformatf("early_ tag %h %0d cycles after its capture, expected 2%s", early_tag, cycle - entry.captured,
                     entry.held ? " (iss_ready fell after the capture)" : ""));
    if (early_dst != entry.dst)
      fail($sformatf("early_ tag %h: dst %0d, expected %0d", early_tag, early_dst, entry.dst));
    if (early_data != entry.data)
      fail($sformatf("early_ tag %h: data %h, expected %h", early_tag, early_data, entry.data));
    if (entry.expect_port == EXPECT_RES)
      fail($sformatf("tag %h returned on early_, expected through the pipe on res_", early_tag));
    if (entry.segment)
      fail($sformatf("segment load tag %h returned on early_", early_tag));
    if (!entry.may_early)
      fail($sformatf("early_ tag %h with no live window copy (none, dropped by win_flush, freed, or fewer than three edges ahead)",
                     early_tag));
    result_done(entry, early_data, 1'b0);
  endfunction

  // PROGRAM ENGINE
  op_t    prog [$];
  bit     engine_on;
  bit     engine_done;
  int     ip;                    // next op to issue
  int     wp;                    // next op to look at for a window copy
  int     gap_left;
  bit     iss_busy;
  int     iss_index;
  bit     win_busy;
  int     win_index;
  int     win_ahead_min;
  int     win_ahead_max;
  int     win_ahead;
  int     alu_lane;
  bit     alu_wb_reorder;        // breaks the write order on purpose, to show what the bench then finds
  logic [63:0] final_value [logic [4:0]];

  function automatic void engine_abort();
    prog.delete();
    engine_on = 0;
    engine_done = 1;
    iss_busy = 0;
    win_busy = 0;
    iss_valid = 0;
    win_valid = 0;
    trn_valid = 0;
    win_flush = 0;
    ip = 0;
    wp = 0;
    gap_left = -1;
    segment_active = 0;
  endfunction

  function automatic void engine_start();
    ip = 0;
    wp = 0;
    gap_left = -1;
    iss_busy = 0;
    win_busy = 0;
    engine_done = 0;
    engine_on = 1;
    win_ahead = win_ahead_min;
  endfunction

  function automatic void present_iss(op_t op, logic [63:0] base);
    iss_valid = 1;
    iss_tag = op.tag;
    iss_store = op.kind == OP_STORE;
    iss_base = base;
    iss_offset = op.offset;
    iss_size = op.size;
    iss_signed = op.sgn;
    iss_dst = op.dst;
    iss_data = op.data;
  endfunction

  function automatic void present_win(op_t op, logic [63:0] base);
    win_valid = 1;
    win_tag = op.tag;
    win_pc = op.pc;
    win_base_reg = op.base_reg;
    win_base = base;
    win_offset = op.offset;
    win_size = op.size;
    win_signed = op.sgn;
  endfunction

  function automatic void engine_step();
    int alu_budget;
    bit train_used;
    int low;
    longint alu_edge;

    if (iss_busy && iss_captured) begin
      iss_busy = 0;
      iss_valid = 0;
      ip = iss_index + 1;
    end
    if (win_busy && win_captured) begin
      win_busy = 0;
      win_valid = 0;
      wp = win_index + 1;
      win_ahead = bench_random.range(win_ahead_min, win_ahead_max);
    end
    trn_valid = 0;
    win_flush = 0;

    // Issue side, in program order
    alu_budget = 2;
    train_used = 0;
    while (!iss_busy && ip < prog.size()) begin
      op_t op;
      op = prog[ip];
      if (op.kind == OP_GAP) begin
        if (gap_left < 0)
          gap_left = op.aux;
        if (gap_left > 0) begin
          gap_left--;
          break;
        end
        gap_left = -1;
        ip++;
      end else if (op.kind == OP_ALU) begin
        if (alu_budget == 0)
          break;
        alu_budget--;
        reg_arch[op.dst] = op.data;
        rf_expect[op.dst] = op.data;
        alu_edge = cycle + 1 + op.aux;
        if (!alu_wb_reorder)
          alu_edge = after_queued_writes(op.dst, alu_edge);
        schedule_wb(alu_lane, op.dst, op.data, alu_edge);
        alu_lane = 1 - alu_lane;
        ip++;
      end else if (op.kind == OP_TRAIN) begin
        if (train_used)
          break;
        train_used = 1;
        trn_valid = 1;
        trn_pc = op.pc;
        ip++;
      end else if (op.kind == OP_MARK) begin
        segment_active = op.aux == 1;
        ip++;
      end else if (op.kind == OP_WRONG || op.kind == OP_FINAL) begin
        if (op.kind == OP_FINAL)
          final_value[op.dst] = op.data;
        ip++;
      end else if (op.kind == OP_FLUSH) begin
        // aux 1: the flush of an issue stage that has seen a fault on res_
        if (op.aux == 1 && discarding && !fault_out)
          break;
        win_flush = 1;
        ip++;
        break;
      end else if (op.kind == OP_LOAD || op.kind == OP_STORE) begin
        if (win_busy && win_index == ip)
          break;
        present_iss(op, reg_arch[op.base_reg]);
        iss_busy = 1;
        iss_index = ip;
        break;
      end else begin
        ip = prog.size();
      end
    end
    if (ip >= prog.size() && !iss_busy)
      engine_done = 1;

    // Window side, ahead of the issue point
    low = iss_busy ? iss_index + 1 : ip;
    if (wp < low)
      wp = low;
    if (!win_busy && win_ready) begin
      while (wp < prog.size()) begin
        op_t op;
        op = prog[wp];
        if (op.kind == OP_FLUSH || op.kind == OP_END)
          break;
        if ((op.kind == OP_LOAD || op.kind == OP_WRONG) && op.win) begin
          if (wp - low > win_ahead)
            break;
          present_win(op, rf[op.base_reg]);
          win_busy = 1;
          win_index = wp;
          break;
        end
        wp++;
      end
    end
  endfunction

  // Case file from model/lsu_model.py
  task automatic load_case(string name);
    logic [255:0] words [0:65535];
    string path;
    int count;
    path = $sformatf("tests/cases/%s.hex", name);
    for (int i = 0; i < 65536; i++)
      words[i] = {252'd0, 4'hF};
    $readmemh(path, words);
    prog.delete();
    final_value.delete();
    count = 0;
    for (int i = 0; i < 65536; i++) begin
      op_t op;
      op = unpack_op(words[i]);
      if (op.kind == OP_END)
        break;
      prog.push_back(op);
      count++;
    end
    if (count == 0)
      fail($sformatf("case file %s is missing or empty", path));
    $display("case %s: %0d ops", path, count);
  endtask

  // TEST THREAD HELPERS
  task automatic tick();
    @(ev_tick);
  endtask

  task automatic ticks(int count);
    repeat (count)
      @(ev_tick);
  endtask

  task automatic issue(bit store, logic [5:0] tag, logic [63:0] base, logic [11:0] offset, logic [1:0] size,
                       bit sgn, logic [4:0] dst, logic [63:0] data, int expect_port, int expect_latency);
    iss_valid = 1;
    iss_tag = tag;
    iss_store = store;
    iss_base = base;
    iss_offset = offset;
    iss_size = size;
    iss_signed = sgn;
    iss_dst = dst;
    iss_data = data;
    next_expect_port = expect_port;
    next_expect_latency = expect_latency;
    do
      tick();
    while (!iss_captured);
    iss_valid = 0;
  endtask

  task automatic load(logic [5:0] tag, logic [63:0] addr, logic [1:0] size, bit sgn, logic [4:0] dst);
    issue(0, tag, addr, 12'd0, size, sgn, dst, '0, EXPECT_ANY, 0);
  endtask

  task automatic store(logic [5:0] tag, logic [63:0] addr, logic [1:0] size, logic [63:0] data);
    issue(1, tag, addr, 12'd0, size, 1'b0, 5'd0, data, EXPECT_ANY, 0);
  endtask

  // One window copy, captured at the next edge
  task automatic window(logic [5:0] tag, logic [35:1] pc, logic [4:0] base_reg, logic [63:0] base,
                        logic [11:0] offset, logic [1:0] size, bit sgn);
    win_valid = 1;
    win_tag = tag;
    win_pc = pc;
    win_base_reg = base_reg;
    win_base = base;
    win_offset = offset;
    win_size = size;
    win_signed = sgn;
    do
      tick();
    while (!win_captured);
    win_valid = 0;
  endtask

  // Reports eight edges apart, so that none waits behind another in the
  // four-entry update queue
  task automatic train(logic [35:1] pc);
    trn_valid = 1;
    trn_pc = pc;
    tick();
    trn_valid = 0;
    ticks(7);
  endtask

  task automatic flush_pulse();
    win_flush = 1;
    tick();
    win_flush = 0;
  endtask

  // What an issue stage does after a misaligned op: wait for its fault on
  // res_, then flush before the next op
  task automatic fault_flush();
    int waited;
    waited = 0;
    while (discarding && !fault_out && waited < 3000) begin
      tick();
      waited++;
    end
    if (discarding && !fault_out)
      fail("no fault on res_ for the misaligned op within 3000 cycles");
    flush_pulse();
  endtask

  // Window copy and in-order load presented for the next edge, without waiting
  function automatic void set_window(logic [5:0] tag, logic [35:1] pc, logic [63:0] addr);
    win_valid = 1;
    win_tag = tag;
    win_pc = pc;
    win_base_reg = 5'd1;
    win_base = addr;
    win_offset = 0;
    win_size = 3;
    win_signed = 0;
  endfunction

  function automatic void set_load(logic [5:0] tag, logic [63:0] addr, logic [4:0] dst, int port, int latency);
    iss_valid = 1;
    iss_tag = tag;
    iss_store = 0;
    iss_base = addr;
    iss_offset = 0;
    iss_size = 3;
    iss_signed = 0;
    iss_dst = dst;
    iss_data = '0;
    next_expect_port = port;
    next_expect_latency = latency;
  endfunction

  function automatic bit tag_pending(logic [5:0] tag);
    foreach (pending[i])
      if (pending[i].tag == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  // A register write reported at the next edge
  function automatic void write_reg(int lane, logic [4:0] register, logic [63:0] value);
    reg_arch[register] = value;
    rf_expect[register] = value;
    schedule_wb(lane, register, value, cycle + 1);
  endfunction

  // Quiet means sixteen cycles in a row with nothing pending, no miss
  // outstanding and iss_ready high, since a store miss leaves no result to wait for.
  task automatic drain(int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 16 && waited < limit) begin
      tick();
      waited++;
      if (pending.size() == 0 && u_l2.outstanding == 0 && wb_queue.size() == 0 && !iss_valid
          && iss_ready && !miss_valid)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 16)
      fail($sformatf("traffic did not drain in %0d cycles (%0d results pending, %0d misses outstanding)",
                     limit, pending.size(), u_l2.outstanding));
  endtask

  task automatic wait_core_ready(int limit);
    int waited;
    waited = 0;
    while (!core_ready && waited < limit) begin
      tick();
      waited++;
    end
    if (!core_ready)
      fail("core side never became ready");
  endtask

  task automatic core_reset(int edges);
    iss_valid = 0;
    win_valid = 0;
    trn_valid = 0;
    win_flush = 0;
    engine_abort();
    rst_n = 0;
    ticks(edges);
    rst_n = 1;
  endtask

  task automatic run_program(int limit);
    int waited;
    engine_start();
    waited = 0;
    while (!engine_done && waited < limit) begin
      tick();
      waited++;
    end
    if (!engine_done)
      fail($sformatf("program stopped at op %0d of %0d", ip, prog.size()));
    engine_on = 0;
    drain(6000);
  endtask

  function automatic void check_final_registers();
    for (int r = 0; r < 32; r++)
      if (rf[r] != rf_expect[r])
        fail($sformatf("register x%0d holds %h, program order gives %h", r, rf[r], rf_expect[r]));
    foreach (final_value[r])
      if (rf[r] != final_value[r])
        fail($sformatf("register x%0d holds %h, the model gives %h", r, rf[r], final_value[r]));
  endfunction

  // AHB ACCESS
  // AHB tasks return on an hclk edge. The test thread then waits for the
  // next core tick, so that what it drives next is seen at a known edge.
  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    int resp;
    u_ahb.read(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("AHB read of %h ended with response %0d", addr, resp));
    tick();
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    int resp;
    u_ahb.write(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("AHB write of %h ended with response %0d", addr, resp));
    tick();
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // Exact counters, with the traffic drained
  task automatic check_counters(string what);
    logic [11:0] names [5];
    names = '{REG_LOADS, REG_STORES, REG_MISSES, REG_VICTIMS, REG_EARLY_VALID};
    foreach (names[i]) begin
      longint expected;
      expected = bench_count(names[i]);
      if (counter_offset.exists(names[i]))
        expected += counter_offset[names[i]];
      ahb_expect(names[i], 32'(expected), what);
    end
  endtask

  task automatic read_counter(logic [11:0] addr, output int value);
    logic [31:0] data;
    ahb_read(addr, data);
    value = int'(data);
  endtask

  // Background reads while the core works; each value lies between the
  // counts at the start and at the end of its access.
  bit background_on;

  task automatic ahb_background();
    int round;
    round = 0;
    while (background_on) begin
      logic [31:0] data;
      int resp;
      int count_before;
      logic [11:0] addr;
      int resets;
      addr = (round % 2 == 0) ? REG_LOADS : REG_STORES;
      count_before = int'(bench_count(addr));
      resets = core_resets;
      u_ahb.read(addr, data, resp);
      if (resets != core_resets) begin
        break;
      end else if (resp != RESP_OKAY) begin
        fail($sformatf("background AHB read of %h ended with response %0d", addr, resp));
      end else if (!counter_offset.exists(addr)) begin
        if (int'(data) + 4 < count_before || int'(data) > int'(bench_count(addr)))
          fail($sformatf("counter %h read %0d during traffic, outside %0d to %0d",
                         addr, data, count_before, bench_count(addr)));
      end
      u_ahb.idle(1 + round % 7);
      round++;
    end
  endtask

  // TRAFFIC GENERATOR
  // Region r sits at 0x4000_0000 + r * 4 KB and its base register is x(r+1),
  // so one index lands in the same set for every region.
  localparam logic [35:0] REGION_BASE = 36'h0_4000_0000;

  function automatic logic [63:0] region_base(int region);
    return {28'd0, REGION_BASE + 36'(region) * 36'h1000 + 36'h800};
  endfunction

  function automatic logic [63:0] line_address(int region, int set_index, int dword);
    return {28'd0, REGION_BASE + 36'(region) * 36'h1000 + 36'(set_index) * 36'h40 + 36'(dword) * 36'h8};
  endfunction

  int     tag_counter;
  int     traffic_sets [$];
  int     traffic_regions;
  int     store_percent;
  int     train_percent;
  int     window_percent;
  logic [63:0] generator_regs [8];

  function automatic logic [5:0] next_tag();
    tag_counter = (tag_counter + 1) % 64;
    return 6'(tag_counter);
  endfunction

  function automatic op_t make_alu(logic [4:0] dst, logic [63:0] value, int delay);
    op_t op;
    op = blank_op(OP_ALU);
    op.dst = dst;
    op.data = value;
    op.aux = 8'(delay);
    return op;
  endfunction

  function automatic void traffic_prologue();
    for (int r = 0; r < 7; r++) begin
      generator_regs[r + 1] = region_base(r);
      prog.push_back(make_alu(5'(r + 1), region_base(r), 0));
    end
    prog.push_back(make_alu(5'd0, 64'd0, 0));
  endfunction

  function automatic void make_traffic(int count);
    for (int n = 0; n < count; n++) begin
      int choice;
      choice = bench_random.below(100);
      if (choice < 4) begin
        op_t op;
        op = blank_op(OP_GAP);
        op.aux = 8'(bench_random.range(1, 12));
        prog.push_back(op);
      end else if (choice < 8) begin
        // Same region, other upper bits: the address stays, the register changes
        int r;
        logic [63:0] value;
        r = bench_random.range(1, traffic_regions);
        value = {bench_random.next64()} & 64'hFFFF_FFF0_0000_0000;
        value = value | generator_regs[r][35:0];
        generator_regs[r] = value;
        prog.push_back(make_alu(5'(r), value, bench_random.range(0, 3)));
      end else if (choice < 8 + train_percent) begin
        op_t op;
        op = blank_op(OP_TRAIN);
        op.pc = 35'(24'h800 + bench_random.below(16) * 2);
        prog.push_back(op);
      end else begin
        op_t op;
        int region;
        int set_index;
        logic [35:0] target;
        logic [35:0] base;
        op = blank_op(bench_random.chance(store_percent) ? OP_STORE : OP_LOAD);
        region = bench_random.below(traffic_regions);
        set_index = traffic_sets[bench_random.below(traffic_sets.size())];
        op.size = 2'(bench_random.below(4));
        target = line_address(region, set_index, bench_random.below(8))[35:0];
        target = target + 36'(bench_random.below(8) & ~((1 << op.size) - 1));
        if (bench_random.chance(3))
          target = target | 36'd1;
        base = generator_regs[region + 1][35:0];
        op.base_reg = 5'(region + 1);
        op.offset = 12'(target - base);
        op.sgn = bench_random.chance(50);
        op.dst = 5'(bench_random.range(8, 31));
        op.tag = next_tag();
        op.pc = 35'(24'h800 + bench_random.below(16) * 2);
        op.data = bench_random.next64();
        op.win = op.kind == OP_LOAD && bench_random.chance(window_percent);
        prog.push_back(op);
        if (misaligned(target, op.size)) begin
          op = blank_op(OP_FLUSH);
          op.aux = 8'd1;
          prog.push_back(op);
        end
      end
    end
  endfunction

  function automatic void traffic_settings(int regions, int store_pct, int train_pct, int window_pct);
    traffic_regions = regions;
    store_percent = store_pct;
    train_percent = train_pct;
    window_percent = window_pct;
  endfunction

  task automatic traffic(int count, int limit);
    prog.delete();
    final_value.delete();
    traffic_prologue();
    make_traffic(count);
    run_program(limit);
  endtask

  // DIRECTED ADDRESSES
  function automatic logic [63:0] addr_of(int region, int set_index, int dword);
    return line_address(region, set_index, dword);
  endfunction

  // A trained PC for each directed case, each in its own predictor set
  function automatic logic [35:1] case_pc(int number);
    return 35'(24'h2000 + number * 2);
  endfunction

  task automatic train_and_wait(logic [35:1] pc);
    train(pc);
    ticks(4);
  endtask

  // Early-eligible load: window at edge w, in-order copy after a gap
  task automatic early_pair(logic [5:0] tag, logic [35:1] pc, logic [63:0] addr, logic [1:0] size, bit sgn,
                            logic [4:0] dst, int gap, int port);
    window(tag, pc, 5'd1, addr, 12'd0, size, sgn);
    ticks(gap - 1);
    issue(0, tag, addr, 12'd0, size, sgn, dst, '0, port, port == EXPECT_EARLY ? 2 : 0);
  endtask

  task automatic delta_expect(logic [11:0] addr, int count_before, int delta, string what);
    int value;
    read_counter(addr, value);
    if (value != count_before + delta)
      fail($sformatf("%s: counter %h moved by %0d, expected %0d", what, addr, value - count_before, delta));
  endtask

  // INITIAL RESET
  // hresetn is low for the first eight hclk edges by the master's own start
  task automatic power_on();
    rst_n = 0;
    tick();
    u_l2.reseed(64'(seed) * 64'h2000_0003 + 64'd5);
    ticks(8);
    rst_n = 1;
    wait_core_ready(200);
    u_ahb.checks_on = 1;
    u_ahb.idle(4);
    tick();
  endtask

  // ================================================================
  // PLAIN TRAFFIC AND STORE BURSTS
  // ================================================================
  task automatic test_plain();
    logic [63:0] a;
    int loads_before;

    // Fills, then hits of every size and sign
    for (int r = 0; r < 4; r++)
      load(next_tag(), addr_of(r, 3, 0), 2'd3, 0, 5'd8);
    drain(2000);
    for (int size = 0; size < 4; size++)
      for (int sgn = 0; sgn < 2; sgn++)
        for (int byte_index = 0; byte_index < 8; byte_index += (1 << size)) begin
          a = addr_of(size, 3, 5) + 64'(byte_index);
          issue(0, next_tag(), a - 64'd24, 12'd24, 2'(size), sgn[0], 5'(9 + byte_index), '0, EXPECT_RES, 5);
        end
    drain(1000);

    // Negative offsets, address wrap at bit 36 and ignored upper base bits
    issue(0, next_tag(), addr_of(0, 3, 6) + 64'h800, 12'h800, 2'd3, 0, 5'd10, '0, EXPECT_RES, 0);
    issue(0, next_tag(), 64'hABCD_0000_0000_0000 | addr_of(1, 3, 1), 12'd0, 2'd2, 1, 5'd11, '0, EXPECT_RES, 0);
    issue(0, next_tag(), 64'h0000_000F_FFFF_FFF8, 12'h010, 2'd3, 0, 5'd12, '0, EXPECT_RES, 0);
    drain(2000);

    // Misaligned loads and stores fault without touching memory
    for (int size = 1; size < 4; size++) begin
      issue(0, next_tag(), addr_of(2, 3, 2) + 64'd1, 12'd0, 2'(size), 0, 5'd13, '0, EXPECT_RES, 0);
      fault_flush();
      issue(1, next_tag(), addr_of(2, 3, 2) + 64'(1 << (size - 1)) + 64'd1, 12'd0, 2'(size), 0, 5'd0,
            64'hFFFF_FFFF_FFFF_FFFF, EXPECT_RES, 0);
      fault_flush();
    end
    load(next_tag(), addr_of(2, 3, 2), 2'd3, 0, 5'd14);
    drain(1000);

    // Stores of every size, read back at once and after the buffer drains
    for (int size = 0; size < 4; size++) begin
      a = addr_of(3, 3, size);
      store(next_tag(), a + 64'(1 << size), 2'(size), bench_random.next64());
      load(next_tag(), a, 2'd3, 0, 5'd15);
      load(next_tag(), a + 64'(1 << size), 2'(size), 1, 5'd16);
    end
    ticks(20);
    for (int size = 0; size < 4; size++)
      load(next_tag(), addr_of(3, 3, size), 2'd3, 0, 5'd17);
    drain(1000);

    // DR-4: bursts of three and four stores to one clean line and to one doubleword
    for (int burst = 3; burst <= 4; burst++) begin
      load(next_tag(), addr_of(4, 10 + burst, 0), 2'd3, 0, 5'd18);
      load(next_tag(), addr_of(4, 20 + burst, 0), 2'd3, 0, 5'd18);
      drain(2000);
      for (int n = 0; n < burst; n++)
        store(next_tag(), addr_of(4, 10 + burst, n), 2'd3, bench_random.next64());
      for (int n = 0; n < burst; n++)
        load(next_tag(), addr_of(4, 10 + burst, n), 2'd3, 0, 5'(19 + n));
      for (int n = 0; n < burst; n++)
        store(next_tag(), addr_of(4, 20 + burst, 0) + 64'(2 * n), 2'd1, bench_random.next64());
      load(next_tag(), addr_of(4, 20 + burst, 0), 2'd3, 0, 5'd23);
      drain(1000);
    end

    // Store misses allocate the line
    for (int r = 0; r < 3; r++)
      store(next_tag(), addr_of(r, 30, 1), 2'd2, bench_random.next64());
    for (int r = 0; r < 3; r++)
      load(next_tag(), addr_of(r, 30, 1), 2'd3, 0, 5'd24);
    drain(2000);

    // Back-to-back hits keep iss_ready high
    loads_before = loads_captured;
    begin
      longint first;
      first = cycle;
      for (int n = 0; n < 64; n++)
        issue(0, next_tag(), addr_of(n % 4, 3, n % 8), 12'd0, 2'd3, 0, 5'(8 + n % 20), '0, EXPECT_RES, 5);
      if (cycle - first != 64)
        fail($sformatf("64 back-to-back hits took %0d cycles", cycle - first));
    end
    drain(1000);

    // P1: store at n, idle slot, load of the same doubleword at n+2. The
    // drain writes the bank in the cycle the load reads it.
    for (int round = 0; round < 2; round++) begin
      longint stored;
      a = addr_of(round, 50, 4);
      load(next_tag(), a, 2'd3, 0, 5'd25);
      drain(2000);
      store(next_tag(), a + 64'(round * 4), round == 0 ? 2'd3 : 2'd2, bench_random.next64());
      stored = cycle;
      tick();
      issue(0, next_tag(), a, 12'd0, 2'd3, 0, 5'd26, '0, EXPECT_RES, 5);
      if (cycle != stored + 2)
        fail($sformatf("P1: load captured %0d edges after the store, the case needs 2", cycle - stored));
      drain(1000);
    end

    // P2: stores A, B, C to one doubleword of an absent line at n, n+1 and
    // n+3, with the fill returned at once
    begin
      logic [63:0] values [3];
      longint captured [3];
      a = addr_of(2, 51, 5);
      u_l2.fill_delay_min = 0;
      u_l2.fill_delay_max = 0;
      u_l2.fill_gap_max = 0;
      u_l2.fill_shuffle = 0;
      for (int n = 0; n < 3; n++)
        values[n] = bench_random.next64();
      store(next_tag(), a, 2'd3, values[0]);
      captured[0] = cycle;
      store(next_tag(), a, 2'd3, values[1]);
      captured[1] = cycle;
      tick();
      store(next_tag(), a, 2'd3, values[2]);
      captured[2] = cycle;
      load(next_tag(), a, 2'd3, 0, 5'd27);
      drain(2000);
      load(next_tag(), a, 2'd3, 0, 5'd28);
      drain(1000);
      if (captured[1] != captured[0] + 1 || captured[2] != captured[0] + 3)
        fail($sformatf("P2: stores captured at n, n+%0d and n+%0d, the case needs n+1 and n+3",
                       captured[1] - captured[0], captured[2] - captured[0]));
      u_l2.fill_delay_min = 3;
      u_l2.fill_delay_max = 12;
      u_l2.fill_gap_max = 2;
      u_l2.fill_shuffle = 1;
    end

    // Random traffic over a few sets
    traffic_sets = '{3, 13, 30};
    traffic_settings(6, 30, 0, 0);
    traffic(600, 40000);
    check_counters("plain");
    check_final_registers();
  endtask

  // ================================================================
  // OLDEST-FIRST ISSUE
  // ================================================================
  // Window loads of rank 0 (oldest) to EARLY_ENTRIES-1 wait behind a stream
  // of pipe loads. In reverse order each one takes the entry that the
  // in-order copy of a flagged load frees in the same cycle, from the top
  // index down. The stream then leaves k1 idle slots, a store to the
  // doubleword of the older half, k2 - k1 idle slots and a store to that of
  // the younger half. A store flags exactly the loads whose early ops took
  // the idle slots before it, so ranks below k1 and ranks from the half to
  // k2 must replay and the rest must be validated with the stored data.
  function automatic logic [63:0] age_addr(int rank);
    return rank < EARLY_ENTRIES / 2 ? addr_of(0, 6, 5) : addr_of(1, 6, 5);
  endfunction

  function automatic bit age_flagged(int rank, int k1, int k2);
    return rank < EARLY_ENTRIES / 2 ? rank < k1 : rank < k2;
  endfunction

  // Tags: flagged loads from 0, ranked loads from EARLY_ENTRIES, the
  // stream and the stores from twice that up
  function automatic logic [5:0] age_stream_tag(int number);
    return 6'(2 * EARLY_ENTRIES + number % (64 - 2 * EARLY_ENTRIES));
  endfunction

  task automatic age_round(bit reverse, int k1, int k2);
    int alloc0;
    int valid0;
    int fail0;
    int filler;
    int flagged;
    longint last;
    string what;

    what = $sformatf("oldest-first issue, %s order, k1 %0d, k2 %0d", reverse ? "reverse" : "index", k1, k2);
    for (int n = 0; n < 3; n++)
      train(case_pc(7));
    read_counter(REG_EARLY_ALLOC, alloc0);
    read_counter(REG_EARLY_VALID, valid0);
    read_counter(REG_EARLY_FAIL, fail0);

    // Flagged at capture, so that they never issue
    if (reverse) begin
      for (int j = 0; j < EARLY_ENTRIES; j++) begin
        write_reg(0, 5'd2, addr_of(3, j % 8, 6));
        window(6'(j), case_pc(7), 5'd2, addr_of(3, j % 8, 6), 12'd0, 2'd3, 0);
      end
      ticks(4);
    end

    filler = 0;
    for (int c = 0; c < EARLY_ENTRIES + 4; c++) begin
      if (c < EARLY_ENTRIES)
        set_window(6'(EARLY_ENTRIES + c), case_pc(7), age_addr(c));
      if (reverse && c < EARLY_ENTRIES) begin
        set_load(6'(EARLY_ENTRIES - 1 - c), addr_of(3, (EARLY_ENTRIES - 1 - c) % 8, 6), 5'(28 + c % 4),
                 EXPECT_RES, 0);
      end else begin
        set_load(age_stream_tag(filler), addr_of(2 + c % 2, c % 8, 4), 5'(28 + c % 4), EXPECT_RES, 5);
        filler++;
      end
      tick();
      if ((win_valid && !win_captured) || (iss_valid && !iss_captured))
        fail($sformatf("%s: transfer %0d of the stream not taken", what, c));
      win_valid = 0;
      iss_valid = 0;
    end

    last = cycle;
    ticks(k1);
    store(age_stream_tag(filler), age_addr(0), 2'd3, bench_random.next64());
    filler++;
    if (cycle != last + k1 + 1)
      fail($sformatf("%s: first store taken %0d edges after the stream", what, cycle - last));
    ticks(k2 - k1);
    store(age_stream_tag(filler), age_addr(EARLY_ENTRIES - 1), 2'd3, bench_random.next64());
    if (cycle != last + k2 + 2)
      fail($sformatf("%s: second store taken %0d edges after the stream", what, cycle - last));
    ticks(30);

    flagged = 0;
    for (int rank = 0; rank < EARLY_ENTRIES; rank++)
      if (!age_flagged(rank, k1, k2))
        issue(0, 6'(EARLY_ENTRIES + rank), age_addr(rank), 12'd0, 2'd3, 0, 5'(8 + rank), '0, EXPECT_EARLY, 2);
    for (int rank = 0; rank < EARLY_ENTRIES; rank++)
      if (age_flagged(rank, k1, k2)) begin
        issue(0, 6'(EARLY_ENTRIES + rank), age_addr(rank), 12'd0, 2'd3, 0, 5'(8 + rank), '0, EXPECT_RES, 0);
        flagged++;
      end
    drain(400);
    delta_expect(REG_EARLY_ALLOC, alloc0, reverse ? 2 * EARLY_ENTRIES : EARLY_ENTRIES, what);
    delta_expect(REG_EARLY_VALID, valid0, EARLY_ENTRIES - flagged, what);
    delta_expect(REG_EARLY_FAIL, fail0, flagged, what);
  endtask

  // ================================================================
  // EARLY VALIDATION, REPLAY AND THE PREDICTOR, DR-10 FLUSH
  // ================================================================
  task automatic test_early();
    int alloc0;
    int valid0;
    int fail0;
    int miss0;
    logic [63:0] a;
    logic [5:0] t;
    logic [31:0] ctrl;

    for (int r = 0; r < 4; r++)
      for (int s = 0; s < 8; s++)
        load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd8);
    drain(4000);

    // Cold PC: no entry, pipe result
    read_counter(REG_EARLY_ALLOC, alloc0);
    early_pair(next_tag(), case_pc(0), addr_of(0, 0, 1), 2'd3, 0, 5'd9, 16, EXPECT_RES);
    drain(200);
    delta_expect(REG_EARLY_ALLOC, alloc0, 0, "untrained PC");

    // Trained PC: a window load eight edges after the report is validated
    read_counter(REG_EARLY_ALLOC, alloc0);
    read_counter(REG_EARLY_VALID, valid0);
    trn_valid = 1;
    trn_pc = case_pc(1);
    tick();
    trn_valid = 0;
    ticks(7);
    early_pair(next_tag(), case_pc(1), addr_of(0, 1, 2), 2'd3, 0, 5'd10, 16, EXPECT_EARLY);
    drain(200);
    delta_expect(REG_EARLY_ALLOC, alloc0, 1, "trained PC");
    delta_expect(REG_EARLY_VALID, valid0, 1, "trained PC");

    // Every size and sign through early_
    for (int size = 0; size < 4; size++)
      for (int sgn = 0; sgn < 2; sgn++) begin
        a = addr_of(1, 2, 3) + 64'((size * 3 + sgn) % 8 & ~((1 << size) - 1));
        early_pair(next_tag(), case_pc(1), a, 2'(size), sgn[0], 5'(11 + size), 16, EXPECT_EARLY);
      end
    drain(200);

    // In-order copy at w+1 cancels the allocation, at w+2 finds it not done
    read_counter(REG_EARLY_ALLOC, alloc0);
    t = next_tag();
    early_pair(t, case_pc(1), addr_of(0, 2, 0), 2'd3, 0, 5'd12, 1, EXPECT_RES);
    drain(200);
    delta_expect(REG_EARLY_ALLOC, alloc0, 0, "in-order copy one edge after the window copy");
    early_pair(t, case_pc(1), addr_of(0, 3, 3), 2'd3, 0, 5'd12, 20, EXPECT_EARLY);
    early_pair(next_tag(), case_pc(1), addr_of(0, 2, 1), 2'd3, 0, 5'd13, 2, EXPECT_RES);
    drain(200);
    for (int gap = 3; gap < 14; gap++)
      early_pair(next_tag(), case_pc(1), addr_of(1, 3, gap % 8), 2'd3, 0, 5'd14, gap, EXPECT_ANY);
    drain(200);

    // Misaligned window load takes no entry
    read_counter(REG_EARLY_ALLOC, alloc0);
    early_pair(next_tag(), case_pc(1), addr_of(0, 4, 0) + 64'd2, 2'd2, 0, 5'd15, 16, EXPECT_RES);
    fault_flush();
    drain(200);
    delta_expect(REG_EARLY_ALLOC, alloc0, 0, "misaligned window load");

    // Early op on an uncached line fails and never sends a miss request
    read_counter(REG_MISSES, miss0);
    window(next_tag(), case_pc(1), 5'd1, addr_of(5, 40, 0), 12'd0, 2'd3, 0);
    t = 6'(tag_counter);
    ticks(30);
    if (u_l2.requests != miss0)
      fail("miss request sent for an early op");
    issue(0, t, addr_of(5, 40, 0), 12'd0, 2'd3, 0, 5'd16, '0, EXPECT_RES, 0);
    drain(500);
    delta_expect(REG_MISSES, miss0, 1, "early op on an uncached line");

    // EARLY_EN clear: no entry
    ahb_write(REG_CTRL, CTRL_TRAIN_EN);
    read_counter(REG_EARLY_ALLOC, alloc0);
    early_pair(next_tag(), case_pc(1), addr_of(0, 5, 0), 2'd3, 0, 5'd17, 16, EXPECT_RES);
    drain(200);
    delta_expect(REG_EARLY_ALLOC, alloc0, 0, "EARLY_EN clear");

    // TRAIN_EN clear: reports ignored
    ahb_write(REG_CTRL, CTRL_EARLY_EN);
    train_and_wait(case_pc(2));
    ahb_write(REG_CTRL, CTRL_EARLY_EN | CTRL_TRAIN_EN);
    read_counter(REG_EARLY_ALLOC, alloc0);
    early_pair(next_tag(), case_pc(2), addr_of(0, 5, 1), 2'd3, 0, 5'd18, 16, EXPECT_RES);
    drain(200);
    delta_expect(REG_EARLY_ALLOC, alloc0, 0, "report with TRAIN_EN clear");

    // Three failures stop the prediction, a report brings it back
    train_and_wait(case_pc(3));
    read_counter(REG_EARLY_FAIL, fail0);
    for (int n = 0; n < 3; n++) begin
      t = next_tag();
      window(t, case_pc(3), 5'd2, addr_of(0, 6, n), 12'd0, 2'd3, 0);
      ticks(14);
      write_reg(0, 5'd2, addr_of(0, 6, n));
      tick();
      issue(0, t, addr_of(0, 6, n), 12'd0, 2'd3, 0, 5'd19, '0, EXPECT_RES, 0);
      drain(200);
    end
    delta_expect(REG_EARLY_FAIL, fail0, 3, "register flags on done entries");
    read_counter(REG_EARLY_ALLOC, alloc0);
    early_pair(next_tag(), case_pc(3), addr_of(0, 6, 4), 2'd3, 0, 5'd20, 16, EXPECT_RES);
    drain(200);
    delta_expect(REG_EARLY_ALLOC, alloc0, 0, "counter at three");
    train_and_wait(case_pc(3));
    early_pair(next_tag(), case_pc(3), addr_of(0, 6, 5), 2'd3, 0, 5'd20, 16, EXPECT_EARLY);
    drain(200);

    // Predictor flush
    ahb_write(REG_CTRL, CTRL_EARLY_EN | CTRL_TRAIN_EN | CTRL_PRED_FLUSH);
    begin
      int polls;
      polls = 0;
      do begin
        ahb_read(REG_CTRL, ctrl);
        polls++;
      end while (ctrl[2] && polls < 40);
      if (ctrl[2])
        fail("CTRL.PRED_FLUSH still reads 1 after 40 reads");
      if (ctrl[1:0] != 2'b11)
        fail($sformatf("CTRL reads %h after a predictor flush", ctrl));
    end
    read_counter(REG_EARLY_ALLOC, alloc0);
    early_pair(next_tag(), case_pc(1), addr_of(0, 7, 0), 2'd3, 0, 5'd21, 16, EXPECT_RES);
    drain(200);
    delta_expect(REG_EARLY_ALLOC, alloc0, 0, "after the predictor flush");

    // DR-10: win_flush at w, w+1 and w+2, then the tag at another address
    train_and_wait(case_pc(4));
    for (int d = 0; d < 3; d++) begin
      read_counter(REG_EARLY_ALLOC, alloc0);
      t = next_tag();
      win_valid = 1;
      win_tag = t;
      win_pc = case_pc(4);
      win_base_reg = 5'd1;
      win_base = addr_of(2, 1, d);
      win_offset = 0;
      win_size = 3;
      win_signed = 0;
      if (d == 0)
        win_flush = 1;
      tick();
      win_valid = 0;
      win_flush = 0;
      if (d > 0) begin
        ticks(d - 1);
        flush_pulse();
      end
      ticks(16);
      issue(0, t, addr_of(3, 1, d + 4), 12'd0, 2'd3, 0, 5'd22, '0, EXPECT_RES, 0);
      drain(200);
      delta_expect(REG_EARLY_ALLOC, alloc0, 0, $sformatf("win_flush %0d edges after the window load", d));
      early_pair(t, case_pc(4), addr_of(3, 2, d), 2'd3, 0, 5'd22, 16, EXPECT_EARLY);
      drain(200);
    end
    // Flush of a done entry
    t = next_tag();
    window(t, case_pc(4), 5'd1, addr_of(2, 2, 0), 12'd0, 2'd3, 0);
    ticks(14);
    flush_pulse();
    issue(0, t, addr_of(3, 3, 1), 12'd0, 2'd3, 0, 5'd23, '0, EXPECT_RES, 0);
    drain(200);

    // P5: win_flush at w to w+2 after a window load, and in the next cycle a
    // new window load with the same tag, which takes its own entry
    for (int d = 0; d < 3; d++) begin
      read_counter(REG_EARLY_ALLOC, alloc0);
      t = next_tag();
      set_window(t, case_pc(4), addr_of(2, 3, d));
      if (d == 0)
        win_flush = 1;
      tick();
      if (!win_captured)
        fail("P5: window load not captured");
      win_valid = 0;
      win_flush = 0;
      if (d > 0) begin
        ticks(d - 1);
        flush_pulse();
      end
      window(t, case_pc(4), 5'd1, addr_of(3, 3, d + 3), 12'd0, 2'd3, 0);
      ticks(15);
      issue(0, t, addr_of(3, 3, d + 3), 12'd0, 2'd3, 0, 5'd24, '0, EXPECT_EARLY, 2);
      drain(200);
      delta_expect(REG_EARLY_ALLOC, alloc0, 1, $sformatf("P5: flush at w+%0d, same tag right after", d));
    end

    // An entry freed by its in-order copy while its early op is in the pipe,
    // taken by the next window load and flushed again within a few cycles.
    // A third window load follows the flush. Edges count from window load A.
    train_and_wait(case_pc(5));
    for (int inorder = 2; inorder <= 5; inorder++)
      for (int behind = -1; behind <= 1; behind++)
        for (int flush_after = 3; flush_after <= 4; flush_after++) begin
          logic [5:0] tag_a;
          logic [5:0] tag_b;
          logic [5:0] tag_c;
          logic [63:0] addr_a;
          logic [63:0] addr_b;
          logic [63:0] addr_c;
          int edge_b;
          int edge_flush;
          int edge_c;
          tag_a = next_tag();
          tag_b = next_tag();
          tag_c = next_tag();
          addr_a = addr_of(2, 4, inorder);
          addr_b = addr_of(3, 4, behind + 2);
          addr_c = addr_of(1, 5, flush_after);
          edge_b = inorder + behind;
          edge_flush = edge_b + flush_after;
          edge_c = edge_flush + 1;
          for (int c = 0; c <= edge_c + 3; c++) begin
            if (c == 0)
              set_window(tag_a, case_pc(5), addr_a);
            if (c == inorder)
              set_load(tag_a, addr_a, 5'd25, inorder == 2 ? EXPECT_RES : EXPECT_ANY, 0);
            if (c == edge_b)
              set_window(tag_b, case_pc(5), addr_b);
            if (c == edge_flush)
              win_flush = 1;
            if (c == edge_c)
              set_window(tag_c, case_pc(5), addr_c);
            if (c == edge_c + 3)
              set_load(tag_b, addr_b, 5'd26, EXPECT_RES, 5);
            tick();
            if ((win_valid && !win_captured) || (iss_valid && !iss_captured))
              fail($sformatf("entry reuse case %0d/%0d/%0d: transfer at edge w+%0d not taken",
                             inorder, behind, flush_after, c));
            win_valid = 0;
            iss_valid = 0;
            win_flush = 0;
          end
          ticks(14);
          issue(0, tag_c, addr_c, 12'd0, 2'd3, 0, 5'd27, '0, EXPECT_EARLY, 2);
          drain(200);
        end

    // The same tags again, each through its own entry
    for (int n = 0; n < 6; n++)
      early_pair(6'(tag_counter - n), case_pc(5), addr_of(n % 4, 6, n), 2'd3, 0, 5'(8 + n), 16, EXPECT_EARLY);
    drain(200);

    // More window loads than entries, twice: the first EARLY_ENTRIES take
    // one each and are validated, the rest run in the pipe
    for (int round = 0; round < 2; round++) begin
      logic [5:0] tags [24];
      int port;
      read_counter(REG_EARLY_ALLOC, alloc0);
      read_counter(REG_EARLY_VALID, valid0);
      for (int n = 0; n < 24; n++) begin
        tags[n] = next_tag();
        window(tags[n], case_pc(4), 5'd1, addr_of(n % 4, n % 8, n % 8), 12'd0, 2'd3, 0);
      end
      ticks(20);
      for (int n = 0; n < 24; n++) begin
        port = n < EARLY_ENTRIES ? EXPECT_EARLY : EXPECT_RES;
        issue(0, tags[n], addr_of(n % 4, n % 8, n % 8), 12'd0, 2'd3, 0, 5'(8 + n), '0, port,
              port == EXPECT_EARLY ? 2 : 0);
      end
      drain(400);
      delta_expect(REG_EARLY_ALLOC, alloc0, EARLY_ENTRIES, "24 window loads at once");
      delta_expect(REG_EARLY_VALID, valid0, EARLY_ENTRIES, "24 window loads at once");
    end

    // An early op still in the pipe when its in-order copy frees the entry,
    // in every entry, with the entries below it held by done window loads.
    // A store changes the doubleword before the op ends. The tag then comes
    // back on an in-order load with no window copy, which must run in the
    // pipe.
    train_and_wait(case_pc(6));
    for (int k = 0; k < EARLY_ENTRIES; k++) begin
      logic [5:0] held [EARLY_ENTRIES];
      logic [5:0] tag_a;
      logic [63:0] addr_a;
      addr_a = addr_of(k % 4, 7, k % 8);
      for (int e = 0; e < k; e++) begin
        held[e] = next_tag();
        window(held[e], case_pc(6), 5'd1, addr_of(e % 4, e / 4, 7), 12'd0, 2'd3, 0);
      end
      ticks(12);
      tag_a = next_tag();
      window(tag_a, case_pc(6), 5'd1, addr_a, 12'd0, 2'd3, 0);
      ticks(3);
      issue(0, tag_a, addr_a, 12'd0, 2'd3, 0, 5'd28, '0, EXPECT_ANY, 0);
      store(next_tag(), addr_a, 2'd3, bench_random.next64());
      drain(200);
      for (int e = 0; e < k; e++)
        issue(0, held[e], addr_of(e % 4, e / 4, 7), 12'd0, 2'd3, 0, 5'(8 + e), '0, EXPECT_EARLY, 2);
      drain(200);
      issue(0, tag_a, addr_a, 12'd0, 2'd3, 0, 5'd29, '0, EXPECT_RES, 5);
      drain(200);
    end

    // Oldest-first issue over every pair of entries, in both allocation orders
    for (int reverse = 0; reverse < 2; reverse++)
      for (int k1 = 1; k1 <= EARLY_ENTRIES / 2; k1++)
        age_round(reverse[0], k1, EARLY_ENTRIES / 2 + k1);

    // Random traffic with trained PCs and window copies
    for (int n = 0; n < 16; n++)
      train(35'(24'h800 + n * 2));
    traffic_sets = '{0, 1, 2, 3, 4, 5, 6, 7};
    traffic_settings(4, 15, 6, 90);
    win_ahead_min = 4;
    win_ahead_max = 14;
    traffic(800, 40000);
    check_counters("early");
    check_final_registers();

    // The workload program again from a core reset, with the window
    // distances and L2 timing of seed 3. The L2 image goes back to its
    // initial content, which the model assumes.
    core_reset(6);
    wait_core_ready(200);
    l2_mem.delete();
    bench_random = new(64'd3 * 64'h1000_0001 + 64'd77);
    u_l2.reseed(64'd3 * 64'h2000_0003 + 64'd5);
    u_l2.miss_ready_mode = 1;
    u_l2.vic_ready_mode = 1;
    win_ahead_min = 3;
    win_ahead_max = 10;
    load_case("workload");
    run_program(200000);
    check_counters("workload program with seed 3");
    check_final_registers();
  endtask

  // ================================================================
  // EVERY ENTRY: FLAGS, FAILURES AND THE FAILURE REPORT
  // ================================================================
  localparam int SWEEP_CLEAN      = 0;   // validated, stores to other doublewords
  localparam int SWEEP_EARLY_FLAG = 1;   // base written at each window capture
  localparam int SWEEP_LATE_WRITE = 2;   // base rewritten once every entry is done
  localparam int SWEEP_STORE      = 3;   // store to each entry's doubleword once done
  localparam int SWEEP_STOPPED    = 4;   // failure counters at three

  // Each PC of a phase has its own predictor set. Phase 0 sets the tag bits
  // and phase 1 clears them, and the set index is complemented between the
  // phases, so that every PC bit of every entry is seen at 0 and at 1.
  function automatic logic [35:1] sweep_pc(int phase, int entry);
    logic [6:0] index;
    index = phase == 0 ? 7'(127 - entry) : 7'(entry);
    return phase == 0 ? {28'hFFF_FFFF, index} : {28'd0, index};
  endfunction

  function automatic logic [63:0] sweep_addr(int entry);
    return addr_of(entry % 4, entry / 4, (entry * 3) % 8);
  endfunction

  // One window load per entry, back to back, so that load e takes entry e,
  // then the in-order copies with the port each one must take
  task automatic sweep_round(int phase, int kind);
    logic [5:0] tags [EARLY_ENTRIES];
    int alloc0;
    int valid0;
    int fail0;
    int port;
    int failures;
    string what;

    what = $sformatf("entry sweep %0d, round %0d", phase, kind);
    read_counter(REG_EARLY_ALLOC, alloc0);
    read_counter(REG_EARLY_VALID, valid0);
    read_counter(REG_EARLY_FAIL, fail0);

    for (int e = 0; e < EARLY_ENTRIES; e++) begin
      tags[e] = next_tag();
      if (kind == SWEEP_EARLY_FLAG)
        write_reg(0, 5'd5, sweep_addr(e));
      window(tags[e], sweep_pc(phase, e), 5'd5, sweep_addr(e), 12'd0, 2'd3, 1'b0);
    end
    ticks(20);

    // Neither the write nor a copy's address changes, so only the port
    // shows the flag
    if (kind == SWEEP_LATE_WRITE)
      write_reg(1, 5'd5, sweep_addr(0));
    if (kind == SWEEP_STORE)
      for (int e = 0; e < EARLY_ENTRIES; e++)
        store(next_tag(), sweep_addr(e) + 64'd4, 2'd2, bench_random.next64());
    if (kind == SWEEP_CLEAN) begin
      store(next_tag(), sweep_addr(0) ^ 64'd8, 2'd3, bench_random.next64());
      store(next_tag(), sweep_addr(EARLY_ENTRIES - 1) ^ 64'd8, 2'd3, bench_random.next64());
    end
    ticks(4);

    // Failures eight cycles apart, so that none is dropped
    failures = (kind == SWEEP_LATE_WRITE || kind == SWEEP_STORE) ? EARLY_ENTRIES : 0;
    port = kind == SWEEP_CLEAN ? EXPECT_EARLY : EXPECT_RES;
    for (int e = 0; e < EARLY_ENTRIES; e++) begin
      issue(0, tags[e], sweep_addr(e), 12'd0, 2'd3, 1'b0, 5'(8 + e % 24), '0, port,
            port == EXPECT_EARLY ? 2 : 0);
      if (failures != 0)
        ticks(7);
    end
    drain(400);

    delta_expect(REG_EARLY_ALLOC, alloc0, kind == SWEEP_STOPPED ? 0 : EARLY_ENTRIES, what);
    delta_expect(REG_EARLY_VALID, valid0, kind == SWEEP_CLEAN ? EARLY_ENTRIES : 0, what);
    delta_expect(REG_EARLY_FAIL, fail0, failures, what);
  endtask

  // Three failures in every entry stop the prediction of its PC
  task automatic entry_sweep(int phase);
    for (int e = 0; e < EARLY_ENTRIES; e++)
      load(next_tag(), sweep_addr(e), 2'd3, 1'b0, 5'd8);
    drain(2000);
    for (int e = 0; e < EARLY_ENTRIES; e++)
      train(sweep_pc(phase, e));
    ticks(4);
    sweep_round(phase, SWEEP_CLEAN);
    sweep_round(phase, SWEEP_EARLY_FLAG);
    sweep_round(phase, SWEEP_LATE_WRITE);
    sweep_round(phase, SWEEP_STORE);
    sweep_round(phase, SWEEP_LATE_WRITE);
    sweep_round(phase, SWEEP_STOPPED);
  endtask

  // ================================================================
  // DR-2 REGISTER AND STORE VIOLATIONS
  // ================================================================
  task automatic test_violation();
    int alloc0;
    int fail0;
    logic [5:0] t;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] value;
    int number;

    for (int r = 0; r < 4; r++)
      for (int s = 0; s < 8; s++)
        load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd8);
    drain(4000);
    for (int n = 0; n < 40; n++)
      train(case_pc(n));
    ticks(20);
    number = 0;

    // Base written from the window capture to past the allocation, same value
    for (int d = -1; d <= 5; d++) begin
      for (int lane = 0; lane < 3; lane++) begin
        read_counter(REG_EARLY_ALLOC, alloc0);
        read_counter(REG_EARLY_FAIL, fail0);
        t = next_tag();
        a = addr_of(lane, 1 + (number % 7), number % 8);
        if (d < 0) begin
          write_reg(lane, 5'd5, a);
          tick();
        end
        win_valid = 1;
        win_tag = t;
        win_pc = case_pc(number);
        win_base_reg = 5'd5;
        win_base = a;
        win_offset = 0;
        win_size = 3;
        win_signed = 0;
        if (d == 0)
          write_reg(lane, 5'd5, a);
        tick();
        if (!win_captured)
          fail("window load not captured");
        win_valid = 0;
        for (int c = 1; c <= 5; c++) begin
          if (c == d)
            write_reg(lane, 5'd5, a);
          tick();
        end
        ticks(12);
        issue(0, t, a, 12'd0, 2'd3, 0, 5'd9, '0, d < 0 ? EXPECT_EARLY : EXPECT_RES, 0);
        drain(200);
        delta_expect(REG_EARLY_ALLOC, alloc0, 1, $sformatf("window load with base write at w+(%0d)", d));
        if (d <= 2)
          delta_expect(REG_EARLY_FAIL, fail0, 0, $sformatf("entry flagged at w+(%0d), before its early op", d));
        number++;
      end
    end

    // Bypassed producer: the window copy read the old base, the write lands
    // zero, one and two cycles after the in-order issue
    for (int d = 0; d <= 2; d++) begin
      t = next_tag();
      a = addr_of(1, 4, d);
      b = addr_of(2, 5, d + 3);
      window(t, case_pc(number), 5'd6, a, 12'd0, 2'd3, 0);
      ticks(16);
      iss_valid = 1;
      iss_tag = t;
      iss_store = 0;
      iss_base = b;
      iss_offset = 0;
      iss_size = 3;
      iss_signed = 0;
      iss_dst = 5'd10;
      next_expect_port = EXPECT_RES;
      next_expect_latency = 0;
      if (d == 0)
        write_reg(1, 5'd6, b);
      tick();
      if (!iss_captured)
        fail("in-order load not captured");
      iss_valid = 0;
      if (d == 1)
        write_reg(1, 5'd6, b);
      tick();
      if (d == 2)
        write_reg(1, 5'd6, b);
      tick();
      drain(200);
      number++;
    end

    // Late write to the base: a failure on a done entry
    read_counter(REG_EARLY_FAIL, fail0);
    t = next_tag();
    a = addr_of(3, 6, 2);
    window(t, case_pc(number), 5'd7, a, 12'd0, 2'd3, 0);
    ticks(14);
    write_reg(0, 5'd7, a);
    ticks(2);
    issue(0, t, a, 12'd0, 2'd3, 0, 5'd11, '0, EXPECT_RES, 0);
    drain(200);
    delta_expect(REG_EARLY_FAIL, fail0, 1, "register write after the entry was done");
    number++;

    // Store to the same doubleword after the early op is done
    read_counter(REG_EARLY_FAIL, fail0);
    t = next_tag();
    a = addr_of(0, 7, 3);
    window(t, case_pc(number), 5'd1, a, 12'd0, 2'd3, 0);
    ticks(14);
    store(next_tag(), a + 64'd4, 2'd1, 64'h1234);
    ticks(2);
    issue(0, t, a, 12'd0, 2'd3, 0, 5'd12, '0, EXPECT_RES, 0);
    drain(200);
    delta_expect(REG_EARLY_FAIL, fail0, 1, "store to the doubleword of a done entry");
    number++;

    // Store to another doubleword of the line: still validated
    t = next_tag();
    window(t, case_pc(number), 5'd1, a, 12'd0, 2'd3, 0);
    ticks(14);
    store(next_tag(), a + 64'd8, 2'd3, 64'h5555_6666_7777_8888);
    ticks(2);
    issue(0, t, a, 12'd0, 2'd3, 0, 5'd13, '0, EXPECT_EARLY, 2);
    drain(200);
    number++;

    // Older store still in the buffer: the early op forwards it
    store(next_tag(), a, 2'd2, 64'hCAFE_F00D);
    t = next_tag();
    window(t, case_pc(number), 5'd1, a, 12'd0, 2'd3, 0);
    ticks(14);
    issue(0, t, a, 12'd0, 2'd3, 0, 5'd14, '0, EXPECT_EARLY, 2);
    drain(200);
    number++;

    // Store to the doubleword at every point of the early op's flight
    for (int d = 1; d <= 12; d++) begin
      t = next_tag();
      a = addr_of(d % 4, 2 + d % 5, d % 8);
      window(t, case_pc(number), 5'd1, a, 12'd0, 2'd2, 1);
      ticks(d - 1);
      value = bench_random.next64();
      store(next_tag(), a + 64'(d % 2 ? 0 : 4), 2'(d % 3), value);
      ticks(14);
      issue(0, t, a, 12'd0, 2'd2, 1, 5'd15, '0, EXPECT_ANY, 0);
      drain(200);
      number++;
    end

    // Every entry, with both PC patterns
    entry_sweep(0);
    entry_sweep(1);

    // Random traffic: base registers rewritten while window loads fly
    for (int n = 0; n < 16; n++)
      train(35'(24'h800 + n * 2));
    traffic_sets = '{1, 2, 3, 4};
    traffic_settings(4, 25, 6, 90);
    win_ahead_min = 3;
    win_ahead_max = 12;
    load_wb_delay = 2;
    traffic(800, 40000);
    check_counters("violation");
    check_final_registers();
  endtask

  // ================================================================
  // DR-3 RESULT COLLISIONS
  // ================================================================
  task automatic test_collide();
    logic [5:0] tv;
    logic [5:0] tp;
    int port;
    int fail0;

    for (int r = 0; r < 4; r++)
      for (int s = 0; s < 8; s++)
        load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd8);
    drain(4000);
    train_and_wait(case_pc(1));

    for (int behind = 1; behind <= 5; behind++)
      for (int same = 0; same < 2; same++) begin
        tv = next_tag();
        tp = next_tag();
        window(tv, case_pc(1), 5'd1, addr_of(1, behind, same), 12'd0, 2'd3, 0);
        ticks(16);
        issue(0, tp, addr_of(2, behind, same + 2), 12'd0, 2'd3, 0, 5'd20, '0, EXPECT_RES, 5);
        ticks(behind - 1);
        if (behind == 3 || (same && behind < 4))
          port = EXPECT_RES;
        else
          port = EXPECT_EARLY;
        issue(0, tv, addr_of(1, behind, same), 12'd0, 2'd3, 0, same ? 5'd20 : 5'd21, '0, port,
              port == EXPECT_RES ? 5 : 2);
        drain(200);
      end

    // The pipe load misses; the validated load may leave before it
    for (int same = 0; same < 2; same++) begin
      tv = next_tag();
      tp = next_tag();
      window(tv, case_pc(1), 5'd1, addr_of(1, 7, same), 12'd0, 2'd3, 0);
      ticks(16);
      issue(0, tp, addr_of(6, 50 + same, 0), 12'd0, 2'd3, 0, 5'd22, '0, EXPECT_RES, 0);
      issue(0, tv, addr_of(1, 7, same), 12'd0, 2'd3, 0, same ? 5'd22 : 5'd23, '0,
            same ? EXPECT_RES : EXPECT_ANY, 0);
      drain(500);
    end

    // Squash: a window load captured from three edges before a load that
    // misses to one edge after it. An early op that enters the pipe behind
    // the missing load is squashed with it, so its entry fails and the
    // in-order copy runs in the pipe. One that entered ahead of it, or that
    // waits for the miss to end, is done and validated.
    read_counter(REG_EARLY_FAIL, fail0);
    for (int d = -3; d <= 1; d++) begin
      logic [63:0] addr_v;
      tv = next_tag();
      tp = next_tag();
      addr_v = addr_of(1, 6, d + 3);
      for (int c = 0; c <= 4; c++) begin
        if (c == 3 + d)
          set_window(tv, case_pc(1), addr_v);
        if (c == 3)
          set_load(tp, addr_of(7, 52 + d + 3, 0), 5'd22, EXPECT_RES, 0);
        tick();
        if ((win_valid && !win_captured) || (iss_valid && !iss_captured))
          fail($sformatf("squash case %0d: transfer at edge n+%0d not taken", d, c - 3));
        win_valid = 0;
        iss_valid = 0;
      end
      drain(500);
      port = (d >= -2 && d <= 0) ? EXPECT_RES : EXPECT_EARLY;
      issue(0, tv, addr_v, 12'd0, 2'd3, 0, 5'd23, '0, port, port == EXPECT_EARLY ? 2 : 0);
      drain(200);
    end
    delta_expect(REG_EARLY_FAIL, fail0, 0, "early ops squashed by a miss");

    // Streams of pipe loads with validated loads between them
    for (int round = 0; round < 20; round++) begin
      logic [5:0] tags [8];
      logic [4:0] dsts [8];
      for (int n = 0; n < 8; n++) begin
        tags[n] = next_tag();
        dsts[n] = 5'(24 + bench_random.below(4));
        if (n % 2 == 0)
          window(tags[n], case_pc(1), 5'd1, addr_of(n % 4, n, round % 8), 12'd0, 2'd3, 0);
      end
      ticks(16);
      for (int n = 0; n < 8; n++) begin
        issue(0, tags[n], addr_of(n % 4, n, round % 8), 12'd0, 2'd3, 0, dsts[n], '0, EXPECT_ANY, 0);
        ticks(bench_random.below(3));
      end
      drain(300);
    end

    traffic_sets = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int n = 0; n < 16; n++)
      train(35'(24'h800 + n * 2));
    traffic_settings(4, 10, 4, 95);
    win_ahead_min = 6;
    win_ahead_max = 16;
    traffic(800, 40000);
    check_counters("collide");
    check_final_registers();
  endtask

  // ================================================================
  // MISSES AND VICTIMS: DR-5, DR-6, DR-8, FILL ORDER, STRAY BEATS
  // ================================================================
  task automatic dirty_set(int set_index, int first_region);
    for (int r = 0; r < 4; r++)
      store(next_tag(), addr_of(first_region + r, set_index, r), 2'd3, bench_random.next64());
  endtask

  task automatic test_miss();
    // DR-8: ready inputs tied high
    u_l2.miss_ready_mode = 0;
    u_l2.vic_ready_mode = 0;
    u_l2.fill_gap_max = 0;
    u_l2.fill_shuffle = 0;
    traffic_sets = '{9, 17};
    traffic_settings(7, 45, 0, 0);
    traffic(500, 60000);
    check_counters("ready tied high");

    // DR-5: vic_ready held low for a whole miss latency, two back-to-back
    // misses with dirty victims, then both lines reloaded
    u_l2.vic_ready_mode = 2;
    u_l2.vic_stall_cycles = 60;
    u_l2.fill_delay_min = 8;
    u_l2.fill_delay_max = 20;
    for (int round = 0; round < 3; round++) begin
      int s;
      s = 20 + round;
      dirty_set(s, 0);
      drain(3000);
      load(next_tag(), addr_of(4, s, 0), 2'd3, 0, 5'd8);
      load(next_tag(), addr_of(5, s, 0), 2'd3, 0, 5'd9);
      drain(3000);
      for (int r = 0; r < 4; r++)
        load(next_tag(), addr_of(r, s, r), 2'd3, 0, 5'(10 + r));
      drain(3000);
    end
    traffic_sets = '{21, 22};
    traffic_settings(7, 50, 0, 0);
    traffic(300, 60000);

    // DR-6: store to clean line A waits in the buffer while loads hit the
    // other three ways, then a miss in the same set
    u_l2.vic_ready_mode = 1;
    u_l2.fill_delay_min = 3;
    u_l2.fill_delay_max = 12;
    for (int round = 0; round < 2; round++) begin
      int s;
      s = 9 + round * 16;
      for (int r = 0; r < 4; r++)
        load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd8);
      drain(3000);
      store(next_tag(), addr_of(0, s, 1), 2'd3, 64'hD6D6_0000_0000_0001 + 64'(round));
      for (int r = 1; r < 4; r++)
        load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'(9 + r));
      load(next_tag(), addr_of(4, s, 0), 2'd3, 0, 5'd13);
      drain(3000);
      load(next_tag(), addr_of(0, s, 1), 2'd3, 0, 5'd14);
      drain(3000);
    end

    // M4: X is dirty and its write-back waits on vic_ready. The miss for X,
    // with a clean victim, must follow the fourth vic_ beat of X. The first
    // set loads X after the result of the line that evicts it. The second set
    // repeats that history and loads X right behind that line.
    u_l2.vic_ready_mode = 2;
    u_l2.vic_stall_cycles = 60;
    u_l2.fill_delay_min = 3;
    u_l2.fill_delay_max = 6;
    begin
      int evicting;
      evicting = -1;
      for (int round = 0; round < 2; round++) begin
        logic [63:0] x;
        logic [5:0] tag_y;
        int s;
        bit overlap;
        s = 47 + round;
        x = addr_of(0, s, 1);
        for (int r = 1; r < 4; r++)
          load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd8);
        drain(3000);
        store(next_tag(), x, 2'd3, 64'hA4A4_0000_0000_0000 + 64'(round));
        drain(3000);
        overlap = 0;
        for (int r = 4; r < 12 && !overlap; r++) begin
          tag_y = next_tag();
          load(tag_y, addr_of(r, s, 0), 2'd3, 0, 5'd9);
          if (round == 1 && r == evicting)
            load(next_tag(), x, 2'd3, 0, 5'd10);
          while (tag_pending(tag_y))
            tick();
          overlap = (u_l2.victim_partial && u_l2.vic_line == x[35:6]) || (vic_valid && vic_addr == x[35:6]);
          if (round == 0 && overlap) begin
            evicting = r;
            load(next_tag(), x, 2'd3, 0, 5'd10);
          end
          drain(3000);
        end
        if (!overlap)
          fail($sformatf("M4: no write-back of line %h was still going when its reload missed", x[35:6]));
        load(next_tag(), x, 2'd3, 0, 5'd11);
        drain(3000);
      end
    end

    // Out-of-order beats with gaps, stray beats
    u_l2.miss_ready_mode = 1;
    u_l2.fill_shuffle = 1;
    u_l2.fill_gap_max = 6;
    u_l2.stray_percent = 6;
    traffic_sets = '{9, 30, 41};
    traffic_settings(7, 35, 0, 0);
    traffic(600, 60000);
    ticks(200);

    // Miss followed by a dense run of ops: the replay queue
    u_l2.stray_percent = 2;
    for (int round = 0; round < 10; round++) begin
      load(next_tag(), addr_of(6, 50 + round, 0), 2'd3, 0, 5'd8);
      store(next_tag(), addr_of(0, 9, round % 8), 2'd3, bench_random.next64());
      load(next_tag(), addr_of(0, 9, round % 8), 2'd3, 0, 5'd9);
      load(next_tag(), addr_of(6, 50 + round, 1), 2'd3, 0, 5'd10);
      store(next_tag(), addr_of(6, 50 + round, 2), 2'd3, bench_random.next64());
      load(next_tag(), addr_of(6, 50 + round, 2), 2'd3, 0, 5'd11);
      drain(3000);
    end
    u_l2.stray_percent = 0;
    check_counters("miss");
    check_final_registers();
  endtask

  // ================================================================
  // MISSES ON REPLAYED OPS
  // ================================================================
  // Op X misses on its line at n, and ops Y and Z, captured at n+1 and n+2,
  // are held behind it. Each of Y and Z is a load or a store to a present
  // line, to the line of X, or to an absent line of its own, on which it
  // misses again when it replays. A load Z reads the doubleword of Y when
  // both go to one line. Each round ends by reading back every doubleword
  // that the three touched.
  localparam int REPLAY_PRESENT = 0;
  localparam int REPLAY_X_LINE  = 1;
  localparam int REPLAY_OWN     = 2;

  function automatic logic [63:0] replay_target(int target, int region, int set_index, int own, int dword);
    case (target)
      REPLAY_PRESENT: return addr_of(region, set_index, dword);
      REPLAY_X_LINE:  return addr_of(region + 1, set_index, dword);
      default:        return addr_of(region + own, set_index, dword);
    endcase
  endfunction

  function automatic string op_kind_name(bit is_store);
    if (is_store)
      return "store";
    return "load";
  endfunction

  function automatic string replay_target_name(int target);
    case (target)
      REPLAY_PRESENT: return "a present line";
      REPLAY_X_LINE:  return "the line of X";
      default:        return "a line of its own";
    endcase
  endfunction

  task automatic test_replay_miss();
    logic [63:0] x;
    logic [63:0] y;
    logic [63:0] z;
    int miss0;
    string what;

    for (int round = 0; round < 72; round++) begin
      int s;
      int region;
      bit x_store;
      bit y_store;
      bit z_store;
      int y_target;
      int z_target;
      int misses;

      s = round % 64;
      region = round < 64 ? 0 : 4;
      x_store = round / 36;
      y_store = round / 6 % 2;
      y_target = round / 12 % 3;
      z_store = round % 2;
      z_target = round / 2 % 3;
      what = $sformatf("replayed ops, X %s, Y %s to %s, Z %s to %s", op_kind_name(x_store),
                       op_kind_name(y_store), replay_target_name(y_target), op_kind_name(z_store),
                       replay_target_name(z_target));
      x = addr_of(region + 1, s, 0);
      y = replay_target(y_target, region, s, 2, 1);
      z = replay_target(z_target, region, s, 3, z_store || y_target != z_target ? 2 : 1);

      load(next_tag(), addr_of(region, s, 5), 2'd3, 0, 5'd8);
      drain(3000);
      read_counter(REG_MISSES, miss0);

      for (int c = 0; c < 3; c++) begin
        bit is_store;
        logic [63:0] addr;
        is_store = c == 0 ? x_store : c == 1 ? y_store : z_store;
        addr = c == 0 ? x : c == 1 ? y : z;
        set_issue(is_store, next_tag(), addr, is_store ? 2'(round + c) : 2'd3, 5'(9 + c), bench_random.next64());
        step_edge(what, c);
      end
      drain(3000);
      misses = 1 + int'(y_target == REPLAY_OWN) + int'(z_target == REPLAY_OWN);
      delta_expect(REG_MISSES, miss0, misses, what);

      load(next_tag(), x, 2'd3, 0, 5'd12);
      load(next_tag(), y, 2'd3, 0, 5'd13);
      load(next_tag(), z, 2'd3, 0, 5'd14);
      drain(500);
    end
    check_counters("replay_miss");
    check_final_registers();
  endtask

  // ================================================================
  // CORE RESET ALONE
  // ================================================================
  task automatic ahb_until_okay(logic [11:0] addr, output logic [31:0] data, input int limit);
    int resp;
    int tries;
    tries = 0;
    do begin
      u_ahb.read(addr, data, resp);
      tries++;
    end while (resp != RESP_OKAY && tries < limit);
    if (resp != RESP_OKAY)
      fail($sformatf("AHB still answers ERROR after %0d reads once the core side is ready", limit));
    tick();
  endtask

  // Reads from the first hclk cycle after the readies rise. ERROR is allowed
  // only for an address phase within four hclk cycles of the rise.
  task automatic read_after_core_ready(logic [11:0] addr, logic [31:0] expected, string what);
    int id;
    int resp;
    int tries;
    logic [31:0] data;
    while (!core_ready)
      tick();
    tries = 0;
    do begin
      id = u_ahb.post(1'b0, addr, '0, 3'd2, 2'b10);
      u_ahb.wait_done(id, resp, data);
      tries++;
      if (resp == RESP_OKAY && data != expected)
        fail($sformatf("%s: register %h reads %h after the core reset, expected %h", what, addr, data, expected));
      if (resp != RESP_OKAY && u_ahb.addr_time[id] > ready_time + 5 * HCLK_NS)
        fail($sformatf("%s: response %0d for an address phase %0.1f ns after win_ready rose", what, resp,
                       u_ahb.addr_time[id] - ready_time));
    end while (resp != RESP_OKAY && tries < 10);
    tick();
  endtask

  // First cycle after the readies rise: a load, then a store and its read-back
  task automatic first_access_after_reset();
    logic [63:0] a;
    logic [63:0] value;
    a = addr_of(1, 12, 3);
    value = bench_random.next64();
    iss_valid = 1;
    iss_tag = next_tag();
    iss_store = 0;
    iss_base = a;
    iss_offset = 0;
    iss_size = 3;
    iss_signed = 0;
    iss_dst = 5'd30;
    while (!core_ready_rose)
      tick();
    tick();
    if (!iss_captured)
      fail("load presented in the first cycle after the readies rose was not captured");
    iss_valid = 0;
    store(next_tag(), a, 2'd3, value);
    load(next_tag(), a, 2'd3, 0, 5'd31);
    drain(3000);
  endtask

  task automatic reset_during(string what);
    logic [31:0] data;
    int resp;
    core_reset(6);
    u_ahb.read(REG_LOADS, data, resp);
    if (!core_ready && resp != RESP_ERROR)
      fail($sformatf("AHB read during the core sweep (%s) answered %0d, expected ERROR", what, resp));
    first_access_after_reset();
    ahb_until_okay(REG_CTRL, data, 20);
    if (data != 32'h3)
      fail($sformatf("CTRL reads %h after a core reset (%s)", data, what));
    check_counters($sformatf("after a core reset (%s)", what));
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    int resp;

    u_l2.vic_ready_mode = 1;
    u_l2.stray_percent = 0;
    traffic_sets = '{12, 20};
    traffic_settings(7, 45, 3, 50);

    // Mid-traffic with a miss outstanding and AHB reads going on
    background_on = 1;
    fork
      ahb_background();
    join_none
    prog.delete();
    traffic_prologue();
    make_traffic(3000);
    engine_start();
    ticks(300);
    while (u_l2.outstanding == 0)
      tick();
    ticks(2);
    background_on = 0;
    core_reset(6);
    u_ahb.idle(4);
    first_access_after_reset();
    ahb_until_okay(REG_CTRL, data, 20);
    if (data != 32'h3)
      fail($sformatf("CTRL reads %h after a core reset", data));
    check_counters("after a core reset with a miss outstanding");

    // Partly sent victim
    u_l2.vic_ready_mode = 1;
    prog.delete();
    traffic_prologue();
    make_traffic(3000);
    engine_start();
    begin
      int waited;
      waited = 0;
      while (!u_l2.victim_partial && waited < 20000) begin
        tick();
        waited++;
      end
      if (!u_l2.victim_partial)
        fail("no victim transfer seen to reset into");
    end
    reset_during("partly sent victim");

    // Inside the AHB request window
    for (int delay = 0; delay < 6; delay++) begin
      int id;
      logic [31:0] unused;
      ahb_write(REG_PARITY, 32'h11);
      id = u_ahb.post(1'b1, REG_CTRL, 32'h0, 3'd2, 2'b10);
      while (!u_ahb.data_valid)
        tick();
      ticks(delay * 2);
      core_reset(6);
      u_ahb.wait_done(id, resp, unused);
      if (resp == RESP_LOST)
        fail("AHB access lost in a core reset");
      first_access_after_reset();
      ahb_until_okay(REG_CTRL, data, 20);
      if (data != 32'h3)
        fail($sformatf("CTRL reads %h after a core reset inside the request window", data));
      ahb_expect(REG_PARITY, 32'h0, "PARITY after a core reset");
    end

    // After odd and even numbers of accesses, the last one a counter write
    for (int count = 1; count <= 4; count++) begin
      for (int n = 0; n < count - 1; n++)
        ahb_expect(REG_CTRL, 32'h3, "CTRL before a core reset");
      ahb_write(REG_LOADS, 32'h1234_0000 + 32'(count));
      counter_offset[REG_LOADS] = 32'h1234_0000 + 32'(count) - loads_captured;
      u_ahb.idle(3);
      reset_during($sformatf("after %0d accesses", count));
    end

    // M2 case a: rst_n alone from the address phase of a read of PARITY on,
    // through the time its acknowledge is on its way
    for (int delay = 0; delay <= 12; delay++) begin
      int id;
      ahb_write(REG_PARITY, 32'd5);
      ahb_write(REG_EARLY_FAIL, 32'd9);
      id = u_ahb.post(1'b0, REG_PARITY, '0, 3'd2, 2'b10);
      while (!u_ahb.data_valid)
        tick();
      ticks(delay);
      core_reset(4);
      u_ahb.wait_done(id, resp, data);
      if (resp == RESP_LOST || (resp == RESP_OKAY && data != 32'd5))
        fail($sformatf("M2: read of PARITY cut by rst_n %0d cycles into its data phase: response %0d, data %h",
                       delay, resp, data));
      read_after_core_ready(REG_EARLY_FAIL, 32'd0, $sformatf("M2 case a, delay %0d", delay));
    end

    // M2 case b: rst_n alone with a write of CTRL posted in the same cycle
    // or one cycle later. The write and every access up to the rise of the
    // readies get ERROR, and CTRL keeps its reset value.
    for (int late = 0; late < 2; late++) begin
      int id;
      logic [31:0] unused;
      engine_abort();
      rst_n = 0;
      if (late)
        tick();
      id = u_ahb.post(1'b1, REG_CTRL, 32'h1, 3'd2, 2'b10);
      ticks(4 - late);
      rst_n = 1;
      u_ahb.wait_done(id, resp, unused);
      if (resp != RESP_ERROR)
        fail($sformatf("M2: write of CTRL posted as rst_n fell answered %0d, expected ERROR", resp));
      while (!core_ready) begin
        id = u_ahb.post(1'b0, REG_CTRL, '0, 3'd2, 2'b10);
        u_ahb.wait_done(id, resp, data);
        if (resp == RESP_LOST || (resp == RESP_OKAY && (!core_ready || u_ahb.addr_time[id] + HCLK_NS < ready_time)))
          fail($sformatf("M2: access during the core reset or sweep answered %0d", resp));
      end
      read_after_core_ready(REG_CTRL, 32'h3, "M2 case b");
      ticks(100);
      ahb_expect(REG_CTRL, 32'h3, "M2 case b, later");
    end

    // M3: rst_n alone with a miss outstanding and no fill beat yet. The old
    // answer's beats come after the sweep, ahead of the new request for the
    // same line.
    begin
      logic [63:0] x;
      int held0;
      int strays0;
      int victims0;
      bit written_back;
      x = addr_of(2, 46, 0);
      u_l2.miss_ready_mode = 0;
      u_l2.fill_delay_min = 12;
      u_l2.fill_delay_max = 12;
      u_l2.fill_gap_min = 5;
      u_l2.fill_gap_max = 5;
      u_l2.stray_percent = 0;
      drain(2000);
      held0 = u_l2.held_requests;
      load(next_tag(), x, 2'd3, 0, 5'd28);
      while (!miss_taken)
        tick();
      tick();
      strays0 = u_l2.strays;
      core_reset(4);
      while (!core_ready)
        tick();
      load(next_tag(), x, 2'd3, 0, 5'd28);
      drain(3000);
      if (u_l2.strays - strays0 != 4)
        fail($sformatf("M3: %0d beats of the old answer accepted after the reset, expected 4", u_l2.strays - strays0));
      if (u_l2.held_requests == held0)
        fail("M3: the new request for the line never waited behind the old answer");
      u_l2.fill_delay_min = 3;
      u_l2.fill_delay_max = 12;
      u_l2.fill_gap_min = 0;
      u_l2.fill_gap_max = 2;
      u_l2.miss_ready_mode = 1;

      victims0 = u_l2.victim_lines.size();
      store(next_tag(), x, 2'd3, 64'hC3C3_0000_0000_0003);
      written_back = 0;
      for (int r = 3; r < 12 && !written_back; r++) begin
        load(next_tag(), addr_of(r, 46, 0), 2'd3, 0, 5'd29);
        drain(3000);
        while (u_l2.victim_partial || vic_valid)
          tick();
        for (int i = victims0; i < u_l2.victim_lines.size(); i++)
          if (u_l2.victim_lines[i] == x[35:6])
            written_back = 1;
      end
      if (!written_back)
        fail("M3: the stored line was not written back after nine other lines of its set");
      load(next_tag(), x, 2'd3, 0, 5'd30);
      drain(3000);
    end

    // Traffic after it all
    u_l2.stray_percent = 3;
    traffic_sets = '{12, 20, 33};
    traffic(600, 60000);
    check_counters("reset_core end");
    check_final_registers();
  endtask

  // ================================================================
  // AHB RESET ALONE
  // ================================================================
  task automatic test_reset_ahb();
    logic [31:0] data;
    logic [31:0] ctrl_value;
    int resp;
    int id_read;
    int id_write;
    logic [31:0] unused;

    // Core traffic runs throughout
    traffic_sets = '{5, 6, 7};
    traffic_settings(5, 30, 3, 50);
    prog.delete();
    traffic_prologue();
    make_traffic(9000);
    engine_start();

    // Inside the request window of a write and of a read
    for (int delay = 0; delay < 8; delay++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] next_value;
      old_value = 32'h100 + 32'(delay);
      new_value = 32'h200 + 32'(delay);
      next_value = 32'h300 + 32'(delay);
      ahb_write(REG_PARITY, old_value);
      if (delay % 2 == 0)
        id_write = u_ahb.post(1'b1, REG_PARITY, new_value, 3'd2, 2'b10);
      else
        id_write = u_ahb.post(1'b0, REG_PARITY, '0, 3'd2, 2'b10);
      @(posedge hclk);
      while (!u_ahb.data_valid)
        @(posedge hclk);
      u_ahb.idle(delay);
      u_ahb.pulse_reset(4);
      id_read = u_ahb.post(1'b0, REG_PARITY, '0, 3'd2, 2'b10);
      id_write = u_ahb.post(1'b1, REG_PARITY, next_value, 3'd2, 2'b10);
      u_ahb.wait_done(id_read, resp, data);
      if (resp != RESP_OKAY)
        fail($sformatf("first read after hresetn answered %0d", resp));
      else if (data != old_value && !(delay % 2 == 0 && data == new_value))
        fail($sformatf("read after hresetn gives %h, expected %h or the interrupted write %h",
                       data, old_value, new_value));
      u_ahb.wait_done(id_write, resp, unused);
      if (resp != RESP_OKAY)
        fail($sformatf("first write after hresetn answered %0d", resp));
      ahb_expect(REG_PARITY, next_value, "write in the first cycle after hresetn");
    end

    // After odd and even numbers of accesses
    for (int count = 1; count <= 4; count++) begin
      ctrl_value = (count % 2 == 0) ? 32'h3 : 32'h1;
      for (int n = 0; n < count - 1; n++)
        ahb_read(REG_STATUS, data);
      ahb_write(REG_CTRL, ctrl_value);
      u_ahb.idle(2);
      u_ahb.pulse_reset(4 + count);
      id_read = u_ahb.post(1'b0, REG_CTRL, '0, 3'd2, 2'b10);
      id_write = u_ahb.post(1'b1, REG_PARITY, 32'h400 + 32'(count), 3'd2, 2'b10);
      u_ahb.wait_done(id_read, resp, data);
      if (resp != RESP_OKAY || data != ctrl_value)
        fail($sformatf("CTRL after hresetn following %0d accesses: response %0d, value %h, expected %h",
                       count, resp, data, ctrl_value));
      u_ahb.wait_done(id_write, resp, unused);
      ahb_expect(REG_PARITY, 32'h400 + 32'(count), "write after hresetn");
    end
    ahb_write(REG_CTRL, 32'h3);

    while (!engine_done)
      tick();
    engine_on = 0;
    drain(6000);

    // M1: hresetn alone 1 to 8 hclk cycles after the address phase of a read
    // of PARITY, then a read of EARLY_FAIL in the first cycle after it
    for (int delay = 1; delay <= 8; delay++) begin
      int id_cut;
      ahb_write(REG_PARITY, 32'd5);
      ahb_write(REG_EARLY_FAIL, 32'd9);
      id_cut = u_ahb.post(1'b0, REG_PARITY, '0, 3'd2, 2'b10);
      u_ahb.reset_after(id_cut, delay, 4);
      id_read = u_ahb.post(1'b0, REG_EARLY_FAIL, '0, 3'd2, 2'b10);
      u_ahb.wait_done(id_cut, resp, data);
      if (resp == RESP_ERROR || (resp == RESP_OKAY && data != 32'd5))
        fail($sformatf("M1: read of PARITY cut %0d hclk after its address phase: response %0d, data %h",
                       delay, resp, data));
      u_ahb.wait_done(id_read, resp, data);
      if (resp != RESP_OKAY || data != 32'd9)
        fail($sformatf("M1: read of EARLY_FAIL after hresetn %0d hclk into a read of PARITY: response %0d, data %h",
                       delay, resp, data));
      if (u_ahb.done_hcycle[id_read] - u_ahb.release_hcycle < 8)
        fail($sformatf("M1: read after hresetn ended %0d hclk cycles after the release, within the quiet period",
                       u_ahb.done_hcycle[id_read] - u_ahb.release_hcycle));
    end
    tick();
    check_counters("reset_ahb");
    check_final_registers();
  endtask

  // ================================================================
  // AHB REGISTERS AND COUNTERS
  // ================================================================
  task automatic test_ahb();
    logic [31:0] data0;
    logic [31:0] data1;
    int resp0;
    int resp1;
    logic [11:0] counters [9];
    logic [11:0] unmapped [5];
    int id;
    logic [31:0] unused;

    counters = '{REG_LOADS, REG_STORES, REG_MISSES, REG_VICTIMS, REG_EARLY_ALLOC,
                 REG_EARLY_VALID, REG_EARLY_FAIL, REG_PRED_DROP, REG_PARITY};
    unmapped = '{12'h008, 12'h00C, 12'h034, 12'h800, 12'hFFC};

    // Reset values
    ahb_expect(REG_CTRL, 32'h3, "reset value");
    ahb_expect(REG_STATUS, 32'h0, "reset value");
    foreach (counters[i])
      ahb_expect(counters[i], 32'h0, "reset value");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, "unmapped address");
    end

    // Sizes and alignments that get ERROR, with no effect
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      id = u_ahb.post(1'b1, REG_PARITY, 32'h77, 3'(size), 2'b10);
      u_ahb.wait_done(id, resp0, unused);
      if (resp0 != RESP_ERROR)
        fail($sformatf("write of size %0d answered %0d, expected ERROR", size, resp0));
      id = u_ahb.post(1'b0, REG_CTRL, '0, 3'(size), 2'b10);
      u_ahb.wait_done(id, resp0, unused);
      if (resp0 != RESP_ERROR)
        fail($sformatf("read of size %0d answered %0d, expected ERROR", size, resp0));
    end
    for (int offset = 1; offset < 4; offset++) begin
      id = u_ahb.post(1'b1, REG_PARITY + 12'(offset), 32'h77, 3'd2, 2'b10);
      u_ahb.wait_done(id, resp0, unused);
      if (resp0 != RESP_ERROR)
        fail($sformatf("write at offset %0d answered %0d, expected ERROR", offset, resp0));
    end
    ahb_expect(REG_PARITY, 32'h0, "after refused writes");

    // BUSY and IDLE with hsel high take no access
    id = u_ahb.post(1'b1, REG_PARITY, 32'h99, 3'd2, 2'b01);
    id = u_ahb.post(1'b1, REG_PARITY, 32'h99, 3'd2, 2'b00);
    u_ahb.wait_done(id, resp0, unused);
    ahb_expect(REG_PARITY, 32'h0, "after BUSY and IDLE");

    // Write and read back every counter
    foreach (counters[i]) begin
      ahb_write(counters[i], 32'hFFFF_FFFF);
      ahb_expect(counters[i], 32'hFFFF_FFFF, "written counter");
      ahb_write(counters[i], 32'h5A5A_A5A5 ^ 32'(i));
      ahb_expect(counters[i], 32'h5A5A_A5A5 ^ 32'(i), "written counter");
      ahb_write(counters[i], 32'h0);
    end

    // CTRL bits
    for (int value = 0; value < 4; value++) begin
      ahb_write(REG_CTRL, 32'(value));
      ahb_expect(REG_CTRL, 32'(value), "CTRL");
    end
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_expect(REG_STATUS, 32'h0, "STATUS after writing ones with no error");

    // Back-to-back reads, and reads after idle
    for (int n = 0; n < 10; n++) begin
      u_ahb.read_pair(REG_CTRL, REG_STATUS, data0, data1, resp0, resp1);
      if (resp0 != RESP_OKAY || resp1 != RESP_OKAY || data0 != 32'h3 || data1 != 32'h0)
        fail($sformatf("back-to-back reads: %h (%0d) %h (%0d)", data0, resp0, data1, resp1));
      u_ahb.idle(n);
    end

    // Counters against the traffic
    traffic_sets = '{2, 40};
    for (int n = 0; n < 16; n++)
      train(35'(24'h800 + n * 2));
    traffic_settings(7, 40, 4, 80);
    win_ahead_min = 4;
    win_ahead_max = 12;
    traffic(600, 60000);
    check_counters("counters after traffic");
    for (int n = 0; n < 4; n++) begin
      u_ahb.read_pair(REG_LOADS, REG_STORES, data0, data1, resp0, resp1);
      if (data0 != 32'(loads_captured) || data1 != 32'(stores_captured))
        fail($sformatf("back-to-back counter reads %0d %0d, expected %0d %0d",
                       data0, data1, loads_captured, stores_captured));
    end

    // Counter wrap
    ahb_write(REG_LOADS, 32'hFFFF_FFFE);
    ahb_write(REG_STORES, 32'hFFFF_FFFF);
    for (int n = 0; n < 3; n++)
      load(next_tag(), addr_of(0, 2, n), 2'd3, 0, 5'd8);
    store(next_tag(), addr_of(0, 2, 7), 2'd3, 64'h1);
    drain(1000);
    ahb_expect(REG_LOADS, 32'h1, "LOADS after wrapping");
    ahb_expect(REG_STORES, 32'h0, "STORES after wrapping");
    counter_offset[REG_LOADS] = 1 - loads_captured;
    counter_offset[REG_STORES] = 0 - stores_captured;

    // Counter written while its events stream
    begin
      int count_before;
      int count_after;
      int value;
      prog.delete();
      traffic_prologue();
      for (int n = 0; n < 400; n++) begin
        op_t op;
        op = blank_op(OP_LOAD);
        op.base_reg = 5'd1;
        op.offset = 12'(line_address(0, 2, n % 8)[35:0] - region_base(0)[35:0]);
        op.size = 3;
        op.dst = 5'd9;
        op.tag = next_tag();
        prog.push_back(op);
      end
      engine_start();
      ticks(50);
      count_before = loads_captured;
      ahb_write(REG_LOADS, 32'h1000_0000);
      count_after = loads_captured;
      while (!engine_done)
        tick();
      engine_on = 0;
      drain(1000);
      read_counter(REG_LOADS, value);
      if (value < 32'h1000_0000 + loads_captured - count_after || value > 32'h1000_0000 + loads_captured - count_before)
        fail($sformatf("LOADS written during loads reads %h", value));
      counter_offset[REG_LOADS] = value - loads_captured;
    end

    // Predictor drops: window loads hold the port, reports pile up
    begin
      int drop0;
      int drops;
      read_counter(REG_PRED_DROP, drop0);
      for (int n = 0; n < 40; n++) begin
        win_valid = 1;
        win_tag = next_tag();
        win_pc = 35'(24'h3000 + n * 2);
        win_base_reg = 1;
        win_base = addr_of(0, 2, 0);
        win_offset = 0;
        win_size = 3;
        win_signed = 0;
        trn_valid = 1;
        trn_pc = 35'(24'h4000 + n * 2);
        tick();
      end
      win_valid = 0;
      trn_valid = 0;
      flush_pulse();
      ticks(20);
      read_counter(REG_PRED_DROP, drops);
      drops -= drop0;
      if (drops < 30 || drops > 40)
        fail($sformatf("PRED_DROP rose by %0d for 40 reports against 40 window loads", drops));
    end

    check_counters("ahb end");
    check_final_registers();
  endtask

  // ================================================================
  // DR-9 TAG PARITY
  // ================================================================
  task automatic arm_parity();
    logic [31:0] ctrl;
    ahb_write(REG_CTRL, CTRL_EARLY_EN | CTRL_TRAIN_EN | CTRL_PAR_INJ);
    ahb_read(REG_CTRL, ctrl);
    if (ctrl != (CTRL_EARLY_EN | CTRL_TRAIN_EN | CTRL_PAR_INJ))
      fail($sformatf("CTRL reads %h with PAR_INJ armed and no tag write", ctrl));
  endtask

  task automatic wait_parity_used();
    logic [31:0] ctrl;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_CTRL, ctrl);
      polls++;
    end while (ctrl[3] && polls < 20);
    if (ctrl[3])
      fail("CTRL.PAR_INJ still armed after the tag write");
  endtask

  task automatic parity_counts(int expected_errors, string what);
    logic [31:0] status;
    ahb_expect(REG_PARITY, 32'(expected_errors), what);
    ahb_read(REG_STATUS, status);
    if (status[0] != (expected_errors != 0))
      fail($sformatf("%s: STATUS.PARITY_ERR reads %b", what, status[0]));
  endtask

  task automatic test_parity();
    int misses0;
    int errors;
    logic [63:0] a;
    logic [63:0] b;
    int victims0;

    errors = 0;

    // Clean line, hitting way. The fill takes the bad parity and the
    // replay of the missing load finds it, so the line is fetched twice.
    a = addr_of(0, 40, 0);
    arm_parity();
    read_counter(REG_MISSES, misses0);
    load(next_tag(), a, 2'd3, 0, 5'd8);
    drain(2000);
    wait_parity_used();
    errors++;
    parity_counts(errors, "clean line, hitting way");
    delta_expect(REG_MISSES, misses0, 2, "fill with bad parity, then the refetch");
    read_counter(REG_MISSES, misses0);
    load(next_tag(), a + 64'd8, 2'd3, 0, 5'd9);
    drain(2000);
    delta_expect(REG_MISSES, misses0, 0, "hit after the refetch");
    ahb_write(REG_STATUS, 32'h0);
    parity_counts(errors, "STATUS after writing zero");
    ahb_write(REG_STATUS, 32'h1);
    ahb_expect(REG_STATUS, 32'h0, "STATUS after write one to clear");

    // Dirty line, hitting way: the store is lost
    a = addr_of(2, 42, 0);
    load(next_tag(), a, 2'd3, 0, 5'd8);
    drain(2000);
    arm_parity();
    victims0 = u_l2.victims;
    store(next_tag(), a + 64'd8, 2'd3, 64'hBAD0_BAD0_BAD0_BAD0);
    drain(2000);
    wait_parity_used();
    arch_forget_line(a[35:6]);
    read_counter(REG_MISSES, misses0);
    load(next_tag(), a + 64'd8, 2'd3, 0, 5'd12);
    drain(2000);
    errors++;
    parity_counts(errors, "dirty line, hitting way");
    delta_expect(REG_MISSES, misses0, 1, "refetch of the dirty line");
    if (u_l2.victims != victims0)
      fail("a line with a tag parity error was written back");
    ahb_write(REG_STATUS, 32'h1);

    // Dirty line, other way: the error is found by a hit beside it
    a = addr_of(3, 43, 0);
    b = addr_of(4, 43, 0);
    load(next_tag(), a, 2'd3, 0, 5'd8);
    load(next_tag(), b, 2'd3, 0, 5'd8);
    drain(2000);
    arm_parity();
    store(next_tag(), a + 64'd16, 2'd2, 64'h0000_0000_DEAD_0001);
    drain(2000);
    wait_parity_used();
    arch_forget_line(a[35:6]);
    victims0 = u_l2.victims;
    read_counter(REG_MISSES, misses0);
    load(next_tag(), b + 64'd8, 2'd3, 0, 5'd13);
    drain(2000);
    errors++;
    parity_counts(errors, "dirty line, other way");
    delta_expect(REG_MISSES, misses0, 0, "hit beside a bad way");
    load(next_tag(), a + 64'd16, 2'd3, 0, 5'd14);
    drain(2000);
    delta_expect(REG_MISSES, misses0, 1, "reload of the invalidated line");
    if (u_l2.victims != victims0)
      fail("a line with a tag parity error was written back");

    // The victim invalidation takes the bad parity: its way is invalid, so
    // no error is found and the fill writes good parity
    for (int r = 0; r < 4; r++)
      store(next_tag(), addr_of(r, 44, r), 2'd3, bench_random.next64());
    drain(3000);
    arm_parity();
    load(next_tag(), addr_of(5, 44, 0), 2'd3, 0, 5'd15);
    drain(3000);
    wait_parity_used();
    parity_counts(errors, "bad parity on an invalidated victim way");
    for (int r = 0; r < 6; r++)
      load(next_tag(), addr_of(r, 44, r), 2'd3, 0, 5'(16 + r));
    drain(3000);
    parity_counts(errors, "set reloaded after the victim");

    // Loads and stores to those sets afterwards
    ahb_write(REG_CTRL, 32'h3);
    traffic_sets = '{40, 41, 42, 43, 44};
    traffic_settings(7, 40, 0, 0);
    traffic(600, 60000);
    begin
      int count;
      read_counter(REG_PARITY, count);
      if (count < errors)
        fail($sformatf("PARITY reads %0d after %0d injected errors", count, errors));
    end
    check_counters("parity");
    check_final_registers();
  endtask

  // ================================================================
  // DIRECTED SEQUENCES
  // ================================================================
  function automatic void set_issue(bit store, logic [5:0] tag, logic [63:0] addr, logic [1:0] size,
                                    logic [4:0] dst, logic [63:0] data);
    iss_valid = 1;
    iss_tag = tag;
    iss_store = store;
    iss_base = addr;
    iss_offset = 0;
    iss_size = size;
    iss_signed = 0;
    iss_dst = dst;
    iss_data = data;
    next_expect_port = EXPECT_ANY;
    next_expect_latency = 0;
  endfunction

  // One edge of a sequence: every transfer presented for it must be taken
  task automatic step_edge(string what, int edge_number);
    tick();
    if ((win_valid && !win_captured) || (iss_valid && !iss_captured))
      fail($sformatf("%s: transfer at edge n+%0d not taken", what, edge_number));
    win_valid = 0;
    iss_valid = 0;
    win_flush = 0;
  endtask

  // ================================================================
  // PRECISE FAULTS
  // ================================================================
  // The scoreboard discards by the rule alone. The sequences place the
  // younger ops and the flushes around it.
  task automatic test_precise();
    logic [63:0] a;
    logic [63:0] b;
    logic [5:0] t;
    longint n;
    int alloc0;
    int valid0;
    int lead;
    bit covered [3];
    string what;

    for (int r = 0; r < 4; r++)
      for (int s = 56; s < 60; s++)
        load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd8);
    drain(4000);
    train_and_wait(case_pc(20));

    // Store that hits, one to four edges behind a misaligned load, and a
    // load of its doubleword right behind it
    for (int k = 1; k <= 4; k++) begin
      what = $sformatf("store %0d edges behind a misaligned load", k);
      a = addr_of(0, 56, k);
      for (int c = 0; c <= k + 1; c++) begin
        if (c == 0)
          set_issue(0, next_tag(), addr_of(1, 56, 0) + 64'd1, 2'd1, 5'd8, '0);
        else if (c == k)
          set_issue(1, next_tag(), a, 2'd3, 5'd0, bench_random.next64());
        else if (c == k + 1)
          set_issue(0, next_tag(), a, 2'd3, 5'd9, '0);
        step_edge(what, c);
      end
      fault_flush();
      load(next_tag(), a, 2'd3, 0, 5'd10);
      drain(500);
    end

    // Validated load x5 = [x5] one to four edges behind a misaligned load
    read_counter(REG_EARLY_VALID, valid0);
    for (int k = 1; k <= 4; k++) begin
      what = $sformatf("validated load %0d edges behind a misaligned load", k);
      a = addr_of(2, 57, k);
      write_reg(0, 5'd5, a);
      ticks(3);
      read_counter(REG_EARLY_ALLOC, alloc0);
      t = next_tag();
      window(t, case_pc(20), 5'd5, a, 12'd0, 2'd3, 0);
      ticks(16);
      delta_expect(REG_EARLY_ALLOC, alloc0, 1, what);
      for (int c = 0; c <= k; c++) begin
        if (c == 0)
          set_issue(0, next_tag(), addr_of(3, 57, 0) + 64'd2, 2'd2, 5'd11, '0);
        else if (c == k)
          set_issue(0, t, a, 2'd3, 5'd5, '0);
        step_edge(what, c);
      end
      fault_flush();
      issue(0, t, a, 12'd0, 2'd3, 0, 5'd5, '0, EXPECT_RES, 0);
      drain(500);
    end
    delta_expect(REG_EARLY_VALID, valid0, 0, "validated loads behind a misaligned load");

    // Hit, a second misaligned op, a store and a load of its doubleword,
    // and a load that would miss
    what = "younger ops of every kind";
    a = addr_of(1, 58, 1);
    for (int c = 0; c <= 5; c++) begin
      case (c)
        0: set_issue(0, next_tag(), addr_of(0, 58, 0) + 64'd4, 2'd3, 5'd12, '0);
        1: set_issue(0, next_tag(), addr_of(2, 58, 3), 2'd3, 5'd13, '0);
        2: set_issue(0, next_tag(), addr_of(2, 58, 0) + 64'd1, 2'd1, 5'd14, '0);
        3: set_issue(1, next_tag(), a, 2'd3, 5'd0, bench_random.next64());
        4: set_issue(0, next_tag(), a, 2'd2, 5'd15, '0);
        default: set_issue(0, next_tag(), addr_of(5, 58, 0), 2'd3, 5'd16, '0);
      endcase
      step_edge(what, c);
    end
    fault_flush();
    load(next_tag(), a, 2'd3, 0, 5'd17);
    load(next_tag(), addr_of(5, 58, 0), 2'd3, 0, 5'd18);
    drain(3000);

    // One win_flush 1 to 10 edges after a misaligned load, loads at every
    // edge. Those up to the edge at which the fault is in the res_ register
    // do not end the discarding.
    covered = '{0, 0, 0};
    for (int d = 1; d <= 10; d++) begin
      what = $sformatf("win_flush %0d edges after a misaligned load", d);
      for (int c = 0; c <= 12; c++) begin
        if (c == 0)
          set_issue(0, next_tag(), addr_of(3, 58, 2) + 64'd2, 2'd2, 5'd17, '0);
        else
          set_issue(0, next_tag(), addr_of(c % 4, 59, c % 8), 2'd3, 5'(18 + c % 8), '0);
        if (c == d)
          win_flush = 1;
        step_edge(what, c);
        if (c == 0)
          n = cycle;
      end
      if (discarding)
        fault_flush();
      drain(500);
      lead = int'(fault_out_cycle - n);
      covered[d < lead ? 0 : (d == lead ? 1 : 2)] = 1;
    end
    if (!covered[0] || !covered[1] || !covered[2])
      fail($sformatf("win_flush before, at and after the fault edge not all reached (%b %b %b)",
                     covered[0], covered[1], covered[2]));

    // win_flush held high from the edge after a misaligned load
    what = "win_flush held high behind a misaligned load";
    for (int c = 0; c <= 12; c++) begin
      if (c == 0)
        set_issue(0, next_tag(), addr_of(0, 59, 5) + 64'd1, 2'd3, 5'd26, '0);
      else
        set_issue(0, next_tag(), addr_of(c % 4, 59, (c + 3) % 8), 2'd3, 5'(18 + c % 8), '0);
      win_flush = c > 0;
      step_edge(what, c);
    end
    if (discarding)
      fault_flush();
    drain(500);

    // Load at the edge of the ending win_flush, then the new path
    what = "load at the edge of the ending win_flush";
    issue(0, next_tag(), addr_of(0, 59, 1) + 64'd1, 12'd0, 2'd1, 0, 5'd8, '0, EXPECT_RES, 0);
    begin
      int waited;
      waited = 0;
      while (!fault_out && waited < 200) begin
        tick();
        waited++;
      end
    end
    set_issue(0, next_tag(), addr_of(1, 59, 1), 2'd3, 5'd9, '0);
    win_flush = 1;
    step_edge(what, 0);
    set_issue(0, next_tag(), addr_of(2, 59, 1), 2'd3, 5'd10, '0);
    next_expect_port = EXPECT_RES;
    next_expect_latency = 5;
    step_edge(what, 1);
    early_pair(next_tag(), case_pc(20), addr_of(3, 59, 3), 2'd3, 0, 5'd11, 16, EXPECT_EARLY);
    drain(500);

    // An older miss replays the misaligned op, a load and then a store
    for (int v = 0; v < 2; v++) begin
      a = addr_of(0, 56, 6);
      b = addr_of(6 + v, 56, 0);
      load(next_tag(), b, 2'd3, 0, 5'd20);
      if (v == 0)
        issue(0, next_tag(), addr_of(1, 56, 3) + 64'd4, 12'd0, 2'd3, 0, 5'd21, '0, EXPECT_RES, 0);
      else
        issue(1, next_tag(), addr_of(1, 56, 3) + 64'd2, 12'd0, 2'd2, 0, 5'd0, bench_random.next64(), EXPECT_RES, 0);
      store(next_tag(), a, 2'd3, bench_random.next64());
      load(next_tag(), a, 2'd3, 0, 5'd22);
      fault_flush();
      load(next_tag(), a, 2'd3, 0, 5'd23);
      drain(3000);
    end

    // Misaligned store as the faulting op
    what = "ops behind a misaligned store";
    a = addr_of(2, 56, 3);
    b = addr_of(2, 56, 4);
    for (int c = 0; c <= 2; c++) begin
      case (c)
        0: set_issue(1, next_tag(), a + 64'd2, 2'd2, 5'd0, bench_random.next64());
        1: set_issue(1, next_tag(), b, 2'd3, 5'd0, bench_random.next64());
        default: set_issue(0, next_tag(), b, 2'd3, 5'd24, '0);
      endcase
      step_edge(what, c);
    end
    fault_flush();
    load(next_tag(), a, 2'd3, 0, 5'd25);
    load(next_tag(), b, 2'd3, 0, 5'd26);
    drain(500);

    check_counters("precise");
    check_final_registers();
  endtask

  // ================================================================
  // MISALIGNED STORE
  // ================================================================
  // Each line is taken absent, clean, with the doubleword in the store
  // buffer, and dirty. iss_dst and iss_data are not zero, res_dst and
  // res_data must be.
  task automatic test_fault_store();
    logic [63:0] base;
    logic [11:0] offset;
    logic [1:0]  size;
    int miss0;
    int victims0;
    string what;
    string states [4];

    states = '{"absent", "clean", "in the store buffer", "dirty"};
    for (int form = 0; form < 3; form++) begin
      base = 64'h1000 * 64'(form + 1);
      size = form == 0 ? 2'd2 : (form == 1 ? 2'd1 : 2'd3);
      offset = form == 0 ? 12'd6 : (form == 1 ? 12'd7 : 12'd4);
      for (int state = 0; state < 4; state++) begin
        what = $sformatf("misaligned store of %0d bytes at %h + %0d, line %s", 1 << size, base, offset, states[state]);
        if (state == 3) begin
          store(next_tag(), base + 64'd8, 2'd3, bench_random.next64());
          ticks(30);
        end
        read_counter(REG_MISSES, miss0);
        if (state == 2)
          store(next_tag(), base, 2'd3, bench_random.next64());
        issue(1, next_tag(), base, offset, size, 0, 5'd21, 64'hFFFF_FFFF_FFFF_FFFF, EXPECT_RES, 0);
        fault_flush();
        drain(200);
        delta_expect(REG_MISSES, miss0, 0, what);
        load(next_tag(), base, 2'd3, 0, 5'd22);
        load(next_tag(), base + 64'd8, 2'd3, 0, 5'd23);
        drain(3000);
      end
    end

    // A clean line must not be written back once evicted
    base = 64'h5000;
    load(next_tag(), base, 2'd3, 0, 5'd24);
    drain(3000);
    victims0 = u_l2.victim_lines.size();
    issue(1, next_tag(), base, 12'd6, 2'd2, 0, 5'd25, 64'h0123_4567_89AB_CDEF, EXPECT_RES, 0);
    fault_flush();
    for (int k = 0; k < 8; k++)
      load(next_tag(), 64'h1000 * 64'(8 + k), 2'd3, 0, 5'd26);
    drain(3000);
    for (int i = victims0; i < u_l2.victim_lines.size(); i++)
      if (u_l2.victim_lines[i] == base[35:6])
        fail("clean line written back after a misaligned store to it");
    check_counters("fault_store");
    check_final_registers();
  endtask

  // ================================================================
  // TAG PARITY ERROR WITH A STORE IN THE BUFFER
  // ================================================================
  // PAR_INJ reaches the tag of a present line only through the drain of a
  // store into it while it is clean. Stores A and B hit clean line X at n
  // and n+1, so that A's drain writes the bad parity while B may still be
  // buffered, and a load of line Z in the set follows a few idle slots
  // later. Whichever slot the drains take and whichever op finds the error,
  // X must end invalid with no write-back, and both stores lost.
  task automatic test_parity_buffered();
    logic [63:0] x;
    logic [63:0] z;
    logic [31:0] errors0;
    logic [31:0] errors;
    int parity0;
    int miss0;
    int victims0;
    int found_rounds;
    string what;

    for (int r = 0; r < 4; r++)
      for (int s = 40; s < 42; s++)
        load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd8);
    drain(3000);

    // The replayed missing op finds the bad parity of its own fill while
    // younger ops wait behind it. In the last round all three are stores,
    // so the third also waits for store-buffer room.
    for (int round = 0; round < 4; round++) begin
      bit x_store;
      bit first_store;
      bit second_store;
      x_store = round == 3;
      first_store = round == 1 || round == 3;
      second_store = round >= 2;
      what = $sformatf("parity error of a replayed miss, round %0d", round);
      x = addr_of(6, 36 + round, 0);
      read_counter(REG_PARITY, parity0);
      arm_parity();
      if (x_store)
        store(next_tag(), x, 2'd3, bench_random.next64());
      else
        load(next_tag(), x, 2'd3, 0, 5'd9);
      if (first_store)
        store(next_tag(), addr_of(1, 40, 2), 2'd3, bench_random.next64());
      else
        load(next_tag(), addr_of(1, 40, 3), 2'd3, 0, 5'd10);
      if (second_store)
        store(next_tag(), addr_of(2, 41, 2), 2'd3, bench_random.next64());
      else
        load(next_tag(), addr_of(2, 41, 3), 2'd3, 0, 5'd11);
      drain(3000);
      wait_parity_used();
      delta_expect(REG_PARITY, parity0, 1, what);
      load(next_tag(), x, 2'd3, 0, 5'd12);
      load(next_tag(), addr_of(1, 40, 2), 2'd3, 0, 5'd13);
      load(next_tag(), addr_of(2, 41, 2), 2'd3, 0, 5'd14);
      drain(500);
    end

    found_rounds = 0;
    for (int round = 0; round < 16; round++) begin
      int s;
      int gap;
      bit z_hit;
      bit same_dword;
      bit found;
      s = 48 + round;
      gap = round % 4;
      z_hit = round / 4 % 2;
      same_dword = round / 8;
      what = $sformatf("tag parity error with a store buffered, gap %0d, Z %s, second store to the %s doubleword",
                       gap, z_hit ? "hits" : "misses", same_dword ? "same" : "next");
      x = addr_of(0, s, 0);
      z = addr_of(z_hit ? 1 : 5, s, 0);

      // Set full: X with Z and two other lines, or with three others when Z misses
      load(next_tag(), x, 2'd3, 0, 5'd8);
      for (int r = 1; r < 5; r++)
        if (r != (z_hit ? 4 : 1))
          load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd8);
      drain(3000);

      arm_parity();
      ahb_read(REG_PARITY, errors0);
      read_counter(REG_MISSES, miss0);
      victims0 = u_l2.victim_lines.size();
      for (int c = 0; c <= 1 + gap; c++) begin
        if (c == 0)
          set_issue(1, next_tag(), x + 64'd8, 2'd3, 5'd0, bench_random.next64());
        else if (c == 1)
          set_issue(1, next_tag(), x + (same_dword ? 64'd8 : 64'd16), 2'd2, 5'd0, bench_random.next64());
        step_edge(what, c);
      end
      load(next_tag(), addr_of(round % 4, 40, 5), 2'd3, 0, 5'd9);
      load(next_tag(), z, 2'd3, 0, 5'd10);
      for (int k = 0; k < 4; k++)
        load(next_tag(), addr_of(k, 41, k), 2'd3, 0, 5'(11 + k));
      drain(3000);
      wait_parity_used();
      ahb_read(REG_PARITY, errors);
      found = errors != errors0;

      // Found by Z or a filler: X misses next
      if (found) begin
        found_rounds++;
        arch_forget_line(x[35:6]);
        read_counter(REG_MISSES, miss0);
        load(next_tag(), x + 64'd8, 2'd3, 0, 5'd15);
        drain(3000);
        delta_expect(REG_MISSES, miss0, 1, $sformatf("%s: first access to X after the error", what));
      end

      // Evict the set. The first of these loads finds the error if no op did.
      for (int r = 8; r < 14; r++)
        load(next_tag(), addr_of(r, s, 3), 2'd3, 0, 5'd16);
      drain(3000);
      if (!found) begin
        ahb_read(REG_PARITY, errors);
        if (errors != errors0) begin
          found_rounds++;
          arch_forget_line(x[35:6]);
        end
      end
      if (errors != errors0)
        for (int i = victims0; i < u_l2.victim_lines.size(); i++)
          if (u_l2.victim_lines[i] == x[35:6])
            fail($sformatf("%s: line X written back after its tag parity error", what));
      for (int d = 0; d < 8; d++)
        load(next_tag(), x + 64'(8 * d), 2'd3, 0, 5'(17 + d));
      drain(3000);
    end
    if (found_rounds == 0)
      fail("no round found the tag parity error on line X");
    if (trace_on)
      $display("parity_buffered: error on X found in %0d of 16 rounds", found_rounds);
    check_counters("parity_buffered");
    check_final_registers();
  endtask

  // ================================================================
  // WIN_FLUSH AT THE END OF THE LOOKUP
  // ================================================================
  // A window load captured at w and win_flush at w to w+3. The tag then
  // comes back on an in-order load alone, which no entry may serve, or on a
  // new window load and its in-order copy, which must get exactly their
  // own data.
  task automatic test_flush_lookup();
    logic [5:0]  t;
    logic [5:0]  tags [3];
    logic [63:0] a;
    logic [63:0] b;
    int alloc0;
    int alloc1;
    int valid0;
    int extra;
    string what;

    for (int r = 0; r < 4; r++)
      for (int s = 60; s < 64; s++)
        load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd8);
    drain(4000);
    train_and_wait(case_pc(30));

    for (int d = 0; d <= 3; d++)
      for (int reuse = 0; reuse < 3; reuse++) begin
        what = $sformatf("win_flush at w+%0d, reuse %0d", d, reuse);
        t = next_tag();
        a = addr_of(0, 60 + reuse, d);
        b = addr_of(1, 60 + reuse, d + 4);
        read_counter(REG_EARLY_ALLOC, alloc0);
        read_counter(REG_EARLY_VALID, valid0);
        for (int c = 0; c <= d; c++) begin
          if (c == 0)
            set_window(t, case_pc(30), a);
          if (c == d)
            win_flush = 1;
          step_edge(what, c);
        end
        case (reuse)
          0: begin
            ticks(16);
            issue(0, t, a, 12'd0, 2'd3, 0, 5'd8, '0, EXPECT_RES, 5);
          end
          1: begin
            window(t, case_pc(30), 5'd1, b, 12'd0, 2'd3, 0);
            ticks(16);
            issue(0, t, b, 12'd0, 2'd3, 0, 5'd9, '0, EXPECT_EARLY, 2);
          end
          default: begin
            store(next_tag(), a, 2'd3, bench_random.next64());
            window(t, case_pc(30), 5'd1, a, 12'd0, 2'd3, 0);
            ticks(16);
            issue(0, t, a, 12'd0, 2'd3, 0, 5'd10, '0, EXPECT_EARLY, 2);
          end
        endcase
        drain(300);
        read_counter(REG_EARLY_ALLOC, alloc1);
        extra = alloc1 - alloc0 - (reuse > 0 ? 1 : 0);
        if (extra < 0 || extra > (d == 3 ? 1 : 0))
          fail($sformatf("%s: EARLY_ALLOC moved by %0d", what, alloc1 - alloc0));
        delta_expect(REG_EARLY_VALID, valid0, reuse > 0 ? 1 : 0, what);
      end

    // Three window loads in the lookup, one win_flush
    what = "three window loads in the lookup and one win_flush";
    read_counter(REG_EARLY_ALLOC, alloc0);
    for (int c = 0; c < 3; c++) begin
      tags[c] = next_tag();
      set_window(tags[c], case_pc(30), addr_of(2, 60 + c, c));
      win_flush = c == 2;
      step_edge(what, c);
    end
    ticks(16);
    for (int c = 0; c < 3; c++)
      issue(0, tags[c], addr_of(2, 60 + c, c), 12'd0, 2'd3, 0, 5'(11 + c), '0, EXPECT_RES, 0);
    drain(300);
    delta_expect(REG_EARLY_ALLOC, alloc0, 0, what);

    // Every entry is still free: all but the last of EARLY_ENTRIES + 1 window loads validate
    what = "every entry after the flushes";
    read_counter(REG_EARLY_ALLOC, alloc0);
    read_counter(REG_EARLY_VALID, valid0);
    begin
      logic [5:0] all_tags [EARLY_ENTRIES + 1];
      for (int n = 0; n <= EARLY_ENTRIES; n++) begin
        all_tags[n] = next_tag();
        window(all_tags[n], case_pc(30), 5'd1, addr_of(n % 4, 60 + n % 4, n % 8), 12'd0, 2'd3, 0);
      end
      ticks(20);
      for (int n = 0; n <= EARLY_ENTRIES; n++)
        issue(0, all_tags[n], addr_of(n % 4, 60 + n % 4, n % 8), 12'd0, 2'd3, 0, 5'(8 + n), '0,
              n < EARLY_ENTRIES ? EXPECT_EARLY : EXPECT_RES, n < EARLY_ENTRIES ? 2 : 0);
    end
    drain(400);
    delta_expect(REG_EARLY_ALLOC, alloc0, EARLY_ENTRIES, what);
    delta_expect(REG_EARLY_VALID, valid0, EARLY_ENTRIES, what);
    check_counters("flush_lookup");
    check_final_registers();
  endtask

  // ================================================================
  // EARLY OP THAT OUTLIVES ITS ENTRY
  // ================================================================
  // Window load A takes entry k behind k done window loads. Its entry is
  // freed at w+4 while its early op is still in the pipe, by the in-order
  // copy of A or by win_flush with A on the wrong path. Window load B comes
  // while that op is in the pipe, at w+4, or at w+5 after a flush. Once the
  // op has ended, window load C brings the tag of A back at another address.
  // The ended op must leave entry k free, so C takes an entry and is
  // validated. B is validated as well, except when every entry but k is
  // held, since an entry is not allocated while its early op is in the pipe.
  task automatic test_stale_op();
    logic [5:0]  held [EARLY_ENTRIES];
    logic [5:0]  tag_a;
    logic [5:0]  tag_b;
    logic [63:0] addr_a;
    logic [63:0] addr_b;
    logic [63:0] addr_c;
    bit          b_entry;
    int alloc0;
    int valid0;
    int fail0;
    string what;

    for (int r = 0; r < 4; r++)
      for (int s = 0; s < 8; s++)
        load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd8);
    drain(4000);
    train_and_wait(case_pc(8));

    for (int by_flush = 0; by_flush < 2; by_flush++)
      for (int k = 0; k < EARLY_ENTRIES; k++) begin
        if (by_flush)
          what = $sformatf("early op outliving entry %0d, freed by win_flush", k);
        else
          what = $sformatf("early op outliving entry %0d, freed by its in-order copy", k);
        addr_a = addr_of(k % 4, 5, k % 8);
        addr_b = addr_of((k + 1) % 4, 6, k % 8);
        addr_c = addr_of((k + 2) % 4, 7, k % 8);
        b_entry = by_flush || k < EARLY_ENTRIES - 1;
        read_counter(REG_EARLY_ALLOC, alloc0);
        read_counter(REG_EARLY_VALID, valid0);
        read_counter(REG_EARLY_FAIL, fail0);

        for (int e = 0; e < k; e++) begin
          held[e] = next_tag();
          window(held[e], case_pc(8), 5'd1, addr_of(e % 4, e / 4, 7), 12'd0, 2'd3, 0);
        end
        ticks(12);

        tag_a = next_tag();
        tag_b = next_tag();
        for (int c = 0; c <= 5; c++) begin
          if (c == 0)
            set_window(tag_a, case_pc(8), addr_a);
          if (c == 4 && by_flush)
            win_flush = 1;
          if (c == 4 && !by_flush) begin
            set_load(tag_a, addr_a, 5'd28, EXPECT_RES, 5);
            set_window(tag_b, case_pc(8), addr_b);
          end
          if (c == 5 && by_flush)
            set_window(tag_b, case_pc(8), addr_b);
          step_edge(what, c);
        end
        ticks(14);
        issue(0, tag_b, addr_b, 12'd0, 2'd3, 0, 5'd29, '0, b_entry ? EXPECT_EARLY : EXPECT_RES, b_entry ? 2 : 5);
        drain(200);

        window(tag_a, case_pc(8), 5'd1, addr_c, 12'd0, 2'd3, 0);
        ticks(14);
        issue(0, tag_a, addr_c, 12'd0, 2'd3, 0, 5'd30, '0, EXPECT_EARLY, 2);
        if (!by_flush)
          for (int e = 0; e < k; e++)
            issue(0, held[e], addr_of(e % 4, e / 4, 7), 12'd0, 2'd3, 0, 5'(4 + e), '0, EXPECT_EARLY, 2);
        drain(200);
        delta_expect(REG_EARLY_ALLOC, alloc0, k + 2 + int'(b_entry), what);
        delta_expect(REG_EARLY_VALID, valid0, (by_flush ? 0 : k) + 1 + int'(b_entry), what);
        delta_expect(REG_EARLY_FAIL, fail0, 0, what);
      end
    check_counters("stale_op");
    check_final_registers();
  endtask

  // ================================================================
  // FILL BEATS ACROSS A CORE RESET
  // ================================================================
  // Line X is requested and its answer held in the L2. rst_n pulses alone.
  // After the sweep beats 0 and 1 of the old answer arrive, then a load of X
  // is presented as a request that the L2 may not take before beats 2 and 3
  // of the old answer are accepted. The new answer comes in another order.
  // X is then stored to, written back and loaded again.
  task automatic wait_request_shown(logic [63:0] x, output bit held);
    int shown;
    int waited;
    int requests0;
    shown = 0;
    waited = 0;
    requests0 = u_l2.requests;
    held = 0;
    while (waited < 1000) begin
      tick();
      waited++;
      if (u_l2.requests != requests0 && u_l2.taken_line == x[35:6])
        return;
      if (miss_valid && miss_addr == x[35:6] && u_l2.miss_gated)
        shown++;
      if (shown == 2) begin
        held = 1;
        return;
      end
    end
    fail($sformatf("no request for line %h in 1000 cycles", x[35:6]));
  endtask

  task automatic wait_request_taken(logic [63:0] x);
    int waited;
    int requests0;
    waited = 0;
    requests0 = u_l2.requests;
    while (!(u_l2.requests != requests0 && u_l2.taken_line == x[35:6]) && waited < 3000) begin
      tick();
      waited++;
    end
  endtask

  task automatic test_fill_reset();
    logic [1:0] orders [4][4];
    logic [63:0] x;
    int strays0;
    int held0;
    int victims0;
    bit held;
    bit written_back;

    orders = '{'{2'd0, 2'd1, 2'd2, 2'd3}, '{2'd2, 2'd3, 2'd0, 2'd1}, '{2'd3, 2'd2, 2'd1, 2'd0}, '{2'd1, 2'd3, 2'd0, 2'd2}};
    u_l2.miss_ready_mode = 0;
    u_l2.fill_gap_min = 0;
    u_l2.fill_gap_max = 0;
    u_l2.fill_fixed = 1;
    for (int round = 0; round < 4; round++) begin
      int s;
      s = 33 + round;
      x = addr_of(12, s, 0);

      // Other lines in every way, so that a beat never written shows their data
      for (int r = 8; r < 12; r++)
        load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd8);
      drain(3000);

      u_l2.fill_order = '{2'd0, 2'd1, 2'd2, 2'd3};
      u_l2.fill_delay_min = 40;
      u_l2.fill_delay_max = 40;
      u_l2.orphan_release = 0;
      load(next_tag(), x, 2'd3, 0, 5'd9);
      wait_request_taken(x);
      tick();
      core_reset(4);
      wait_core_ready(200);

      strays0 = u_l2.strays;
      held0 = u_l2.held_requests;
      u_l2.orphan_release = 2;
      begin
        int waited;
        waited = 0;
        while (u_l2.strays != strays0 + 2 && waited < 200) begin
          tick();
          waited++;
        end
      end
      if (u_l2.strays != strays0 + 2)
        fail($sformatf("fill_reset round %0d: beats 0 and 1 of the old answer not accepted after the sweep", round));
      u_l2.fill_order = orders[round];
      u_l2.fill_delay_min = 6;
      u_l2.fill_delay_max = 6;
      load(next_tag(), x, 2'd3, 0, 5'd10);
      // Under +l2_accept_early the old beats are held instead until the
      // request after the write-back, where they would corrupt the line
      wait_request_shown(x, held);
      if (held)
        u_l2.orphan_release = -1;
      drain(3000);
      if (u_l2.strays != strays0 + 4)
        fail($sformatf("fill_reset round %0d: %0d beats of the old answer accepted and dropped, expected 4",
                       round, u_l2.strays - strays0));
      if (u_l2.held_requests == held0)
        fail($sformatf("fill_reset round %0d: the new request never waited behind the old answer", round));
      for (int d = 0; d < 8; d++)
        load(next_tag(), x + 64'(8 * d), 2'd3, 0, 5'(11 + d));
      drain(3000);

      store(next_tag(), x + 64'd40, 2'd3, bench_random.next64());
      victims0 = u_l2.victim_lines.size();
      written_back = 0;
      for (int r = 13; r < 24 && !written_back; r++) begin
        load(next_tag(), addr_of(r, s, 0), 2'd3, 0, 5'd19);
        drain(3000);
        for (int i = victims0; i < u_l2.victim_lines.size(); i++)
          if (u_l2.victim_lines[i] == x[35:6])
            written_back = 1;
      end
      if (!written_back)
        fail($sformatf("fill_reset round %0d: line %h not written back after eleven other lines of its set",
                       round, x[35:6]));
      u_l2.fill_delay_min = 12;
      u_l2.fill_delay_max = 12;
      load(next_tag(), x + 64'd40, 2'd3, 0, 5'd20);
      if (u_l2.orphan_release == 0) begin
        wait_request_taken(x);
        u_l2.orphan_release = -1;
      end
      drain(3000);
      for (int d = 0; d < 8; d++)
        load(next_tag(), x + 64'(8 * d), 2'd3, 0, 5'(21 + d));
      drain(3000);
      u_l2.orphan_release = -1;
    end
    u_l2.defaults();
    check_counters("fill_reset");
    check_final_registers();
  endtask

  // ================================================================
  // AHB READ AFTER HRESETN AT EVERY CLOCK PHASE
  // ================================================================
  // A read is cut by hresetn one or two hclk edges after its address phase,
  // and a read of another register follows in the first cycle after the
  // reset. The address phase is placed at eight phases of clk against hclk.
  realtime clk_rise_time = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  function automatic real clk_lead(realtime when);
    real since;
    since = when - clk_rise_time;
    since = since - period_ns * $floor(since / period_ns);
    return since == 0.0 ? 0.0 : period_ns - since;
  endfunction

  // Returns at the hclk edge before an address phase whose next clk edge
  // follows it by about target ns
  task automatic wait_hclk_lead(real target);
    real distance;
    for (int n = 0; n < 16; n++) begin
      @(posedge hclk);
      distance = clk_lead($realtime + HCLK_NS) - target;
      if (distance < 0.0)
        distance = -distance;
      if (distance > period_ns / 2.0)
        distance = period_ns - distance;
      if (distance <= period_ns / 16.0 + 0.01)
        return;
    end
    fail($sformatf("no hclk edge with clk %0.3f ns behind it in 16 cycles", target));
  endtask

  task automatic test_ahb_phase();
    logic [11:0] registers [2];
    logic [31:0] values [2];
    logic [31:0] data;
    int resp;
    int id_cut;
    int id_read;
    int shortest;
    int round;

    registers = '{REG_PARITY, REG_PRED_DROP};
    // The note asks for at least four edges; +hresetn_min gives shorter pulses
    shortest = 4;
    void'($value$plusargs("hresetn_min=%d", shortest));
    round = 0;
    for (int length = shortest; length <= 6; length++)
      for (int delay = 1; delay <= 2; delay++)
        for (int phase = 0; phase < 8; phase++) begin
          int cut;
          cut = round % 2;
          values[0] = 32'h5A00_0000 + 32'(round);
          values[1] = 32'hA500_0000 + 32'(round);
          ahb_write(registers[0], values[0]);
          ahb_write(registers[1], values[1]);
          wait_hclk_lead(real'(phase) * period_ns / 8.0);
          id_cut = u_ahb.post(1'b0, registers[cut], '0, 3'd2, 2'b10);
          u_ahb.reset_after(id_cut, delay, length);
          id_read = u_ahb.post(1'b0, registers[1 - cut], '0, 3'd2, 2'b10);
          if (trace_on)
            $display("ahb_phase length %0d delay %0d: clk edge %0.3f ns after the address phase", length, delay,
                     clk_lead(u_ahb.addr_time[id_cut]));
          u_ahb.wait_done(id_cut, resp, data);
          if (resp == RESP_ERROR || (resp == RESP_OKAY && data != values[cut]))
            fail($sformatf("ahb_phase %0d/%0d/%0d: read of %h cut by hresetn: response %0d, data %h",
                           length, delay, phase, registers[cut], resp, data));
          u_ahb.wait_done(id_read, resp, data);
          if (resp != RESP_OKAY || data != values[1 - cut])
            fail($sformatf("ahb_phase %0d/%0d/%0d: read of %h after hresetn: response %0d, data %h, expected %h",
                           length, delay, phase, registers[1 - cut], resp, data, values[1 - cut]));
          if (u_ahb.done_hcycle[id_read] - u_ahb.release_hcycle < 8)
            fail($sformatf("ahb_phase %0d/%0d/%0d: read ended %0d hclk cycles after the release", length, delay,
                           phase, u_ahb.done_hcycle[id_read] - u_ahb.release_hcycle));
          round++;
        end
    tick();
    check_counters("ahb_phase");
  endtask

  // ================================================================
  // CTRL.PRED_STRICT
  // ================================================================
  // One PC with its failure counter at one and one at zero, each in its own
  // predictor set. The strict setting tells them apart, EARLY_EN does not.
  localparam logic [35:1] STRICT_PC_ONE  = 35'h2050;
  localparam logic [35:1] STRICT_PC_ZERO = 35'h2052;
  localparam int SWITCH_LOADS = 20;

  bit toggler_on;
  bit toggler_running;

  task automatic strict_ctrl(logic [31:0] value, string what);
    logic [31:0] data;
    int polls;
    ahb_write(REG_CTRL, value);
    polls = 0;
    do begin
      ahb_read(REG_CTRL, data);
      if (polls == 0 && value[2] && !data[2])
        fail($sformatf("%s: PRED_FLUSH reads 0 right after it was written", what));
      polls++;
    end while (data[2] && polls < 60);
    if (data != (value & (CTRL_EARLY_EN | CTRL_TRAIN_EN | CTRL_PRED_STRICT)))
      fail($sformatf("%s: CTRL reads %h after a write of %h", what, data, value));
  endtask

  // Window copy at w and in-order copy sixteen edges later, with the line
  // present, so that an entry taken is an early result
  task automatic strict_probe(logic [35:1] pc, bit taken, string what);
    int alloc0;
    logic [63:0] a;
    a = addr_of(1, 30, bench_random.below(8));
    load(next_tag(), a, 2'd3, 0, 5'd20);
    drain(3000);
    read_counter(REG_EARLY_ALLOC, alloc0);
    early_pair(next_tag(), pc, a, 2'd3, 0, 5'd21, 16, taken ? EXPECT_EARLY : EXPECT_RES);
    drain(300);
    delta_expect(REG_EARLY_ALLOC, alloc0, int'(taken), what);
  endtask

  task automatic strict_pcs_setup();
    int fail0;
    logic [5:0] t;
    logic [63:0] a;
    train(STRICT_PC_ONE);
    train_and_wait(STRICT_PC_ZERO);
    a = addr_of(2, 30, 1);
    load(next_tag(), a, 2'd3, 0, 5'd19);
    drain(3000);
    read_counter(REG_EARLY_FAIL, fail0);
    t = next_tag();
    window(t, STRICT_PC_ONE, 5'd2, a, 12'd0, 2'd3, 0);
    ticks(14);
    write_reg(0, 5'd2, a);
    tick();
    issue(0, t, a, 12'd0, 2'd3, 0, 5'd19, '0, EXPECT_RES, 0);
    drain(300);
    delta_expect(REG_EARLY_FAIL, fail0, 1, "failure that raises the counter to one");
  endtask

  // STRICT CASE FROM THE MODEL
  // aux bit 0 of a window load: its window copy takes an entry. Bit 1: its
  // base register is rewritten once the entry is done, so the load replays
  // and a failure is counted.
  task automatic strict_case_load(op_t op, int number);
    int alloc0;
    int fail0;
    bit taken;
    bit rewrite;
    int port;
    logic [63:0] base;
    string what;
    taken = op.aux[0];
    rewrite = op.aux[1];
    what = $sformatf("strict case window load %0d, pc %h", number, op.pc);
    if (taken)
      what = {what, ", takes an entry"};
    else
      what = {what, ", takes no entry"};
    if (rewrite)
      what = {what, ", base rewritten"};
    read_counter(REG_EARLY_ALLOC, alloc0);
    read_counter(REG_EARLY_FAIL, fail0);
    base = reg_arch[op.base_reg];
    window(op.tag, op.pc, op.base_reg, base, op.offset, op.size, op.sgn);
    ticks(14);
    if (rewrite) begin
      write_reg(0, op.base_reg, base);
      tick();
    end
    port = (taken && !rewrite) ? EXPECT_EARLY : EXPECT_RES;
    issue(0, op.tag, base, op.offset, op.size, op.sgn, op.dst, '0, port, port == EXPECT_EARLY ? 2 : 0);
    drain(300);
    delta_expect(REG_EARLY_ALLOC, alloc0, int'(taken), what);
    delta_expect(REG_EARLY_FAIL, fail0, int'(taken && rewrite), what);
  endtask

  task automatic test_strict();
    logic [31:0] values [6];
    int loads;
    int writes;

    // Read-back, with the bits above 4 ignored
    values = '{32'h10, 32'h11, 32'h12, 32'h13, 32'hFFFF_FFF3, 32'hFFFF_FFE3};
    foreach (values[i])
      strict_ctrl(values[i], "read-back");
    ahb_expect(REG_STATUS, 32'h0, "STATUS next to PRED_STRICT");
    strict_ctrl(32'h3, "read-back");

    // The model starts from a register file of zeros
    for (int r = 1; r < 32; r++) begin
      write_reg(r % 2, 5'(r), 64'd0);
      if (r % 2 == 0)
        tick();
    end
    drain(300);

    load_case("strict");
    loads = 0;
    writes = 0;
    foreach (prog[i]) begin
      op_t op;
      op = prog[i];
      case (op.kind)
        OP_ALU: begin
          write_reg(alu_lane, op.dst, op.data);
          alu_lane = 1 - alu_lane;
          tick();
        end
        OP_LOAD: begin
          if (op.win) begin
            strict_case_load(op, loads);
            loads++;
          end else begin
            issue(0, op.tag, reg_arch[op.base_reg], op.offset, op.size, op.sgn, op.dst, '0, EXPECT_ANY, 0);
          end
        end
        OP_TRAIN:
          train_and_wait(op.pc);
        OP_CTRL: begin
          drain(3000);
          strict_ctrl(32'(op.aux), $sformatf("strict case write %0d", writes));
          writes++;
        end
        OP_FINAL:
          final_value[op.dst] = op.data;
        default:
          fail($sformatf("strict case: op kind %0d at line %0d is not expected", op.kind, i));
      endcase
    end
    if (loads == 0)
      fail("strict case has no window loads");
    drain(3000);
    check_counters("strict");
    check_final_registers();
  endtask

  // WRITES OF CTRL IN MID-TRAFFIC
  // Window loads of one PC at consecutive edges over a write of CTRL, their
  // in-order copies later and one at a time, so that the port of each result
  // shows whether its window copy took an entry. The first window load
  // decided with the new value is captured at c-1, where c is the edge at
  // which the core side takes the write.
  task automatic switch_round(logic [31:0] from_value, logic [31:0] to_value, logic [35:1] pc,
                              bit ready_old, bit ready_new, string what);
    logic [5:0]  tags [SWITCH_LOADS];
    logic [63:0] addrs [SWITCH_LOADS];
    realtime     captured_at [SWITCH_LOADS];
    bit          took [SWITCH_LOADS];
    int          id;
    int          resp;
    int          alloc0;
    int          valid0;
    int          old_count;
    int          taken_count;
    realtime     take_time;
    logic [31:0] unused;

    ahb_write(REG_CTRL, from_value);
    read_counter(REG_EARLY_ALLOC, alloc0);
    read_counter(REG_EARLY_VALID, valid0);
    u_ahb.idle(12);
    tick();

    // Burst from the edge after the address phase on
    id = u_ahb.post(1'b1, REG_CTRL, to_value, 3'd2, 2'b10);
    while (!u_ahb.data_valid)
      tick();
    for (int n = 0; n < SWITCH_LOADS; n++) begin
      tags[n] = next_tag();
      addrs[n] = addr_of(n % 4, 24, n / 4);
      set_window(tags[n], pc, addrs[n]);
      tick();
      if (!win_captured)
        fail($sformatf("%s: window load %0d not captured", what, n));
      captured_at[n] = $realtime - tick_ns;
      win_valid = 0;
    end
    u_ahb.wait_done(id, resp, unused);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: write of CTRL answered %0d", what, resp));
    ticks(30);

    // In-order copies nine edges apart, so that no result meets another
    taken_count = 0;
    for (int n = 0; n < SWITCH_LOADS; n++) begin
      issue(0, tags[n], addrs[n], 12'd0, 2'd3, 0, 5'(8 + n), '0, EXPECT_ANY, 0);
      took[n] = 0;
      for (int k = 0; k < 8; k++) begin
        tick();
        if (early_seen && last_result_tag == tags[n])
          took[n] = 1;
      end
      taken_count += int'(took[n]);
    end
    drain(300);
    delta_expect(REG_EARLY_ALLOC, alloc0, taken_count, what);
    delta_expect(REG_EARLY_VALID, valid0, taken_count, what);

    old_count = 0;
    while (old_count < SWITCH_LOADS && took[old_count] == ready_old)
      old_count++;
    for (int n = old_count; n < SWITCH_LOADS; n++)
      if (took[n] != ready_new) begin
        fail($sformatf("%s: window load %0d was decided with the old value after load %0d had the new one",
                       what, n, old_count));
        return;
      end
    if (ready_old == ready_new)
      return;
    if (old_count == 0) begin
      fail($sformatf("%s: every window load of the burst saw the new value", what));
      return;
    end
    if (old_count == SWITCH_LOADS) begin
      fail($sformatf("%s: no window load of the burst saw the new value", what));
      return;
    end

    // The take edge against the handshake bounds of the note
    take_time = captured_at[old_count] + period_ns;
    if (trace_on)
      $display("%0d SWITCH %s: c %0.3f ns after the address phase, %0.3f ns before the end", cycle, what,
               take_time - u_ahb.addr_time[id], u_ahb.done_time[id] - take_time);
    if (take_time <= u_ahb.addr_time[id] + HCLK_NS + 2 * period_ns)
      fail($sformatf("%s: new value used from edge c at %0.3f ns, not more than one hclk and two clk cycles after the address phase at %0.3f ns",
                     what, take_time, u_ahb.addr_time[id]));
    if (take_time >= u_ahb.done_time[id] - 3 * HCLK_NS)
      fail($sformatf("%s: new value used from edge c at %0.3f ns, not more than three hclk cycles before the write ended at %0.3f ns",
                     what, take_time, u_ahb.done_time[id]));
  endtask

  task automatic strict_toggler();
    toggler_running = 1;
    while (toggler_on) begin
      ahb_write(REG_CTRL, CTRL_EARLY_EN | CTRL_TRAIN_EN | CTRL_PRED_STRICT);
      u_ahb.idle(bench_random.range(2, 60));
      ahb_write(REG_CTRL, CTRL_EARLY_EN | CTRL_TRAIN_EN);
      u_ahb.idle(bench_random.range(2, 60));
    end
    toggler_running = 0;
  endtask

  task automatic test_strict_switch();
    logic [31:0] base;
    logic [31:0] strict;

    base = CTRL_EARLY_EN | CTRL_TRAIN_EN;
    strict = base | CTRL_PRED_STRICT;
    for (int n = 0; n < 4; n++)
      load(next_tag(), addr_of(n, 24, 0), 2'd3, 0, 5'd8);
    drain(3000);
    strict_pcs_setup();

    for (int round = 0; round < 6; round++) begin
      switch_round(base, strict, STRICT_PC_ONE, 1, 0, $sformatf("PRED_STRICT set, round %0d", round));
      u_ahb.idle(round % 3);
      switch_round(strict, base, STRICT_PC_ONE, 0, 1, $sformatf("PRED_STRICT cleared, round %0d", round));
      u_ahb.idle(round % 2);
    end
    switch_round(base, strict, STRICT_PC_ZERO, 1, 1, "PRED_STRICT set, counter at zero");
    switch_round(strict, base, STRICT_PC_ZERO, 1, 1, "PRED_STRICT cleared, counter at zero");
    switch_round(strict, CTRL_TRAIN_EN | CTRL_PRED_STRICT, STRICT_PC_ZERO, 1, 0, "EARLY_EN cleared with PRED_STRICT set");
    switch_round(CTRL_TRAIN_EN | CTRL_PRED_STRICT, strict, STRICT_PC_ZERO, 0, 1, "EARLY_EN set with PRED_STRICT set");
    ahb_write(REG_CTRL, base);

    // Random traffic with window copies while the bit flips
    for (int n = 0; n < 16; n++)
      train(35'(24'h800 + n * 2));
    traffic_sets = '{8, 9, 10};
    traffic_settings(4, 25, 4, 85);
    win_ahead_min = 3;
    win_ahead_max = 12;
    toggler_on = 1;
    fork
      strict_toggler();
    join_none
    traffic(900, 60000);
    toggler_on = 0;
    while (toggler_running)
      tick();
    ahb_write(REG_CTRL, base);
    check_counters("strict_switch");
    check_final_registers();
  endtask

  // EACH RESET ALONE WITH THE BIT SET
  task automatic strict_traffic(int count);
    prog.delete();
    traffic_prologue();
    make_traffic(count);
    engine_start();
  endtask

  task automatic test_strict_reset();
    logic [31:0] data;
    logic [31:0] unused;
    int resp;
    int id;
    int id_read;
    int id_write;
    logic [31:0] base;
    logic [31:0] strict;

    base = CTRL_EARLY_EN | CTRL_TRAIN_EN;
    strict = base | CTRL_PRED_STRICT;
    u_l2.stray_percent = 0;
    for (int n = 0; n < 16; n++)
      train(35'(24'h800 + n * 2));
    traffic_sets = '{12, 20};
    traffic_settings(6, 35, 3, 60);
    win_ahead_min = 3;
    win_ahead_max = 12;

    // rst_n alone in mid-traffic, then a load and an AHB read in the first cycle after the readies rise
    strict_ctrl(strict, "before rst_n");
    strict_traffic(3000);
    ticks(400);
    core_reset(6);
    fork
      read_after_core_ready(REG_CTRL, 32'h3, "CTRL after rst_n alone with PRED_STRICT set");
      first_access_after_reset();
    join
    check_counters("after rst_n alone with PRED_STRICT set");
    strict_pcs_setup();
    strict_probe(STRICT_PC_ONE, 1, "counter at one after rst_n alone");

    // rst_n alone inside the request window of a write that sets the bit
    for (int delay = 0; delay < 6; delay++) begin
      id = u_ahb.post(1'b1, REG_CTRL, strict, 3'd2, 2'b10);
      while (!u_ahb.data_valid)
        tick();
      ticks(delay * 2);
      core_reset(6);
      u_ahb.wait_done(id, resp, unused);
      if (resp == RESP_LOST)
        fail("write of PRED_STRICT lost in a core reset");
      first_access_after_reset();
      ahb_until_okay(REG_CTRL, data, 20);
      if (data != 32'h3)
        fail($sformatf("CTRL reads %h after rst_n inside the request window of a write of PRED_STRICT", data));
    end
    strict_pcs_setup();
    strict_probe(STRICT_PC_ONE, 1, "counter at one after rst_n inside a write of PRED_STRICT");
    strict_probe(STRICT_PC_ZERO, 1, "counter at zero after rst_n inside a write of PRED_STRICT");

    // hresetn alone in mid-traffic, then a read and a write in the first cycle after it
    strict_ctrl(strict, "before hresetn");
    strict_traffic(1500);
    ticks(300);
    u_ahb.pulse_reset(4);
    id_read = u_ahb.post(1'b0, REG_CTRL, '0, 3'd2, 2'b10);
    id_write = u_ahb.post(1'b1, REG_PARITY, 32'h21, 3'd2, 2'b10);
    u_ahb.wait_done(id_read, resp, data);
    if (resp != RESP_OKAY || data != strict)
      fail($sformatf("CTRL after hresetn alone: response %0d, value %h, expected %h", resp, data, strict));
    u_ahb.wait_done(id_write, resp, unused);
    if (resp != RESP_OKAY)
      fail($sformatf("write in the first cycle after hresetn answered %0d", resp));
    while (!engine_done)
      tick();
    engine_on = 0;

    // A program that ends with a flush op leaves win_flush high
    win_flush = 0;
    drain(6000);
    ahb_expect(REG_PARITY, 32'h21, "write in the first cycle after hresetn");
    strict_probe(STRICT_PC_ONE, 0, "counter at one after hresetn alone");
    strict_probe(STRICT_PC_ZERO, 1, "counter at zero after hresetn alone");

    // hresetn alone inside the request window of a write that flips the bit.
    // The write may or may not take effect, and the predictor must follow
    // what CTRL reads.
    for (int delay = 0; delay < 8; delay++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = (delay % 2 == 0) ? base : strict;
      new_value = old_value ^ CTRL_PRED_STRICT;
      ahb_write(REG_CTRL, old_value);
      id = u_ahb.post(1'b1, REG_CTRL, new_value, 3'd2, 2'b10);
      @(posedge hclk);
      while (!u_ahb.data_valid)
        @(posedge hclk);
      u_ahb.idle(delay);
      u_ahb.pulse_reset(4);
      id_read = u_ahb.post(1'b0, REG_CTRL, '0, 3'd2, 2'b10);
      u_ahb.wait_done(id_read, resp, data);
      tick();
      if (resp != RESP_OKAY || (data != old_value && data != new_value)) begin
        fail($sformatf("CTRL after hresetn %0d hclk into a write of %h over %h: response %0d, value %h",
                       delay, new_value, old_value, resp, data));
      end else begin
        strict_probe(STRICT_PC_ONE, !data[4], $sformatf("counter at one, CTRL reads %h after hresetn %0d hclk into its write",
                                                       data, delay));
      end
    end
    ahb_write(REG_CTRL, base);
    check_counters("strict_reset");
    check_final_registers();
  endtask

  // ================================================================
  // RANDOM MIXES AND THE WORKLOAD FROM THE MODEL
  // ================================================================
  task automatic test_case(string name, int limit);
    u_l2.stray_percent = 2;
    win_ahead_min = 3;
    win_ahead_max = 14;
    load_case(name);
    background_on = 1;
    fork
      ahb_background();
    join_none
    run_program(limit);
    background_on = 0;
    u_ahb.idle(40);
    check_counters(name);
    check_final_registers();
  endtask

  task automatic test_workload();
    real per_cycle;
    u_l2.stray_percent = 0;
    u_l2.miss_ready_mode = 1;
    u_l2.vic_ready_mode = 1;
    win_ahead_min = 3;
    win_ahead_max = 10;
    load_case("workload");
    background_on = 1;
    fork
      ahb_background();
    join_none
    run_program(200000);
    background_on = 0;
    u_ahb.idle(40);
    check_counters("workload");
    check_final_registers();

    if (segment_first_result < 0 || segment_loads < 1000) begin
      fail($sformatf("the workload has no 1,000-cycle run of hitting loads (%0d loads)", segment_loads));
    end else begin
      per_cycle = real'(segment_results) / 1000.0;
      $display("FIGURE load_to_use_cycles %0d", segment_max_latency);
      $display("FIGURE loads_per_cycle %0.2f", per_cycle);
      if (segment_max_latency > 5)
        fail($sformatf("load-to-use %0d cycles, at most 5 allowed", segment_max_latency));
      if (segment_results < 1000)
        fail($sformatf("%0d loads in 1,000 cycles of back-to-back hits", segment_results));
    end
  endtask

  // ================================================================
  // RUN
  // ================================================================
  initial begin
    longint watchdog_ns;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%d", case_number))
      case_number = seed;
    alu_wb_reorder = $test$plusargs("alu_wb_reorder");
    bench_random = new(64'(seed) * 64'h1000_0001 + 64'd77);
    tag_counter = 0;
    background_on = 0;
    traffic_sets = '{0};
    traffic_regions = 4;
    store_percent = 30;
    train_percent = 0;
    window_percent = 0;
    for (int r = 0; r < 8; r++)
      generator_regs[r] = '0;
    trace_on = $test$plusargs("trace");
    $display("test %s seed %0d", test, seed);

    power_on();
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test.len(); i++)
        if (i == test.len() || test.substr(i, i) == ",") begin
          if (start > 0)
            next_test();
          run_test(test.substr(start, i - 1));
          start = i + 1;
        end
    end
    finish_run();
  end

  // A run may chain tests, as in +test=plain,fault_store
  task automatic run_test(string name);
    $display("test %s", name);
    case (name)
      "plain":           test_plain();
      "early":           test_early();
      "violation":       test_violation();
      "collide":         test_collide();
      "miss":            test_miss();
      "replay_miss":     test_replay_miss();
      "reset_core":      test_reset_core();
      "reset_ahb":       test_reset_ahb();
      "ahb":             test_ahb();
      "parity":          test_parity();
      "mix":             test_case($sformatf("mix_%0d", case_number), 200000);
      "workload":        test_workload();
      "precise":         test_precise();
      "fault_store":     test_fault_store();
      "parity_buffered": test_parity_buffered();
      "flush_lookup":    test_flush_lookup();
      "stale_op":        test_stale_op();
      "fill_reset":      test_fill_reset();
      "ahb_phase":       test_ahb_phase();
      "strict":          test_strict();
      "strict_switch":   test_strict_switch();
      "strict_reset":    test_strict_reset();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Each chained test starts from a drained block just out of a core reset,
  // with the default settings
  task automatic next_test();
    drain(6000);
    core_reset(6);
    wait_core_ready(200);
    u_l2.defaults();
    final_value.delete();
    win_ahead_min = 3;
    win_ahead_max = 3;
    load_wb_delay = 1;
    u_ahb.idle(4);
    tick();
  endtask

  // Watchdog: the longest run takes about 80 us
  initial begin
    #(300_000.0);
    fail("watchdog: the run did not end in 300 us of simulated time");
    finish_run();
  end

  function automatic void finish_run();
    $display("cycles %0d, loads %0d, stores %0d, early results %0d, misses %0d, victims %0d, stray beats %0d, discarded ops %0d",
             cycle, loads_captured, stores_captured, early_results, u_l2.requests, u_l2.victims, u_l2.strays,
             discarded_ops);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endfunction

endmodule
