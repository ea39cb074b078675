`timescale 1ns/1ps

module lsu_l2_model (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         miss_valid,
    output logic         miss_ready,
    input  logic [35:6]  miss_addr,
    output logic         fill_valid,
    input  logic         fill_ready,
    output logic [35:6]  fill_addr,
    output logic [1:0]   fill_beat,
    output logic [127:0] fill_data,
    input  logic         vic_valid,
    output logic         vic_ready,
    input  logic [35:6]  vic_addr,
    input  logic [1:0]   vic_beat,
    input  logic [127:0] vic_data
);
  import lsu_tb_pkg::*;

  // SETTINGS
  real tick_ns = 0.2;
  bit  checks_on;                // set once the first core reset has acted
  int  miss_ready_mode;          // 0 tied high, 1 random
  int  vic_ready_mode;           // 0 tied high, 1 random, 2 low for vic_stall_cycles per victim
  int  vic_stall_cycles;
  int  fill_delay_min;
  int  fill_delay_max;
  int  fill_gap_min;
  int  fill_gap_max;
  bit  fill_shuffle;
  bit  fill_fixed;               // beats in fill_order instead
  logic [1:0] fill_order [4];
  int  orphan_release;           // orphan beats that may still be sent, -1 for any number
  bit  accept_early;             // breaks the one-answer rule, to show what the bench then finds
  int  stray_percent;
  int  victim_depth;             // stores that a victim may lag behind

  // STATISTICS
  int  requests;                 // since the last core reset
  int  victims;
  int  fills;
  int  strays;
  int  outstanding;              // requests of the block's current life not yet filled
  int  held_requests;            // cycles of miss_valid held back behind an unfinished answer
  bit  miss_gated;
  logic [29:0] taken_line;       // line of the last request taken
  bit  victim_partial;
  logic [29:0] victim_lines [$];

  prng random;

  // FILL JOBS
  typedef struct {
    logic [29:0]  line;
    logic [511:0] data;          // line as it stood when the request was taken
    logic [3:0]   sent;
    longint       start;
    bit           orphan;        // issued before a core reset, now a stray for the block
  } job_t;

  job_t jobs [$];

  bit          presenting;
  bit          present_stray;
  int          present_job;
  logic [1:0]  present_beat;
  int          gap;

  // VICTIM RECEIVER
  logic [29:0]  vic_line;
  logic [511:0] vic_image;
  int           vic_next;
  bit           vic_started_before_request;
  int           stall_left;
  bit           stall_armed;

  // Pre-edge values of the block's outputs
  logic         p_miss_valid;
  logic [29:0]  p_miss_addr;
  logic         p_fill_ready;
  logic         p_vic_valid;
  logic [29:0]  p_vic_addr;
  logic [1:0]   p_vic_beat;
  logic [127:0] p_vic_data;

  // Inputs at the edge
  logic         s_rst_n;
  logic         s_miss_ready;
  logic         s_fill_valid;
  logic         s_vic_ready;
  int           reset_edges;

  function automatic void defaults();
    miss_ready_mode = 1;
    vic_ready_mode = 1;
    vic_stall_cycles = 40;
    fill_delay_min = 3;
    fill_delay_max = 12;
    fill_gap_min = 0;
    fill_gap_max = 2;
    fill_shuffle = 1;
    fill_fixed = 0;
    fill_order = '{2'd0, 2'd1, 2'd2, 2'd3};
    orphan_release = -1;
    stray_percent = 0;
    victim_depth = 8;
  endfunction

  initial begin
    checks_on = 0;
    defaults();
    accept_early = $test$plusargs("l2_accept_early");
    requests = 0;
    victims = 0;
    fills = 0;
    strays = 0;
    outstanding = 0;
    held_requests = 0;
    miss_gated = 0;
    taken_line = '0;
    victim_partial = 0;
    random = new(64'h1234);
    presenting = 0;
    present_stray = 0;
    present_job = 0;
    present_beat = 0;
    gap = 0;
    vic_line = '0;
    vic_image = '0;
    vic_next = 0;
    vic_started_before_request = 0;
    stall_left = 0;
    stall_armed = 1;
    p_miss_valid = 0;
    p_miss_addr = '0;
    p_fill_ready = 0;
    p_vic_valid = 0;
    p_vic_addr = '0;
    p_vic_beat = '0;
    p_vic_data = '0;
    s_rst_n = 0;
    s_miss_ready = 0;
    s_fill_valid = 0;
    s_vic_ready = 0;
    reset_edges = 0;
    miss_ready = 0;
    vic_ready = 0;
    fill_valid = 0;
    fill_addr = '0;
    fill_beat = '0;
    fill_data = '0;
  end

  function automatic void reseed(logic [63:0] seed);
    random = new(seed);
  endfunction

  function automatic int open_beats();
    int count;
    count = 0;
    foreach (jobs[j])
      for (int b = 0; b < 4; b++)
        if (!jobs[j].sent[b])
          count++;
    return count;
  endfunction

  // EDGE AND TICK
  always begin
    @(posedge clk);
    s_rst_n = rst_n;
    s_miss_ready = miss_ready;
    s_fill_valid = fill_valid;
    s_vic_ready = vic_ready;
    #(tick_ns);
    step();
  end

  task automatic step();
    bit miss_taken;
    bit fill_taken;
    bit vic_taken;
    int answer_open;

    miss_taken = checks_on && p_miss_valid && s_miss_ready;
    answer_open = open_beats();
    fill_taken = s_fill_valid && p_fill_ready;
    vic_taken = checks_on && p_vic_valid && s_vic_ready;

    // Core reset: the block forgets its miss and any partial victim
    if (!s_rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        foreach (jobs[j])
          jobs[j].orphan = 1;
        outstanding = 0;
        requests = 0;
        victims = 0;
        vic_next = 0;
        victim_partial = 0;
        vic_started_before_request = 0;
        filled.delete();
        stall_left = 0;
        stall_armed = 1;
      end
      miss_taken = 0;
      vic_taken = 0;
    end else begin
      reset_edges = 0;
    end

    // Handshake rules on the block's outputs
    if (checks_on && s_rst_n && rst_n) begin
      if (p_miss_valid && !s_miss_ready && !(miss_valid && miss_addr == p_miss_addr))
        fail($sformatf("miss_valid or miss_addr changed before miss_ready (line %h)", p_miss_addr));
      if (p_vic_valid && !s_vic_ready
          && !(vic_valid && vic_addr == p_vic_addr && vic_beat == p_vic_beat && vic_data == p_vic_data))
        fail($sformatf("victim beat changed before vic_ready (line %h beat %0d)", p_vic_addr, p_vic_beat));

      // A request for a line waits for the last beat of that line's victim
      if (p_miss_valid && ((victim_partial && vic_line == p_miss_addr) || (p_vic_valid && p_vic_addr == p_miss_addr)))
        fail($sformatf("miss_valid for line %h before the fourth vic_ beat of that line was accepted", p_miss_addr));
      if (p_miss_valid && miss_gated)
        held_requests++;
    end

    // Fill beat accepted
    if (fill_taken) begin
      if (present_stray) begin
        strays++;
      end else begin
        if (jobs[present_job].orphan)
          strays++;
        jobs[present_job].sent[present_beat] = 1'b1;
        if (jobs[present_job].sent == 4'hF) begin
          if (!jobs[present_job].orphan) begin
            fills++;
            outstanding--;
            filled[jobs[present_job].line] = 1'b1;
          end
          jobs.delete(present_job);
        end
      end
      presenting = 0;
      fill_valid = 0;
      gap = random.range(fill_gap_min, fill_gap_max);
    end

    // Victim beat accepted
    if (vic_taken) begin
      if (p_vic_beat != 2'(vic_next))
        fail($sformatf("victim beat %0d where beat %0d was due (line %h)", p_vic_beat, vic_next, p_vic_addr));
      if (vic_next == 0) begin
        vic_line = p_vic_addr;
        victim_partial = 1;
        vic_started_before_request = 0;
      end else if (p_vic_addr != vic_line) begin
        fail($sformatf("victim line changed from %h to %h inside one victim", vic_line, p_vic_addr));
      end
      vic_image[128*p_vic_beat +: 128] = p_vic_data;
      vic_next = (vic_next + 1) % 4;
      if (vic_next == 0) begin
        victim_partial = 0;
        victims++;
        victim_lines.push_back(vic_line);
        if (!filled.exists(vic_line))
          fail($sformatf("victim line %h was not filled since the last core reset, or was already written back", vic_line));
        else
          filled.delete(vic_line);
        if (!victim_matches(vic_line, vic_image, victim_depth))
          fail($sformatf("victim data of line %h differs from the memory image", vic_line));
        for (int d = 0; d < 8; d++)
          l2_mem[{vic_line, 3'(d)}] = vic_image[64*d +: 64];
      end
    end

    // Miss request accepted
    if (miss_taken) begin
      job_t job;
      requests++;
      if (answer_open != 0)
        fail($sformatf("L2 model took the request for line %h with %0d beats of its previous answer not yet accepted",
                       p_miss_addr, answer_open));
      if (outstanding != 0)
        fail($sformatf("miss request for line %h while another miss is outstanding", p_miss_addr));
      if (victim_partial && vic_started_before_request)
        fail($sformatf("miss request for line %h before the earlier victim %h was fully sent", p_miss_addr, vic_line));
      if (victim_partial && vic_line == p_miss_addr)
        fail($sformatf("miss request for line %h while its own victim is partly sent", p_miss_addr));
      if (victim_partial)
        vic_started_before_request = 1;
      outstanding++;
      taken_line = p_miss_addr;
      job.line = p_miss_addr;
      job.data = l2_line(p_miss_addr);
      job.sent = 4'h0;
      job.start = cycle + random.range(fill_delay_min, fill_delay_max);
      job.orphan = 0;
      jobs.push_back(job);
    end

    // Next fill beat
    if (!presenting) begin
      if (gap > 0) begin
        gap--;
      end else if (stray_percent > 0 && random.chance(stray_percent)) begin
        logic [29:0] line;
        logic [63:0] draw;
        draw = random.next64();
        line = draw[29:0];
        foreach (jobs[j])
          if (jobs[j].line == line)
            line = line ^ 30'h2000;
        presenting = 1;
        present_stray = 1;
        fill_addr = line;
        fill_beat = 2'(random.below(4));
        fill_data = {random.next64(), random.next64()};
        fill_valid = 1;
      end else begin
        for (int j = 0; j < jobs.size(); j++) begin
          if (jobs[j].start <= cycle && !(jobs[j].orphan && orphan_release == 0)) begin
            logic [1:0] beat;
            int count;
            count = 0;
            for (int b = 0; b < 4; b++)
              if (!jobs[j].sent[b])
                count++;
            beat = 0;
            if (fill_fixed) begin
              for (int k = 3; k >= 0; k--)
                if (!jobs[j].sent[fill_order[k]])
                  beat = fill_order[k];
            end else if (fill_shuffle) begin
              int pick;
              pick = random.below(count);
              for (int b = 3; b >= 0; b--)
                if (!jobs[j].sent[b]) begin
                  if (pick == 0)
                    beat = 2'(b);
                  pick--;
                end
            end else begin
              for (int b = 3; b >= 0; b--)
                if (!jobs[j].sent[b])
                  beat = 2'(b);
            end
            presenting = 1;
            present_stray = 0;
            present_job = j;
            present_beat = beat;
            fill_addr = jobs[j].line;
            fill_beat = beat;
            fill_data = jobs[j].data[128*beat +: 128];
            fill_valid = 1;
            if (jobs[j].orphan && orphan_release > 0)
              orphan_release--;
            break;
          end
        end
      end
    end

    // Ready outputs for the next edge
    // A new request is taken only once every beat of the previous answer,
    // orphans included, has been accepted.
    miss_ready = (miss_ready_mode == 0) ? 1'b1 : random.chance(60);
    miss_gated = jobs.size() != 0 && !accept_early;
    if (miss_gated)
      miss_ready = 1'b0;
    case (vic_ready_mode)
      0: vic_ready = 1'b1;
      1: vic_ready = random.chance(50);
      default: begin
        if (vic_valid && stall_armed && rst_n) begin
          stall_left = vic_stall_cycles;
          stall_armed = 0;
        end
        if (stall_left > 0) begin
          stall_left--;
          vic_ready = 1'b0;
        end else begin
          vic_ready = 1'b1;
        end
        if (!victim_partial && !vic_valid)
          stall_armed = 1;
      end
    endcase

    p_miss_valid = miss_valid;
    p_miss_addr = miss_addr;
    p_fill_ready = fill_ready;
    p_vic_valid = vic_valid;
    p_vic_addr = vic_addr;
    p_vic_beat = vic_beat;
    p_vic_data = vic_data;
  endtask

endmodule
