diff --git a/rtl/lsu_ctrl.sv b/rtl/lsu_ctrl.sv
index 2a23254..0c4797c 100644
--- a/rtl/lsu_ctrl.sv
+++ b/rtl/lsu_ctrl.sv
@@ -20,6 +20,7 @@ module lsu_ctrl (
     input  logic        core_ready,
     output logic        early_en,
     output logic        train_en,
+    output logic        pred_strict,
     output logic        flush_start,
     output logic        par_inj,
     input  logic        flush_busy,
@@ -72,6 +73,7 @@ module lsu_ctrl (
     logic [31:0] read_data_q;
     logic        early_en_q;
     logic        train_en_q;
+    logic        pred_strict_q;  // ready only at counter 0
     logic        flush_start_q;
     logic        flush_pending_q;
     logic        flush_busy_q;
@@ -242,7 +244,7 @@ module lsu_ctrl (
     always_comb begin
         read_value = 32'd0;
         if (held_word_q == CTRL_WORD) begin
-            read_value = {28'd0, par_inj_q, flush_pending_q, train_en_q, early_en_q};
+            read_value = {27'd0, pred_strict_q, par_inj_q, flush_pending_q, train_en_q, early_en_q};
         end else if (held_word_q == STATUS_WORD) begin
             read_value = {31'd0, parity_error_q};
         end
@@ -273,6 +275,7 @@ module lsu_ctrl (
         if (!core_rst_n) begin
             early_en_q <= 1'b1;
             train_en_q <= 1'b1;
+            pred_strict_q <= 1'b0;
             flush_start_q <= 1'b0;
             flush_pending_q <= 1'b0;
             par_inj_q <= 1'b0;
@@ -282,6 +285,7 @@ module lsu_ctrl (
             if (ctrl_write) begin
                 early_en_q <= held_wdata_q[0];
                 train_en_q <= held_wdata_q[1];
+                pred_strict_q <= held_wdata_q[4];
             end
             if (ctrl_write && held_wdata_q[2]) begin
                 flush_pending_q <= 1'b1;
@@ -303,6 +307,7 @@ module lsu_ctrl (
 
     assign early_en = early_en_q;
     assign train_en = train_en_q;
+    assign pred_strict = pred_strict_q;
     assign flush_start = flush_start_q;
     assign par_inj = par_inj_q;
 
diff --git a/rtl/lsu_early.sv b/rtl/lsu_early.sv
index 42a22bf..bce573d 100644
--- a/rtl/lsu_early.sv
+++ b/rtl/lsu_early.sv
@@ -220,6 +220,7 @@ module lsu_early #(
     logic             predict_ready;
     logic             early_en;
     logic             train_en;
+    logic             pred_strict;
     logic             flush_start;
     logic             par_inj;
     logic             par_inj_used;
@@ -556,6 +557,7 @@ module lsu_early #(
         .train_valid   (trn_valid_q),
         .train_pc      (trn_pc_q),
         .train_en      (train_en),
+        .pred_strict   (pred_strict),
         .fail_valid    (fail_valid),
         .fail_pc       (fail_pc),
         .flush_start   (flush_start),
@@ -582,6 +584,7 @@ module lsu_early #(
         .core_ready    (core_ready_q),
         .early_en      (early_en),
         .train_en      (train_en),
+        .pred_strict   (pred_strict),
         .flush_start   (flush_start),
         .par_inj       (par_inj),
         .flush_busy    (pred_sweep_busy),
diff --git a/rtl/lsu_predictor.sv b/rtl/lsu_predictor.sv
index ace1811..d8e0682 100644
--- a/rtl/lsu_predictor.sv
+++ b/rtl/lsu_predictor.sv
@@ -10,6 +10,7 @@ module lsu_predictor (
     input  logic        train_valid,
     input  logic [35:1] train_pc,
     input  logic        train_en,
+    input  logic        pred_strict,
     input  logic        fail_valid,
     input  logic [35:1] fail_pc,
 
@@ -77,6 +78,8 @@ module lsu_predictor (
     logic lookup_port;
     set_t read_set;
     logic read_parity_ok;
+    logic way0_counter_ok;
+    logic way1_counter_ok;
     logic way0_ready;
     logic way1_ready;
 
@@ -91,8 +94,11 @@ module lsu_predictor (
         end
     end
 
-    assign way0_ready = read_set.way0.valid & (read_set.way0.tag == lookup_tag_q) & (read_set.way0.counter != 2'd3);
-    assign way1_ready = read_set.way1.valid & (read_set.way1.tag == lookup_tag_q) & (read_set.way1.counter != 2'd3);
+    // Counter limit per way
+    assign way0_counter_ok = pred_strict ? (read_set.way0.counter == 2'd0) : (read_set.way0.counter != 2'd3);
+    assign way1_counter_ok = pred_strict ? (read_set.way1.counter == 2'd0) : (read_set.way1.counter != 2'd3);
+    assign way0_ready = read_set.way0.valid & (read_set.way0.tag == lookup_tag_q) & way0_counter_ok;
+    assign way1_ready = read_set.way1.valid & (read_set.way1.tag == lookup_tag_q) & way1_counter_ok;
     assign predict_ready = lookup_read_q & read_parity_ok & (way0_ready | way1_ready);
 
     // UPDATE QUEUE
diff --git a/design.json b/design.json
index 4c0d68c..284abca 100644
--- a/design.json
+++ b/design.json
@@ -54,18 +54,19 @@
     "data": [
       "tests/cases/mix_1.hex",
       "tests/cases/mix_2.hex",
-      "tests/cases/workload.hex"
+      "tests/cases/workload.hex",
+      "tests/cases/strict.hex"
     ],
     "timescale": "1ns/1ps",
     "seconds": 10,
     "plusargs": [
       "+test=plain,fault_store",
-      "+test=flush_lookup,early,stale_op",
+      "+test=flush_lookup,early,stale_op,strict",
       "+test=violation",
       "+test=collide",
       "+test=miss,replay_miss",
-      "+test=reset_core,fill_reset",
-      "+test=ahb,reset_ahb,ahb_phase",
+      "+test=reset_core,fill_reset,strict_reset",
+      "+test=ahb,reset_ahb,ahb_phase,strict_switch",
       "+test=parity,parity_buffered",
       "+test=precise",
       "+test=mix +seed=1",
diff --git a/model/lsu_model.py b/model/lsu_model.py
index 1a8b3c8..aedbf00 100644
--- a/model/lsu_model.py
+++ b/model/lsu_model.py
@@ -8,9 +8,18 @@ MASK64 = (1 << 64) - 1
 MASK36 = (1 << 36) - 1
 GOLDEN = 0x9E3779B97F4A7C15
 
-OP_LOAD, OP_STORE, OP_ALU, OP_TRAIN, OP_FLUSH, OP_WRONG, OP_GAP, OP_MARK, OP_FINAL = range(9)
+OP_LOAD, OP_STORE, OP_ALU, OP_TRAIN, OP_FLUSH, OP_WRONG, OP_GAP, OP_MARK, OP_FINAL, OP_CTRL = range(10)
 OP_END = 15
 
+CTRL_EARLY_EN = 0x01
+CTRL_TRAIN_EN = 0x02
+CTRL_PRED_FLUSH = 0x04
+CTRL_PRED_STRICT = 0x10
+
+# aux of a window load in the strict case
+TAKES_ENTRY = 0x1
+BASE_REWRITTEN = 0x2
+
 REGION_BASE = 0x4000_0000
 REGIONS = 8
 BASE_REGS = range(1, 8)
@@ -112,6 +121,45 @@ class Lsu:
                 self.mem[index] = merge(self.read(index), addr & 7, op["size"], op["data"])
 
 
+# READINESS PREDICTOR
+# The note leaves the LRU bit after a failure open, so the cases never
+# write a third PC into a set.
+class Predictor:
+    def __init__(self):
+        self.flush()
+
+    def flush(self):
+        self.sets = [{"ways": [None, None], "lru": 0} for _ in range(128)]
+
+    def find(self, pc):
+        entry = self.sets[pc & 0x7F]
+        for number, way in enumerate(entry["ways"]):
+            if way is not None and way["tag"] == pc >> 7:
+                return entry, way
+        return entry, None
+
+    def ready(self, pc, strict):
+        _, way = self.find(pc)
+        if way is None:
+            return False
+        return way["counter"] == 0 if strict else way["counter"] < 3
+
+    def train(self, pc):
+        entry, way = self.find(pc)
+        if way is None:
+            number = entry["lru"]
+            entry["ways"][number] = {"tag": pc >> 7, "counter": 0}
+        else:
+            number = entry["ways"].index(way)
+            way["counter"] = max(way["counter"] - 1, 0)
+        entry["lru"] = 1 - number
+
+    def fail(self, pc):
+        _, way = self.find(pc)
+        if way is not None:
+            way["counter"] = min(way["counter"] + 1, 3)
+
+
 # CASE FILES
 FIELDS = [
     ("kind", 0, 4), ("tag", 4, 6), ("pc", 10, 35), ("base_reg", 45, 5), ("offset", 50, 12),
@@ -176,6 +224,8 @@ class Generator:
         self.model = Lsu()
         self.tag = 0
         self.region_of = {}
+        self.predictor = Predictor()
+        self.ctrl = CTRL_EARLY_EN | CTRL_TRAIN_EN
 
     def emit(self, op):
         self.model.execute(op)
@@ -263,6 +313,27 @@ class Generator:
             self.emit(new_op(OP_TRAIN, pc=pc))
             self.emit(new_op(OP_GAP, aux=8))
 
+    def set_ctrl(self, value):
+        self.ctrl = value
+        if value & CTRL_PRED_FLUSH:
+            self.predictor.flush()
+        self.emit(new_op(OP_CTRL, aux=value))
+
+    def train(self, pc):
+        if self.ctrl & CTRL_TRAIN_EN:
+            self.predictor.train(pc)
+        self.emit(new_op(OP_TRAIN, pc=pc))
+
+    # A rewritten base flags the done entry, which counts as a failure
+    def early_load(self, reg, set_index, dword, pc, rewrite=False):
+        strict = self.ctrl & CTRL_PRED_STRICT
+        taken = bool(self.ctrl & CTRL_EARLY_EN) and self.predictor.ready(pc, strict)
+        op = self.memory_op(OP_LOAD, reg, set_index, dword, 0, 3, True, pc)
+        op["aux"] = (TAKES_ENTRY if taken else 0) | (BASE_REWRITTEN if rewrite else 0)
+        if taken and rewrite:
+            self.predictor.fail(pc)
+        return op
+
     def epilogue(self):
         for reg in range(32):
             self.emit(new_op(OP_FINAL, dst=reg, data=self.model.regs[reg]))
@@ -307,10 +378,99 @@ def make_workload():
     return gen.ops
 
 
+# Counters 0 to 3 in both ways of one set under both settings of PRED_STRICT,
+# then training reports, EARLY_EN, TRAIN_EN and PRED_FLUSH around a change of
+# setting. The four lines sit in one cache set, one per way, and are loaded
+# first, so that every early op hits.
+STRICT_PAIRS = [(0x1A00 + 0x2C, 0x2B00 + 0x2C), (0x3C00 + 0x51, 0x4D00 + 0x51)]
+STRICT_CACHE_SET = 21
+
+
+def make_strict():
+    gen = Generator(0x0057_121C)
+    r = gen.random
+    gen.prologue()
+    for reg in range(1, 5):
+        for dword in range(8):
+            gen.memory_op(OP_LOAD, reg, STRICT_CACHE_SET, dword, 0, 3, False, 0)
+    base = CTRL_EARLY_EN | CTRL_TRAIN_EN
+    strict = base | CTRL_PRED_STRICT
+
+    def load(pc, rewrite=False):
+        gen.early_load(r.range(1, 4), STRICT_CACHE_SET, r.below(8), pc, rewrite)
+
+    # Levels: A is raised to 3 with B at 0, then B with A at 3
+    first, second = STRICT_PAIRS[0]
+    gen.train(first)
+    gen.train(second)
+    for target in (first, second):
+        for count in range(4):
+            for ctrl in (base, strict):
+                gen.set_ctrl(ctrl)
+                load(first)
+                load(second)
+            if count < 3:
+                gen.set_ctrl(base)
+                load(target, rewrite=True)
+
+    # Training reports while the bit is set, and TRAIN_EN clear
+    gen.set_ctrl(strict)
+    for _ in range(3):
+        gen.train(first)
+        load(first)
+        gen.set_ctrl(base)
+        load(first)
+        gen.set_ctrl(strict)
+    load(first)
+    gen.set_ctrl(CTRL_EARLY_EN | CTRL_PRED_STRICT)
+    gen.train(second)
+    gen.set_ctrl(strict)
+    load(second)
+    gen.set_ctrl(base)
+    load(second)
+
+    # PRED_FLUSH with the bit set, and with the bit cleared by the same write
+    other, partner = STRICT_PAIRS[1]
+    gen.train(other)
+    gen.train(partner)
+    gen.set_ctrl(base)
+    load(other, rewrite=True)
+    load(partner)
+    gen.set_ctrl(strict | CTRL_PRED_FLUSH)
+    load(other)
+    load(partner)
+    gen.train(other)
+    gen.train(partner)
+    load(other)
+    gen.set_ctrl(base)
+    load(partner, rewrite=True)
+    load(partner)
+    gen.set_ctrl(strict)
+    load(partner)
+    load(other)
+    gen.set_ctrl(base | CTRL_PRED_FLUSH)
+    load(other)
+    gen.train(other)
+    load(other, rewrite=True)
+    load(other)
+    gen.set_ctrl(strict)
+    load(other)
+
+    # EARLY_EN clear with the bit set
+    gen.set_ctrl(CTRL_TRAIN_EN | CTRL_PRED_STRICT)
+    gen.train(partner)
+    load(partner)
+    gen.set_ctrl(base)
+    load(partner)
+    gen.epilogue()
+    return gen.ops
+
+
 CASES = {
     "mix_1": lambda: make_mix(1, 3000),
     "mix_2": lambda: make_mix(2, 3000),
     "workload": make_workload,
+    "strict": make_strict,
 }
 
 
diff --git a/tb/lsu_ahb_master.sv b/tb/lsu_ahb_master.sv
index b2a077b..2a51299 100644
--- a/tb/lsu_ahb_master.sv
+++ b/tb/lsu_ahb_master.sv
@@ -38,6 +38,7 @@ module lsu_ahb_master (
   int       done_resp [int];
   logic [31:0] done_data [int];
   longint   done_hcycle [int];
+  realtime  done_time [int];     // edge at which the access ended
   realtime  addr_time [int];     // edge that took the address phase
   int       next_id;
 
@@ -176,6 +177,7 @@ module lsu_ahb_master (
     done_resp[id] = resp;
     done_data[id] = data;
     done_hcycle[id] = hcycle;
+    done_time[id] = $realtime - tick_ns;
   endfunction
 
   // EDGE AND TICK
diff --git a/tb/lsu_early_tb.sv b/tb/lsu_early_tb.sv
index f81c786..0195639 100644
--- a/tb/lsu_early_tb.sv
+++ b/tb/lsu_early_tb.sv
@@ -4086,6 +4086,428 @@ module lsu_early_tb;
     check_counters("ahb_phase");
   endtask
 
+  // ================================================================
+  // CTRL.PRED_STRICT
+  // ================================================================
+  // One PC with its failure counter at one and one at zero, each in its own
+  // predictor set. The strict setting tells them apart, EARLY_EN does not.
+  localparam logic [35:1] STRICT_PC_ONE  = 35'h2050;
+  localparam logic [35:1] STRICT_PC_ZERO = 35'h2052;
+  localparam int SWITCH_LOADS = 20;
+
+  bit toggler_on;
+  bit toggler_running;
+
+  task automatic strict_ctrl(logic [31:0] value, string what);
+    logic [31:0] data;
+    int polls;
+    ahb_write(REG_CTRL, value);
+    polls = 0;
+    do begin
+      ahb_read(REG_CTRL, data);
+      if (polls == 0 && value[2] && !data[2])
+        fail($sformatf("%s: PRED_FLUSH reads 0 right after it was written", what));
+      polls++;
+    end while (data[2] && polls < 60);
+    if (data != (value & (CTRL_EARLY_EN | CTRL_TRAIN_EN | CTRL_PRED_STRICT)))
+      fail($sformatf("%s: CTRL reads %h after a write of %h", what, data, value));
+  endtask
+
+  // Window copy at w and in-order copy sixteen edges later, with the line
+  // present, so that an entry taken is an early result
+  task automatic strict_probe(logic [35:1] pc, bit taken, string what);
+    int alloc0;
+    logic [63:0] a;
+    a = addr_of(1, 30, bench_random.below(8));
+    load(next_tag(), a, 2'd3, 0, 5'd20);
+    drain(3000);
+    read_counter(REG_EARLY_ALLOC, alloc0);
+    early_pair(next_tag(), pc, a, 2'd3, 0, 5'd21, 16, taken ? EXPECT_EARLY : EXPECT_RES);
+    drain(300);
+    delta_expect(REG_EARLY_ALLOC, alloc0, int'(taken), what);
+  endtask
+
+  task automatic strict_pcs_setup();
+    int fail0;
+    logic [5:0] t;
+    logic [63:0] a;
+    train(STRICT_PC_ONE);
+    train_and_wait(STRICT_PC_ZERO);
+    a = addr_of(2, 30, 1);
+    load(next_tag(), a, 2'd3, 0, 5'd19);
+    drain(3000);
+    read_counter(REG_EARLY_FAIL, fail0);
+    t = next_tag();
+    window(t, STRICT_PC_ONE, 5'd2, a, 12'd0, 2'd3, 0);
+    ticks(14);
+    write_reg(0, 5'd2, a);
+    tick();
+    issue(0, t, a, 12'd0, 2'd3, 0, 5'd19, '0, EXPECT_RES, 0);
+    drain(300);
+    delta_expect(REG_EARLY_FAIL, fail0, 1, "failure that raises the counter to one");
+  endtask
+
+  // STRICT CASE FROM THE MODEL
+  // aux bit 0 of a window load: its window copy takes an entry. Bit 1: its
+  // base register is rewritten once the entry is done, so the load replays
+  // and a failure is counted.
+  task automatic strict_case_load(op_t op, int number);
+    int alloc0;
+    int fail0;
+    bit taken;
+    bit rewrite;
+    int port;
+    logic [63:0] base;
+    string what;
+    taken = op.aux[0];
+    rewrite = op.aux[1];
+    what = $sformatf("strict case window load %0d, pc %h", number, op.pc);
+    if (taken)
+      what = {what, ", takes an entry"};
+    else
+      what = {what, ", takes no entry"};
+    if (rewrite)
+      what = {what, ", base rewritten"};
+    read_counter(REG_EARLY_ALLOC, alloc0);
+    read_counter(REG_EARLY_FAIL, fail0);
+    base = reg_arch[op.base_reg];
+    window(op.tag, op.pc, op.base_reg, base, op.offset, op.size, op.sgn);
+    ticks(14);
+    if (rewrite) begin
+      write_reg(0, op.base_reg, base);
+      tick();
+    end
+    port = (taken && !rewrite) ? EXPECT_EARLY : EXPECT_RES;
+    issue(0, op.tag, base, op.offset, op.size, op.sgn, op.dst, '0, port, port == EXPECT_EARLY ? 2 : 0);
+    drain(300);
+    delta_expect(REG_EARLY_ALLOC, alloc0, int'(taken), what);
+    delta_expect(REG_EARLY_FAIL, fail0, int'(taken && rewrite), what);
+  endtask
+
+  task automatic test_strict();
+    logic [31:0] values [6];
+    int loads;
+    int writes;
+
+    // Read-back, with the bits above 4 ignored
+    values = '{32'h10, 32'h11, 32'h12, 32'h13, 32'hFFFF_FFF3, 32'hFFFF_FFE3};
+    foreach (values[i])
+      strict_ctrl(values[i], "read-back");
+    ahb_expect(REG_STATUS, 32'h0, "STATUS next to PRED_STRICT");
+    strict_ctrl(32'h3, "read-back");
+
+    // The model starts from a register file of zeros
+    for (int r = 1; r < 32; r++) begin
+      write_reg(r % 2, 5'(r), 64'd0);
+      if (r % 2 == 0)
+        tick();
+    end
+    drain(300);
+
+    load_case("strict");
+    loads = 0;
+    writes = 0;
+    foreach (prog[i]) begin
+      op_t op;
+      op = prog[i];
+      case (op.kind)
+        OP_ALU: begin
+          write_reg(alu_lane, op.dst, op.data);
+          alu_lane = 1 - alu_lane;
+          tick();
+        end
+        OP_LOAD: begin
+          if (op.win) begin
+            strict_case_load(op, loads);
+            loads++;
+          end else begin
+            issue(0, op.tag, reg_arch[op.base_reg], op.offset, op.size, op.sgn, op.dst, '0, EXPECT_ANY, 0);
+          end
+        end
+        OP_TRAIN:
+          train_and_wait(op.pc);
+        OP_CTRL: begin
+          drain(3000);
+          strict_ctrl(32'(op.aux), $sformatf("strict case write %0d", writes));
+          writes++;
+        end
+        OP_FINAL:
+          final_value[op.dst] = op.data;
+        default:
+          fail($sformatf("strict case: op kind %0d at line %0d is not expected", op.kind, i));
+      endcase
+    end
+    if (loads == 0)
+      fail("strict case has no window loads");
+    drain(3000);
+    check_counters("strict");
+    check_final_registers();
+  endtask
+
+  // WRITES OF CTRL IN MID-TRAFFIC
+  // Window loads of one PC at consecutive edges over a write of CTRL, their
+  // in-order copies later and one at a time, so that the port of each result
+  // shows whether its window copy took an entry. The first window load
+  // decided with the new value is captured at c-1, where c is the edge at
+  // which the core side takes the write.
+  task automatic switch_round(logic [31:0] from_value, logic [31:0] to_value, logic [35:1] pc,
+                              bit ready_old, bit ready_new, string what);
+    logic [5:0]  tags [SWITCH_LOADS];
+    logic [63:0] addrs [SWITCH_LOADS];
+    realtime     captured_at [SWITCH_LOADS];
+    bit          took [SWITCH_LOADS];
+    int          id;
+    int          resp;
+    int          alloc0;
+    int          valid0;
+    int          old_count;
+    int          taken_count;
+    realtime     take_time;
+    logic [31:0] unused;
+
+    ahb_write(REG_CTRL, from_value);
+    read_counter(REG_EARLY_ALLOC, alloc0);
+    read_counter(REG_EARLY_VALID, valid0);
+    u_ahb.idle(12);
+    tick();
+
+    // Burst from the edge after the address phase on
+    id = u_ahb.post(1'b1, REG_CTRL, to_value, 3'd2, 2'b10);
+    while (!u_ahb.data_valid)
+      tick();
+    for (int n = 0; n < SWITCH_LOADS; n++) begin
+      tags[n] = next_tag();
+      addrs[n] = addr_of(n % 4, 24, n / 4);
+      set_window(tags[n], pc, addrs[n]);
+      tick();
+      if (!win_captured)
+        fail($sformatf("%s: window load %0d not captured", what, n));
+      captured_at[n] = $realtime - tick_ns;
+      win_valid = 0;
+    end
+    u_ahb.wait_done(id, resp, unused);
+    if (resp != RESP_OKAY)
+      fail($sformatf("%s: write of CTRL answered %0d", what, resp));
+    ticks(30);
+
+    // In-order copies nine edges apart, so that no result meets another
+    taken_count = 0;
+    for (int n = 0; n < SWITCH_LOADS; n++) begin
+      issue(0, tags[n], addrs[n], 12'd0, 2'd3, 0, 5'(8 + n), '0, EXPECT_ANY, 0);
+      took[n] = 0;
+      for (int k = 0; k < 8; k++) begin
+        tick();
+        if (early_seen && last_result_tag == tags[n])
+          took[n] = 1;
+      end
+      taken_count += int'(took[n]);
+    end
+    drain(300);
+    delta_expect(REG_EARLY_ALLOC, alloc0, taken_count, what);
+    delta_expect(REG_EARLY_VALID, valid0, taken_count, what);
+
+    old_count = 0;
+    while (old_count < SWITCH_LOADS && took[old_count] == ready_old)
+      old_count++;
+    for (int n = old_count; n < SWITCH_LOADS; n++)
+      if (took[n] != ready_new) begin
+        fail($sformatf("%s: window load %0d was decided with the old value after load %0d had the new one",
+                       what, n, old_count));
+        return;
+      end
+    if (ready_old == ready_new)
+      return;
+    if (old_count == 0) begin
+      fail($sformatf("%s: every window load of the burst saw the new value", what));
+      return;
+    end
+    if (old_count == SWITCH_LOADS) begin
+      fail($sformatf("%s: no window load of the burst saw the new value", what));
+      return;
+    end
+
+    // The take edge against the handshake bounds of the note
+    take_time = captured_at[old_count] + period_ns;
+    if (trace_on)
+      $display("%0d SWITCH %s: c %0.3f ns after the address phase, %0.3f ns before the end", cycle, what,
+               take_time - u_ahb.addr_time[id], u_ahb.done_time[id] - take_time);
+    if (take_time <= u_ahb.addr_time[id] + HCLK_NS + 2 * period_ns)
+      fail($sformatf("%s: new value used from edge c at %0.3f ns, not more than one hclk and two clk cycles after the address phase at %0.3f ns",
+                     what, take_time, u_ahb.addr_time[id]));
+    if (take_time >= u_ahb.done_time[id] - 3 * HCLK_NS)
+      fail($sformatf("%s: new value used from edge c at %0.3f ns, not more than three hclk cycles before the write ended at %0.3f ns",
+                     what, take_time, u_ahb.done_time[id]));
+  endtask
+
+  task automatic strict_toggler();
+    toggler_running = 1;
+    while (toggler_on) begin
+      ahb_write(REG_CTRL, CTRL_EARLY_EN | CTRL_TRAIN_EN | CTRL_PRED_STRICT);
+      u_ahb.idle(bench_random.range(2, 60));
+      ahb_write(REG_CTRL, CTRL_EARLY_EN | CTRL_TRAIN_EN);
+      u_ahb.idle(bench_random.range(2, 60));
+    end
+    toggler_running = 0;
+  endtask
+
+  task automatic test_strict_switch();
+    logic [31:0] base;
+    logic [31:0] strict;
+
+    base = CTRL_EARLY_EN | CTRL_TRAIN_EN;
+    strict = base | CTRL_PRED_STRICT;
+    for (int n = 0; n < 4; n++)
+      load(next_tag(), addr_of(n, 24, 0), 2'd3, 0, 5'd8);
+    drain(3000);
+    strict_pcs_setup();
+
+    for (int round = 0; round < 6; round++) begin
+      switch_round(base, strict, STRICT_PC_ONE, 1, 0, $sformatf("PRED_STRICT set, round %0d", round));
+      u_ahb.idle(round % 3);
+      switch_round(strict, base, STRICT_PC_ONE, 0, 1, $sformatf("PRED_STRICT cleared, round %0d", round));
+      u_ahb.idle(round % 2);
+    end
+    switch_round(base, strict, STRICT_PC_ZERO, 1, 1, "PRED_STRICT set, counter at zero");
+    switch_round(strict, base, STRICT_PC_ZERO, 1, 1, "PRED_STRICT cleared, counter at zero");
+    switch_round(strict, CTRL_TRAIN_EN | CTRL_PRED_STRICT, STRICT_PC_ZERO, 1, 0, "EARLY_EN cleared with PRED_STRICT set");
+    switch_round(CTRL_TRAIN_EN | CTRL_PRED_STRICT, strict, STRICT_PC_ZERO, 0, 1, "EARLY_EN set with PRED_STRICT set");
+    ahb_write(REG_CTRL, base);
+
+    // Random traffic with window copies while the bit flips
+    for (int n = 0; n < 16; n++)
+      train(35'(24'h800 + n * 2));
+    traffic_sets = '{8, 9, 10};
+    traffic_settings(4, 25, 4, 85);
+    win_ahead_min = 3;
+    win_ahead_max = 12;
+    toggler_on = 1;
+    fork
+      strict_toggler();
+    join_none
+    traffic(900, 60000);
+    toggler_on = 0;
+    while (toggler_running)
+      tick();
+    ahb_write(REG_CTRL, base);
+    check_counters("strict_switch");
+    check_final_registers();
+  endtask
+
+  // EACH RESET ALONE WITH THE BIT SET
+  task automatic strict_traffic(int count);
+    prog.delete();
+    traffic_prologue();
+    make_traffic(count);
+    engine_start();
+  endtask
+
+  task automatic test_strict_reset();
+    logic [31:0] data;
+    logic [31:0] unused;
+    int resp;
+    int id;
+    int id_read;
+    int id_write;
+    logic [31:0] base;
+    logic [31:0] strict;
+
+    base = CTRL_EARLY_EN | CTRL_TRAIN_EN;
+    strict = base | CTRL_PRED_STRICT;
+    u_l2.stray_percent = 0;
+    for (int n = 0; n < 16; n++)
+      train(35'(24'h800 + n * 2));
+    traffic_sets = '{12, 20};
+    traffic_settings(6, 35, 3, 60);
+    win_ahead_min = 3;
+    win_ahead_max = 12;
+
+    // rst_n alone in mid-traffic, then a load and an AHB read in the first cycle after the readies rise
+    strict_ctrl(strict, "before rst_n");
+    strict_traffic(3000);
+    ticks(400);
+    core_reset(6);
+    fork
+      read_after_core_ready(REG_CTRL, 32'h3, "CTRL after rst_n alone with PRED_STRICT set");
+      first_access_after_reset();
+    join
+    check_counters("after rst_n alone with PRED_STRICT set");
+    strict_pcs_setup();
+    strict_probe(STRICT_PC_ONE, 1, "counter at one after rst_n alone");
+
+    // rst_n alone inside the request window of a write that sets the bit
+    for (int delay = 0; delay < 6; delay++) begin
+      id = u_ahb.post(1'b1, REG_CTRL, strict, 3'd2, 2'b10);
+      while (!u_ahb.data_valid)
+        tick();
+      ticks(delay * 2);
+      core_reset(6);
+      u_ahb.wait_done(id, resp, unused);
+      if (resp == RESP_LOST)
+        fail("write of PRED_STRICT lost in a core reset");
+      first_access_after_reset();
+      ahb_until_okay(REG_CTRL, data, 20);
+      if (data != 32'h3)
+        fail($sformatf("CTRL reads %h after rst_n inside the request window of a write of PRED_STRICT", data));
+    end
+    strict_pcs_setup();
+    strict_probe(STRICT_PC_ONE, 1, "counter at one after rst_n inside a write of PRED_STRICT");
+    strict_probe(STRICT_PC_ZERO, 1, "counter at zero after rst_n inside a write of PRED_STRICT");
+
+    // hresetn alone in mid-traffic, then a read and a write in the first cycle after it
+    strict_ctrl(strict, "before hresetn");
+    strict_traffic(1500);
+    ticks(300);
+    u_ahb.pulse_reset(4);
+    id_read = u_ahb.post(1'b0, REG_CTRL, '0, 3'd2, 2'b10);
+    id_write = u_ahb.post(1'b1, REG_PARITY, 32'h21, 3'd2, 2'b10);
+    u_ahb.wait_done(id_read, resp, data);
+    if (resp != RESP_OKAY || data != strict)
+      fail($sformatf("CTRL after hresetn alone: response %0d, value %h, expected %h", resp, data, strict));
+    u_ahb.wait_done(id_write, resp, unused);
+    if (resp != RESP_OKAY)
+      fail($sformatf("write in the first cycle after hresetn answered %0d", resp));
+    while (!engine_done)
+      tick();
+    engine_on = 0;
+
+    // A program that ends with a flush op leaves win_flush high
+    win_flush = 0;
+    drain(6000);
+    ahb_expect(REG_PARITY, 32'h21, "write in the first cycle after hresetn");
+    strict_probe(STRICT_PC_ONE, 0, "counter at one after hresetn alone");
+    strict_probe(STRICT_PC_ZERO, 1, "counter at zero after hresetn alone");
+
+    // hresetn alone inside the request window of a write that flips the bit.
+    // The write may or may not take effect, and the predictor must follow
+    // what CTRL reads.
+    for (int delay = 0; delay < 8; delay++) begin
+      logic [31:0] old_value;
+      logic [31:0] new_value;
+      old_value = (delay % 2 == 0) ? base : strict;
+      new_value = old_value ^ CTRL_PRED_STRICT;
+      ahb_write(REG_CTRL, old_value);
+      id = u_ahb.post(1'b1, REG_CTRL, new_value, 3'd2, 2'b10);
+      @(posedge hclk);
+      while (!u_ahb.data_valid)
+        @(posedge hclk);
+      u_ahb.idle(delay);
+      u_ahb.pulse_reset(4);
+      id_read = u_ahb.post(1'b0, REG_CTRL, '0, 3'd2, 2'b10);
+      u_ahb.wait_done(id_read, resp, data);
+      tick();
+      if (resp != RESP_OKAY || (data != old_value && data != new_value)) begin
+        fail($sformatf("CTRL after hresetn %0d hclk into a write of %h over %h: response %0d, value %h",
+                       delay, new_value, old_value, resp, data));
+      end else begin
+        strict_probe(STRICT_PC_ONE, !data[4], $sformatf("counter at one, CTRL reads %h after hresetn %0d hclk into its write",
+                                                       data, delay));
+      end
+    end
+    ahb_write(REG_CTRL, base);
+    check_counters("strict_reset");
+    check_final_registers();
+  endtask
+
   // ================================================================
   // RANDOM MIXES AND THE WORKLOAD FROM THE MODEL
   // ================================================================
@@ -4199,6 +4621,9 @@ module lsu_early_tb;
       "stale_op":        test_stale_op();
       "fill_reset":      test_fill_reset();
       "ahb_phase":       test_ahb_phase();
+      "strict":          test_strict();
+      "strict_switch":   test_strict_switch();
+      "strict_reset":    test_strict_reset();
       default:           fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff --git a/tb/lsu_tb_pkg.sv b/tb/lsu_tb_pkg.sv
index 80adabd..5e0f0e8 100644
--- a/tb/lsu_tb_pkg.sv
+++ b/tb/lsu_tb_pkg.sv
@@ -19,6 +19,7 @@ package lsu_tb_pkg;
   localparam logic [31:0] CTRL_TRAIN_EN   = 32'h2;
   localparam logic [31:0] CTRL_PRED_FLUSH = 32'h4;
   localparam logic [31:0] CTRL_PAR_INJ    = 32'h8;
+  localparam logic [31:0] CTRL_PRED_STRICT = 32'h10;
 
   // AHB master outcome of one access
   localparam int RESP_OKAY  = 0;
@@ -36,6 +37,7 @@ package lsu_tb_pkg;
     OP_GAP   = 4'd6,
     OP_MARK  = 4'd7,
     OP_FINAL = 4'd8,   // expected final register value
+    OP_CTRL  = 4'd9,   // write of CTRL with the value in aux
     OP_END   = 4'd15
   } op_kind_e;
 
diff --git a/tests/cases/strict.hex b/tests/cases/strict.hex
new file mode 100644
index 0000000..88bb089
--- /dev/null
+++ b/tests/cases/strict.hex
@@ -0,0 +1,187 @@
+// generated by python3 model/lsu_model.py --out tests/cases (case strict)
+0000000000000000000000000000000000000040000800020000000000000002
+0000000000000000000000000000000000000040001800040000000000000002
+0000000000000000000000000000000000000040002800060000000000000002
+0000000000000000000000000000000000000040003800080000000000000002
+00000000000000000000000000000000000000400048000a0000000000000002
+00000000000000000000000000000000000000400058000c0000000000000002
+00000000000000000000000000000000000000400068000e0000000000000002
+00000040000540309b0602136e836cf210736acf9a36b53cf500200000000010
+000000400005488ab8aacef5d4741335861f5bb3b756441af520200000000020
+00000040000550375c8713c976bd1f047f798a4ce908d027f540200000000030
+00000040000558034fd8277e7d885d26250c5d356104a415f560200000000040
+0000004000056061083636cd1449f69574af641c1db1be30f580200000000050
+00000040000568db852cc872e9f0e34c53cf2a7695b09d3df5a0200000000060
+00000040000570ab2a2bdf728b479df10aaf77411694fa20f5c0200000000070
+000000400005788ebd54e45c567c57e51c0f8c9eb3c8eb35f5e0200000000080
+000000400015403dac42edca240ab426fdbabd395789051df500400000000090
+0000004000154813d66478d1cfff4fa73c95b81db8a76332f5204000000000a0
+000000400015501e7bb162c2a6df70639cfc995bdca18b1ff5404000000000b0
+00000040001558ff12ca3041e14ebc76de4eac619a5fc823f5604000000000c0
+000000400015600c167f61e001dff9668469ff02298b913df5804000000000d0
+000000400015689b8eda42253102ea6752fdda1302c4b728f5a04000000000e0
+000000400015701d0e08ba9872d38adbf3ebfc3b78ed263bf5c04000000000f0
+0000004000157826e8d2c956ac14faeee2e30a1f92226834f5e0400000000100
+000000400025401bec65c19ed032a0b022e19c63644e7513f500600000000110
+000000400025480b4dc8a1768a08b1a0f9fc45a2c61e361bf520600000000120
+00000040002550c9aecc24098dcb081f50ea59d455c56732f540600000000130
+000000400025586ecb0b0034f2883600e9543356acb34823f560600000000140
+000000400025608960fbc111368d789be3bc2b777f3ebd16f580600000000150
+000000400025688d0e422bd49e053dd93c077e90e305871df5a0600000000160
+000000400025707f24087367701b96737b23acd48d4b542cf5c0600000000170
+00000040002578b1631616133c05304b4a16db1cf680ed2ff5e0600000000180
+000000400035403131c68dcaf53b8dcf04789c688bb57719f500800000000190
+0000004000354891995b42c3b82ff5a1bd8e7fe957ef7616f5208000000001a0
+00000040003550d372d561ddc093d5234577a6807705b829f5408000000001b0
+00000040003558afaeafbc1e1d0c9ce516422f73e223f93bf5608000000001c0
+0000004000356034b34289a8555bafe5423a3fdaa0c0a01df5808000000001d0
+000000400035681f87d279539b866af06adf58fc587bd125f5a08000000001e0
+00000040003570e0131aba4180ad4562e983924086491e32f5c08000000001f0
+000000400035786fc5f0412d4fa0c50be42f540d63a2cf26f5e0800000000200
+000000000000000000000000000000000000000000000000000000000068b003
+0000000000000000000000000000000000000000000000000000000000acb003
+0003000000000000000000000000000000000000000000000000000000000009
+0001004000157826e8d2c956ac14faef2e8e4ef059ed7158f5e040000068b210
+0001004000354891995b42c3b82ff53b1e4ab0af4910e27bf520800000acb220
+0013000000000000000000000000000000000000000000000000000000000009
+000100400025688d0e422bd49e053d91fd62b933802b7c7ff5a060000068b230
+000100400025401bec65c19ed032a08016b973bc9a68be54f500600000acb240
+0003000000000000000000000000000000000000000000000000000000000009
+00030040000568db852cc872e9f0e3d76c5635975be6d667f5a020000068b250
+0003000000000000000000000000000000000000000000000000000000000009
+000100400005788ebd54e45c567c57393ac153c95f887d79f5e020000068b260
+00010040000570ab2a2bdf728b479d6bb546709f32a36e7ff5c0200000acb270
+0013000000000000000000000000000000000000000000000000000000000009
+0000004000154813d66478d1cfff4fe2ebbe89f320d8c85af52040000068b280
+000100400005788ebd54e45c567c5744ab17105532ca2962f5e0200000acb290
+0003000000000000000000000000000000000000000000000000000000000009
+00030040003570e0131aba4180ad458a7d57b0aa17d5f457f5c080000068b2a0
+0003000000000000000000000000000000000000000000000000000000000009
+00010040000558034fd8277e7d885deba54113f62f52667af56020000068b2b0
+000100400025688d0e422bd49e053d5aa973e4e3513e016ef5a0600000acb2c0
+0013000000000000000000000000000000000000000000000000000000000009
+00000040003558afaeafbc1e1d0c9c1dbc60f7f369b7e866f56080000068b2d0
+00010040001558ff12ca3041e14ebc136cb682e0aac6877cf560400000acb2e0
+0003000000000000000000000000000000000000000000000000000000000009
+000300400035681f87d279539b866a4f968efe8e52bfca6ef5a080000068b2f0
+0003000000000000000000000000000000000000000000000000000000000009
+00000040002550c9aecc24098dcb08423871505eede38855f54060000068b300
+000100400035786fc5f0412d4fa0c5e33eed1f27e0bc187df5e0800000acb310
+0013000000000000000000000000000000000000000000000000000000000009
+000000400025608960fbc111368d78d95220087c841f2e69f58060000068b320
+000100400015701d0e08ba9872d38aa29813112ccbf93872f5c0400000acb330
+0003000000000000000000000000000000000000000000000000000000000009
+00000040000570ab2a2bdf728b479de46968b4b9f930c05af5c020000068b340
+000100400025608960fbc111368d7890f13a9390ab8f387df580600000acb350
+0013000000000000000000000000000000000000000000000000000000000009
+00000040003570e0131aba4180ad45c68505a1801488a674f5c080000068b360
+000100400025480b4dc8a1768a08b1b252a728debfed367ef520600000acb370
+0003000000000000000000000000000000000000000000000000000000000009
+000300400035786fc5f0412d4fa0c566b7ef698202d42161f5e0800000acb380
+0003000000000000000000000000000000000000000000000000000000000009
+00000040000550375c8713c976bd1fc01d42afd6cd7e6c59f54020000068b390
+0001004000157826e8d2c956ac14fa0a595c81a3204b3c59f5e0400000acb3a0
+0013000000000000000000000000000000000000000000000000000000000009
+000000400015600c167f61e001dff9fe43483ca46ad45357f58040000068b3b0
+000000400005788ebd54e45c567c57742abc54a17076a37df5e0200000acb3c0
+0003000000000000000000000000000000000000000000000000000000000009
+000300400025480b4dc8a1768a08b1587bcb2680d70f207ef520600000acb3d0
+0003000000000000000000000000000000000000000000000000000000000009
+0000004000354891995b42c3b82ff59c7edae6d41fd6fc56f52080000068b3e0
+000100400025707f24087367701b96fdeb33b94bfa580169f5c0600000acb3f0
+0013000000000000000000000000000000000000000000000000000000000009
+000000400035403131c68dcaf53b8de4fb701f1634e72567f50080000068b000
+00000040000568db852cc872e9f0e3b96d5d4af578187a5df5a0200000acb010
+0003000000000000000000000000000000000000000000000000000000000009
+00030040000540309b0602136e836cbb7dd6b3b4f27cc57ef500200000acb020
+0003000000000000000000000000000000000000000000000000000000000009
+00000040003558afaeafbc1e1d0c9c22aa33a0e70db7877df56080000068b030
+00000040003570e0131aba4180ad45523831bc2c39fc6e6af5c0800000acb040
+0013000000000000000000000000000000000000000000000000000000000009
+00000040003550d372d561ddc093d5c80c9514c306da7d67f54080000068b050
+000000400005788ebd54e45c567c572f787b440c0c05ee64f5e0200000acb060
+0013000000000000000000000000000000000000000000000000000000000009
+000000000000000000000000000000000000000000000000000000000068b003
+000000400025608960fbc111368d780d1f707f4fce69b956f58060000068b070
+0003000000000000000000000000000000000000000000000000000000000009
+000100400015403dac42edca240ab47b231f6e9a8ec5ac7af50040000068b080
+0013000000000000000000000000000000000000000000000000000000000009
+000000000000000000000000000000000000000000000000000000000068b003
+00000040000550375c8713c976bd1f9bdb9693cd11d18f55f54020000068b090
+0003000000000000000000000000000000000000000000000000000000000009
+000100400025480b4dc8a1768a08b13d773099ad9c305e72f52060000068b0a0
+0013000000000000000000000000000000000000000000000000000000000009
+000000000000000000000000000000000000000000000000000000000068b003
+000100400015701d0e08ba9872d38a821d32426627eba652f5c040000068b0b0
+0003000000000000000000000000000000000000000000000000000000000009
+000100400025480b4dc8a1768a08b1d95c9aa1cd57890975f52060000068b0c0
+0013000000000000000000000000000000000000000000000000000000000009
+000100400025480b4dc8a1768a08b11d2a271eace56e8a7ef52060000068b0d0
+0011000000000000000000000000000000000000000000000000000000000009
+0000000000000000000000000000000000000000000000000000000000acb003
+0013000000000000000000000000000000000000000000000000000000000009
+000000400035786fc5f0412d4fa0c5c4e58846def66a985ff5e0800000acb0e0
+0003000000000000000000000000000000000000000000000000000000000009
+00000040000558034fd8277e7d885d680eb27368d55be476f560200000acb0f0
+0000000000000000000000000000000000000000000000000000000000f14403
+0000000000000000000000000000000000000000000000000000000001354403
+0003000000000000000000000000000000000000000000000000000000000009
+00030040001558ff12ca3041e14ebc5f0f1bba74144dfa73f560400000f14500
+000100400025480b4dc8a1768a08b14a5f42289850f87d6ef520600001354510
+0017000000000000000000000000000000000000000000000000000000000009
+000000400015701d0e08ba9872d38a1ad1b46ac494b3e05bf5c0400000f14520
+00000040000568db852cc872e9f0e3f72adc42c039776a64f5a0200001354530
+0000000000000000000000000000000000000000000000000000000000f14403
+0000000000000000000000000000000000000000000000000000000001354403
+000100400035403131c68dcaf53b8dcd4b2731cb8263d67ff500800000f14540
+0003000000000000000000000000000000000000000000000000000000000009
+000300400025707f24087367701b9692e8cda120aae71f54f5c0600001354550
+000100400015701d0e08ba9872d38ae530665fbd9ef45f72f5c0400001354560
+0013000000000000000000000000000000000000000000000000000000000009
+0000004000356034b34289a8555baf2d661fe8939d9d5970f580800001354570
+000100400015600c167f61e001dff9be1eb959aa26e07451f580400000f14580
+0007000000000000000000000000000000000000000000000000000000000009
+000000400025586ecb0b0034f2883646e3f846a63f4dfe5ef560600000f14590
+0000000000000000000000000000000000000000000000000000000000f14403
+000300400005488ab8aacef5d4741334f5e2807734114c6df520200000f145a0
+0001004000154813d66478d1cfff4ff6750eb5d8a4136c59f520400000f145b0
+0013000000000000000000000000000000000000000000000000000000000009
+000000400025707f24087367701b965c6aa876f3ee55747df5c0600000f145c0
+0012000000000000000000000000000000000000000000000000000000000009
+0000000000000000000000000000000000000000000000000000000001354403
+000000400035403131c68dcaf53b8d2efc74be6e65ed3151f5008000013545d0
+0003000000000000000000000000000000000000000000000000000000000009
+000100400035786fc5f0412d4fa0c5e1e4568a279a6ada75f5e08000013545e0
+0000000000000000000000000000000000000000000000000000000000000008
+0000000000000000000000000000000000000040000800020000000000000008
+0000000000000000000000000000000000000040001800040000000000000008
+0000000000000000000000000000000000000040002800060000000000000008
+0000000000000000000000000000000000000040003800080000000000000008
+00000000000000000000000000000000000000400048000a0000000000000008
+00000000000000000000000000000000000000400058000c0000000000000008
+00000000000000000000000000000000000000400068000e0000000000000008
+0000000000000000000000000000003131c68dcaf53b8d100000000000000008
+0000000000000000000000000000001d0e08ba9872d38a120000000000000008
+0000000000000000000000000000007f24087367701b96140000000000000008
+0000000000000000000000000000008960fbc111368d78160000000000000008
+00000000000000000000000000000013d66478d1cfff4f180000000000000008
+0000000000000000000000000000001d0e08ba9872d38a1a0000000000000008
+000000000000000000000000000000db852cc872e9f0e31c0000000000000008
+0000000000000000000000000000006ecb0b0034f288361e0000000000000008
+0000000000000000000000000000006fc5f0412d4fa0c5200000000000000008
+0000000000000000000000000000008ebd54e45c567c57220000000000000008
+000000000000000000000000000000db852cc872e9f0e3240000000000000008
+000000000000000000000000000000d372d561ddc093d5260000000000000008
+0000000000000000000000000000007f24087367701b96280000000000000008
+000000000000000000000000000000e0131aba4180ad452a0000000000000008
+0000000000000000000000000000008ab8aacef5d474132c0000000000000008
+0000000000000000000000000000000b4dc8a1768a08b12e0000000000000008
+00000000000000000000000000000034b34289a8555baf300000000000000008
+0000000000000000000000000000001d0e08ba9872d38a320000000000000008
+0000000000000000000000000000006fc5f0412d4fa0c5340000000000000008
+000000000000000000000000000000034fd8277e7d885d360000000000000008
+0000000000000000000000000000008ebd54e45c567c57380000000000000008
+0000000000000000000000000000003dac42edca240ab43a0000000000000008
+0000000000000000000000000000007f24087367701b963c0000000000000008
+0000000000000000000000000000003131c68dcaf53b8d3e0000000000000008
+000000000000000000000000000000000000000000000000000000000000000f
