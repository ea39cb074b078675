#!/usr/bin/env python3
import argparse
import os
import re
import sys

MASK64 = (1 << 64) - 1
MASK36 = (1 << 36) - 1
GOLDEN = 0x9E3779B97F4A7C15

OP_LOAD, OP_STORE, OP_ALU, OP_TRAIN, OP_FLUSH, OP_WRONG, OP_GAP, OP_MARK, OP_FINAL, OP_CTRL = range(10)
OP_END = 15

CTRL_EARLY_EN = 0x01
CTRL_TRAIN_EN = 0x02
CTRL_PRED_FLUSH = 0x04
CTRL_PRED_STRICT = 0x10

# aux of a window load in the strict case
TAKES_ENTRY = 0x1
BASE_REWRITTEN = 0x2

REGION_BASE = 0x4000_0000
REGIONS = 8
BASE_REGS = range(1, 8)
LOAD_DSTS = range(8, 32)
PC_POOL = [0x800 + 2 * i for i in range(24)]
SEGMENT_PC = 0x7F0

COMMAND = "python3 model/lsu_model.py --out tests/cases"


# MEMORY CONTENT
def init_dword(index):
    x = (index * GOLDEN) & MASK64
    x ^= x >> 31
    x = (x * 0xBF58476D1CE4E5B9) & MASK64
    x ^= x >> 29
    return x


def mix64(value):
    z = value
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


class Prng:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + GOLDEN) & MASK64
        return mix64(self.state)

    def below(self, limit):
        return ((self.next64() >> 32) & 0x7FFFFFFF) % limit

    def range(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent

    def pick(self, items):
        return items[self.below(len(items))]


# ARCHITECTURAL MODEL
def sext12(value):
    return value - 0x1000 if value & 0x800 else value


def misaligned(addr, size):
    return addr & ((1 << size) - 1) != 0


def extract(dword, byte_offset, size, signed):
    bits = 8 << size
    value = (dword >> (8 * byte_offset)) & ((1 << bits) - 1)
    if signed and value >> (bits - 1):
        value |= MASK64 & ~((1 << bits) - 1)
    return value


def merge(dword, byte_offset, size, data):
    mask = ((1 << (8 << size)) - 1) << (8 * byte_offset)
    return (dword & ~mask & MASK64) | ((data << (8 * byte_offset)) & mask)


class Lsu:
    """Ports-level behaviour: ops in capture order, one flat memory."""

    def __init__(self):
        self.mem = {}
        self.regs = [0] * 32

    def read(self, index):
        return self.mem.get(index, init_dword(index))

    def address(self, op):
        return (self.regs[op["base_reg"]] + sext12(op["offset"])) & MASK36

    def execute(self, op):
        kind = op["kind"]
        if kind == OP_ALU:
            self.regs[op["dst"]] = op["data"]
        elif kind in (OP_LOAD, OP_STORE):
            addr = self.address(op)
            op["exp_addr"] = addr
            op["exp_fault"] = int(misaligned(addr, op["size"]))
            op["exp_data"] = 0
            if op["exp_fault"] or op["exp_discard"]:
                return
            index = addr >> 3
            if kind == OP_LOAD:
                op["exp_data"] = extract(self.read(index), addr & 7, op["size"], op["signed"])
                self.regs[op["dst"]] = op["exp_data"]
            else:
                self.mem[index] = merge(self.read(index), addr & 7, op["size"], op["data"])


# READINESS PREDICTOR
# The note leaves the LRU bit after a failure open, so the cases never
# write a third PC into a set.
class Predictor:
    def __init__(self):
        self.flush()

    def flush(self):
        self.sets = [{"ways": [None, None], "lru": 0} for _ in range(128)]

    def find(self, pc):
        entry = self.sets[pc & 0x7F]
        for number, way in enumerate(entry["ways"]):
            if way is not None and way["tag"] == pc >> 7:
                return entry, way
        return entry, None

    def ready(self, pc, strict):
        _, way = self.find(pc)
        if way is None:
            return False
        return way["counter"] == 0 if strict else way["counter"] < 3

    def train(self, pc):
        entry, way = self.find(pc)
        if way is None:
            number = entry["lru"]
            entry["ways"][number] = {"tag": pc >> 7, "counter": 0}
        else:
            number = entry["ways"].index(way)
            way["counter"] = max(way["counter"] - 1, 0)
        entry["lru"] = 1 - number

    def fail(self, pc):
        _, way = self.find(pc)
        if way is not None:
            way["counter"] = min(way["counter"] + 1, 3)


# CASE FILES
FIELDS = [
    ("kind", 0, 4), ("tag", 4, 6), ("pc", 10, 35), ("base_reg", 45, 5), ("offset", 50, 12),
    ("size", 62, 2), ("signed", 64, 1), ("dst", 65, 5), ("win", 70, 1), ("data", 72, 64),
    ("exp_data", 136, 64), ("exp_addr", 200, 36), ("exp_fault", 236, 1), ("exp_discard", 237, 1),
    ("aux", 240, 8),
]


def new_op(kind, **values):
    op = {name: 0 for name, _, _ in FIELDS}
    op["kind"] = kind
    op.update(values)
    return op


def pack(op):
    word = 0
    for name, low, width in FIELDS:
        value = op[name]
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
    return "%064x" % word


def unpack(text):
    word = int(text, 16)
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}


def write_case(path, name, ops):
    with open(path, "w") as handle:
        handle.write("// generated by %s (case %s)\n" % (COMMAND, name))
        for op in ops:
            handle.write(pack(op) + "\n")
        handle.write(pack(new_op(OP_END)) + "\n")


def read_case(path):
    ops = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            op = unpack(line)
            if op["kind"] == OP_END:
                break
            ops.append(op)
    return ops


# PROGRAM GENERATOR
def region_base(region):
    return REGION_BASE + region * 0x1000 + 0x800


class Generator:
    def __init__(self, seed):
        self.random = Prng(seed)
        self.ops = []
        self.model = Lsu()
        self.tag = 0
        self.region_of = {}
        self.predictor = Predictor()
        self.ctrl = CTRL_EARLY_EN | CTRL_TRAIN_EN

    def emit(self, op):
        self.model.execute(op)
        self.ops.append(op)

    def next_tag(self):
        self.tag = (self.tag + 1) % 64
        return self.tag

    def set_base(self, reg, region, delay=0, upper=0):
        self.region_of[reg] = region
        self.emit(new_op(OP_ALU, dst=reg, data=(upper << 36) | region_base(region), aux=delay))

    def prologue(self):
        for reg in BASE_REGS:
            self.set_base(reg, reg - 1)

    def memory_op(self, kind, reg, set_index, dword, byte, size, win, pc, misalign=False, discard=False):
        region = self.region_of[reg]
        target = REGION_BASE + region * 0x1000 + set_index * 0x40 + dword * 8
        target += byte & ~((1 << size) - 1)
        if misalign and size:
            target |= 1
        offset = (target - region_base(region)) & 0xFFF
        op = new_op(kind, tag=self.next_tag(), pc=pc, base_reg=reg, offset=offset, size=size,
                    signed=self.random.below(2), dst=self.random.pick(LOAD_DSTS),
                    win=int(win), data=self.random.next64(), exp_discard=int(discard))
        self.emit(op)
        return op

    # Faults are precise: the ops behind a misaligned one are discarded until
    # the issue stage, having seen the fault on res_, flushes (aux 1 makes the
    # bench wait for it). The new path then takes their tags again.
    def discarded_path(self, sets):
        r = self.random
        saved = self.tag
        for _ in range(r.range(1, 3)):
            kind = OP_STORE if r.chance(30) else OP_LOAD
            self.memory_op(kind, r.range(1, 4), r.pick(sets), r.below(8), r.below(8), r.below(4),
                           kind == OP_LOAD and r.chance(50), r.pick(PC_POOL[:16]),
                           misalign=r.chance(10), discard=True)
        self.emit(new_op(OP_FLUSH, aux=1))
        self.tag = saved

    # x1 to x4 stay in regions 0 to 3 over the hot sets, which then fit the
    # four ways; x5 to x7 roam regions 4 to 7 over every set and make the misses.
    def random_op(self, sets, store_pct, window_pct, flush_pct, cold_pct):
        r = self.random
        choice = r.below(100)
        if choice < 3:
            self.emit(new_op(OP_GAP, aux=r.range(1, 12)))
        elif choice < 6:
            reg = r.pick(list(BASE_REGS))
            if r.chance(60):
                region = self.region_of[reg]
            else:
                region = r.below(4) + (0 if reg <= 4 else 4)
            self.set_base(reg, region, delay=r.range(0, 3), upper=r.below(1 << 28))
        elif choice < 10:
            self.emit(new_op(OP_TRAIN, pc=r.pick(PC_POOL)))
        elif choice < 10 + flush_pct:
            saved = self.tag
            for _ in range(r.range(1, 4)):
                reg = r.pick(list(BASE_REGS))
                self.memory_op(OP_WRONG, reg, r.pick(sets), r.below(8), 0, 3, True, r.pick(PC_POOL))
            self.emit(new_op(OP_FLUSH))
            self.tag = saved
        else:
            kind = OP_STORE if r.chance(store_pct) else OP_LOAD
            if r.chance(cold_pct):
                reg = r.range(5, 7)
                set_index = r.below(64)
            else:
                reg = r.range(1, 4)
                set_index = r.pick(sets)
            op = self.memory_op(kind, reg, set_index, r.below(8), r.below(8), r.below(4),
                                kind == OP_LOAD and r.chance(window_pct), r.pick(PC_POOL[:16]),
                                misalign=r.chance(3))
            if op["exp_fault"]:
                self.discarded_path(sets)

    # Reports eight cycles apart never wait in the predictor's update queue
    def train_all(self, pcs):
        for pc in pcs:
            self.emit(new_op(OP_TRAIN, pc=pc))
            self.emit(new_op(OP_GAP, aux=8))

    def set_ctrl(self, value):
        self.ctrl = value
        if value & CTRL_PRED_FLUSH:
            self.predictor.flush()
        self.emit(new_op(OP_CTRL, aux=value))

    def train(self, pc):
        if self.ctrl & CTRL_TRAIN_EN:
            self.predictor.train(pc)
        self.emit(new_op(OP_TRAIN, pc=pc))

    # A rewritten base flags the done entry, which counts as a failure
    def early_load(self, reg, set_index, dword, pc, rewrite=False):
        strict = self.ctrl & CTRL_PRED_STRICT
        taken = bool(self.ctrl & CTRL_EARLY_EN) and self.predictor.ready(pc, strict)
        op = self.memory_op(OP_LOAD, reg, set_index, dword, 0, 3, True, pc)
        op["aux"] = (TAKES_ENTRY if taken else 0) | (BASE_REWRITTEN if rewrite else 0)
        if taken and rewrite:
            self.predictor.fail(pc)
        return op

    def epilogue(self):
        for reg in range(32):
            self.emit(new_op(OP_FINAL, dst=reg, data=self.model.regs[reg]))


def make_mix(seed, count):
    gen = Generator(0x5EED_0000 + seed)
    gen.prologue()
    gen.train_all(PC_POOL[:16])
    sets = [gen.random.below(64) for _ in range(5)]
    for _ in range(count):
        gen.random_op(sets, store_pct=25, window_pct=80, flush_pct=2, cold_pct=12)
    gen.epilogue()
    return gen.ops


def make_workload():
    gen = Generator(0x0057_0AD5)
    r = gen.random
    gen.prologue()
    gen.train_all(PC_POOL)
    sets = list(range(0, 64, 9))

    for _ in range(3500):
        gen.random_op(sets, store_pct=20, window_pct=80, flush_pct=1, cold_pct=10)

    # Back-to-back hits: 32 lines one per set, loaded first, then 1,100 loads
    gen.emit(new_op(OP_GAP, aux=40))
    for line in range(32):
        gen.memory_op(OP_LOAD, 1 + line % 7, line * 2, 0, 0, 3, False, SEGMENT_PC)
    gen.emit(new_op(OP_GAP, aux=200))
    gen.emit(new_op(OP_GAP, aux=200))
    gen.emit(new_op(OP_MARK, aux=1))
    for n in range(1100):
        line = n % 32
        gen.memory_op(OP_LOAD, 1 + line % 7, line * 2, r.below(8), r.below(8), r.below(4), False, SEGMENT_PC)
    gen.emit(new_op(OP_MARK, aux=2))

    for _ in range(3500):
        gen.random_op(sets, store_pct=20, window_pct=80, flush_pct=1, cold_pct=10)
    gen.epilogue()
    return gen.ops


# Counters 0 to 3 in both ways of one set under both settings of PRED_STRICT,
# then training reports, EARLY_EN, TRAIN_EN and PRED_FLUSH around a change of
# setting. The four lines sit in one cache set, one per way, and are loaded
# first, so that every early op hits.
STRICT_PAIRS = [(0x1A00 + 0x2C, 0x2B00 + 0x2C), (0x3C00 + 0x51, 0x4D00 + 0x51)]
STRICT_CACHE_SET = 21


def make_strict():
    gen = Generator(0x0057_121C)
    r = gen.random
    gen.prologue()
    for reg in range(1, 5):
        for dword in range(8):
            gen.memory_op(OP_LOAD, reg, STRICT_CACHE_SET, dword, 0, 3, False, 0)
    base = CTRL_EARLY_EN | CTRL_TRAIN_EN
    strict = base | CTRL_PRED_STRICT

    def load(pc, rewrite=False):
        gen.early_load(r.range(1, 4), STRICT_CACHE_SET, r.below(8), pc, rewrite)

    # Levels: A is raised to 3 with B at 0, then B with A at 3
    first, second = STRICT_PAIRS[0]
    gen.train(first)
    gen.train(second)
    for target in (first, second):
        for count in range(4):
            for ctrl in (base, strict):
                gen.set_ctrl(ctrl)
                load(first)
                load(second)
            if count < 3:
                gen.set_ctrl(base)
                load(target, rewrite=True)

    # Training reports while the bit is set, and TRAIN_EN clear
    gen.set_ctrl(strict)
    for _ in range(3):
        gen.train(first)
        load(first)
        gen.set_ctrl(base)
        load(first)
        gen.set_ctrl(strict)
    load(first)
    gen.set_ctrl(CTRL_EARLY_EN | CTRL_PRED_STRICT)
    gen.train(second)
    gen.set_ctrl(strict)
    load(second)
    gen.set_ctrl(base)
    load(second)

    # PRED_FLUSH with the bit set, and with the bit cleared by the same write
    other, partner = STRICT_PAIRS[1]
    gen.train(other)
    gen.train(partner)
    gen.set_ctrl(base)
    load(other, rewrite=True)
    load(partner)
    gen.set_ctrl(strict | CTRL_PRED_FLUSH)
    load(other)
    load(partner)
    gen.train(other)
    gen.train(partner)
    load(other)
    gen.set_ctrl(base)
    load(partner, rewrite=True)
    load(partner)
    gen.set_ctrl(strict)
    load(partner)
    load(other)
    gen.set_ctrl(base | CTRL_PRED_FLUSH)
    load(other)
    gen.train(other)
    load(other, rewrite=True)
    load(other)
    gen.set_ctrl(strict)
    load(other)

    # EARLY_EN clear with the bit set
    gen.set_ctrl(CTRL_TRAIN_EN | CTRL_PRED_STRICT)
    gen.train(partner)
    load(partner)
    gen.set_ctrl(base)
    load(partner)
    gen.epilogue()
    return gen.ops


CASES = {
    "mix_1": lambda: make_mix(1, 3000),
    "mix_2": lambda: make_mix(2, 3000),
    "workload": make_workload,
    "strict": make_strict,
}


# RESULT LOG CHECK
# The bench prints "RESULT seq tag dst data fault" for every result under +trace.
def check_log(case_path, log_path):
    expected = [op for op in read_case(case_path) if not op["exp_discard"]
                and (op["kind"] == OP_LOAD or (op["kind"] == OP_STORE and op["exp_fault"]))]
    pattern = re.compile(r"^RESULT (\d+) ([0-9a-f]+) ([0-9a-f]+) ([0-9a-f]+) (\d)")
    seen = {}
    with open(log_path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                seen[int(match.group(1))] = match
    if not seen:
        print("no RESULT lines in %s (run the bench with +trace)" % log_path)
        return 1
    # The bench numbers every captured load and store, the results only for some
    problems = 0
    results = sorted(seen.items())
    if len(results) != len(expected):
        print("%d results in the log, the model expects %d" % (len(results), len(expected)))
        problems += 1
    for (seq, match), op in zip(results, expected):
        tag = int(match.group(2), 16)
        data = int(match.group(4), 16)
        fault = int(match.group(5))
        if tag != op["tag"] or data != op["exp_data"] or fault != op["exp_fault"]:
            print("result %d: tag %02x data %016x fault %d, model tag %02x data %016x fault %d"
                  % (seq, tag, data, fault, op["tag"], op["exp_data"], op["exp_fault"]))
            problems += 1
    print("%d results checked, %d problems" % (len(results), problems))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="lsu_early reference model and case generator")
    parser.add_argument("--out", help="directory for the case files")
    parser.add_argument("--check", nargs=2, metavar=("CASE", "LOG"), help="check a bench log against a case")
    args = parser.parse_args()
    if args.check:
        return check_log(*args.check)
    if not args.out:
        parser.error("give --out or --check")
    os.makedirs(args.out, exist_ok=True)
    for name, make in CASES.items():
        ops = make()
        write_case(os.path.join(args.out, name + ".hex"), name, ops)
        print("%s: %d ops" % (name, len(ops)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
