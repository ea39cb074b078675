`timescale 1ns/1ps

module lsu_ahb_master (
    input  logic        hclk,
    output logic        hresetn,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata
);
  import lsu_tb_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  real tick_ns = 0.3;
  bit  checks_on;
  int  accesses;                 // completed with OKAY or ERROR
  int  errors_seen;
  longint hcycle;

  typedef struct {
    int          id;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;
  } request_t;

  request_t queue [$];
  int       done_resp [int];
  logic [31:0] done_data [int];
  longint   done_hcycle [int];
  realtime  done_time [int];     // edge at which the access ended
  realtime  addr_time [int];     // edge that took the address phase
  int       next_id;

  // Bus state
  bit       addr_valid;          // an address phase is driven
  request_t addr_phase;
  bit       data_valid;          // a transfer is in its data phase
  request_t data_phase;
  int       reset_left = 8;
  longint   release_hcycle;      // first edge with hresetn high after a reset
  int       reset_id;            // access that places the next reset
  int       reset_delay;
  int       reset_length;
  longint   reset_start;

  // Pre-edge slave outputs and inputs at the edge
  logic        p_hreadyout;
  logic        p_hresp;
  logic [31:0] p_hrdata;
  logic        s_hresetn;
  logic        s_hsel;
  logic [1:0]  s_htrans;

  // Monitor state
  bit       mon_data;            // a transfer is in its data phase at the slave
  bit       mon_first;
  bit       mon_error_first;
  int       mon_reset_edges;

  initial begin
    checks_on = 0;
    accesses = 0;
    errors_seen = 0;
    hcycle = 0;
    next_id = 0;
    release_hcycle = 0;
    reset_id = -1;
    reset_delay = 0;
    reset_length = 4;
    reset_start = -1;
    addr_valid = 0;
    data_valid = 0;
    p_hreadyout = 1;
    p_hresp = 0;
    p_hrdata = '0;
    s_hresetn = 0;
    s_hsel = 0;
    s_htrans = IDLE;
    mon_data = 0;
    mon_first = 0;
    mon_error_first = 0;
    mon_reset_edges = 0;
    hresetn = 0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    addr_phase = '{default: '0};
    data_phase = '{default: '0};
  end

  // REQUESTS
  function automatic int post(logic write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans);
    request_t request;
    request.id = next_id;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.trans = trans;
    next_id++;
    queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_done(int id, output int resp, output logic [31:0] data);
    while (!done_resp.exists(id))
      @(posedge hclk);
    resp = done_resp[id];
    data = done_data[id];
    done_resp.delete(id);
    done_data.delete(id);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, output int resp);
    int id;
    id = post(1'b0, addr, '0, 3'd2, NONSEQ);
    wait_done(id, resp, data);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] wdata, output int resp);
    int id;
    logic [31:0] unused;
    id = post(1'b1, addr, wdata, 3'd2, NONSEQ);
    wait_done(id, resp, unused);
  endtask

  // Two reads whose address phases follow each other
  task automatic read_pair(logic [11:0] addr0, logic [11:0] addr1,
                           output logic [31:0] data0, output logic [31:0] data1,
                           output int resp0, output int resp1);
    int id0;
    int id1;
    id0 = post(1'b0, addr0, '0, 3'd2, NONSEQ);
    id1 = post(1'b0, addr1, '0, 3'd2, NONSEQ);
    wait_done(id0, resp0, data0);
    wait_done(id1, resp1, data1);
  endtask

  // Reset of the AHB side alone, first sampled low at the delay-th edge
  // after the address phase of access id
  task automatic reset_after(int id, int delay, int cycles);
    reset_id = id;
    reset_delay = delay;
    reset_length = cycles;
    while (reset_id >= 0 || reset_start >= hcycle || reset_left > 0 || !hresetn)
      @(posedge hclk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  // Reset of the AHB side alone. The queued requests start in the first
  // cycle after it ends.
  task automatic pulse_reset(int cycles);
    reset_left = cycles;
    while (reset_left > 0 || !hresetn)
      @(posedge hclk);
  endtask

  function automatic void finish(int id, int resp, logic [31:0] data);
    done_resp[id] = resp;
    done_data[id] = data;
    done_hcycle[id] = hcycle;
    done_time[id] = $realtime - tick_ns;
  endfunction

  // EDGE AND TICK
  always begin
    @(posedge hclk);
    s_hresetn = hresetn;
    s_hsel = hsel;
    s_htrans = htrans;
    #(tick_ns);
    hcycle++;
    if (s_hresetn && mon_reset_edges > 0)
      release_hcycle = hcycle;
    monitor();
    drive();
    p_hreadyout = hreadyout;
    p_hresp = hresp;
    p_hrdata = hrdata;
  end

  task automatic drive();
    if (!s_hresetn) begin
      if (addr_valid)
        finish(addr_phase.id, RESP_LOST, '0);
      if (data_valid)
        finish(data_phase.id, RESP_LOST, '0);
      addr_valid = 0;
      data_valid = 0;
    end else if (p_hreadyout) begin
      if (data_valid) begin
        finish(data_phase.id, p_hresp ? RESP_ERROR : RESP_OKAY, p_hrdata);
        accesses++;
        if (p_hresp)
          errors_seen++;
        data_valid = 0;
      end
      if (addr_valid && addr_phase.trans[1]) begin
        data_valid = 1;
        data_phase = addr_phase;
        addr_time[addr_phase.id] = $realtime - tick_ns;
        if (addr_phase.id == reset_id) begin
          reset_start = hcycle + reset_delay - 1;
          reset_id = -1;
        end
        hwdata = addr_phase.write ? addr_phase.wdata : 32'hDEAD_BEEF;
      end
      addr_valid = 0;
    end

    // Next address phase, held while the slave is not ready
    if (!addr_valid) begin
      if (queue.size() != 0 && hresetn && reset_left == 0) begin
        addr_phase = queue.pop_front();
        addr_valid = 1;
        hsel = 1;
        haddr = addr_phase.addr;
        htrans = addr_phase.trans;
        hwrite = addr_phase.write;
        hsize = addr_phase.size;
        if (!addr_phase.trans[1]) begin
          finish(addr_phase.id, RESP_OKAY, '0);
          addr_valid = 0;
        end
      end else begin
        hsel = 0;
        htrans = IDLE;
        haddr = haddr ^ 12'h55;
        hwrite = 0;
      end
    end

    if (hcycle == reset_start)
      reset_left = reset_length;
    if (reset_left > 0) begin
      hresetn = 0;
      reset_left--;
    end else begin
      hresetn = 1;
    end
  endtask

  // AHB-LITE MONITOR
  // Values seen now are those of the cycle after the edge just passed.
  task automatic monitor();
    bit taken;

    if (!s_hresetn) begin
      mon_reset_edges++;
      mon_data = 0;
      mon_error_first = 0;
      if (checks_on && mon_reset_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
      return;
    end
    mon_reset_edges = 0;

    if (!checks_on) begin
      mon_data = 0;
      return;
    end

    // Data phase ended at this edge
    if (mon_data && p_hreadyout)
      mon_data = 0;

    taken = s_hsel && s_htrans[1] && p_hreadyout;
    if (taken) begin
      mon_data = 1;
      mon_first = 1;
    end

    if (hreadyout === 1'bx || hresp === 1'bx) begin
      fail("hreadyout or hresp unknown");
      return;
    end

    if (mon_error_first) begin
      if (!(hresp && hreadyout))
        fail($sformatf("second ERROR cycle has hresp %b hreadyout %b", hresp, hreadyout));
      mon_error_first = 0;
    end else if (!mon_data) begin
      if (!hreadyout || hresp)
        fail($sformatf("no transfer in its data phase, yet hreadyout %b hresp %b", hreadyout, hresp));
    end else begin
      if (mon_first && hreadyout)
        fail($sformatf("hreadyout high in the first data-phase cycle (hcycle %0d)", hcycle));
      if (hresp && hreadyout)
        fail("ERROR response with hreadyout high in its first cycle");
      if (hresp)
        mon_error_first = 1;
    end
    mon_first = 0;
  endtask

endmodule
