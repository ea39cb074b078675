"""Release 1.4: CTRL.PRED_STRICT patched onto the spare cells of the 1.3 base.

Run by `openroad -python` from the project's root (make patch). It reads the
signed-off 1.3 DEF, finds by simulation the nets that the patch reads or
cuts, takes the free spare cells nearest to them, rewires them, and writes
the patched DEF with the wires of every net whose pins changed removed, the
list of those nets, the spares left, and a report. No cell is added, moved,
resized or swapped.

The patch is written at a cut point (DR-20), not copied from the
resynthesized cones, on the library's complex gates (DR-21):

  CTRL bit   a clk spare flop (DR-19) by the predictor's decision; its QN is
             q_n = ~PRED_STRICT, and a spare BUFx4 beside it takes q_n to
             the CTRL gates of an ahb cluster as q_far.
             D = AOI221(A1 = write, A2 = ~wdata[4], B1 = ~write,
             B2 = q_far, C = reset): 0 in reset, wdata[4] on a CTRL write,
             else held. write = INV(~write).
  read-back  t = NAND2(load, word 0); D4' = OAI21(A1 = t, A2 = q_far,
             B = INV(D4)), where D4 is the next state of read_data_q[4] and
             load a served read: bit 4 of a CTRL read is PRED_STRICT.
  way w      the counter pins inside the cone of the predictor's decision
             read x = OAI21(A1 = q_n, A2 = NOR2(c1, c0), B = NAND2(c1, c0)),
             "counter is 3, or strict and not 0", in place of c1 and c0
             (below); q_n passes one gate on its way to the decision.

Each net is found by what it computes on 4,096 random patterns of the
registers, the SRAM outputs and the ports, biased so that the CTRL word is
addressed and the predictor tags match in half of them. The patched netlist
is simulated again on the same patterns, and the script stops unless the
new bit, its read-back and the predictor's decision compute the new
function. The equivalence proof of sign-off is the full check.
"""

import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402

import netsim  # noqa: E402
from session import Session  # noqa: E402

ENV = os.environ
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
BASE_DEF = ENV["PATCH_BASE_DEF"]
OUT = ENV["PATCH_DIR"]
REPORTS = os.path.join(OUT, "reports")
PLATFORM = ENV["PLATFORM_DIR"]
TIE_MASTER = ENV["TIELO_CELL_AND_PORT"].split()[0]
CTRL_WORD = 0  # CTRL is word 0 of the register map (doc/interface.rst)
WIDTH = 4096

session = Session("metal_patch")
tcl = session.tcl
fail = session.fail
block = session.read_def(BASE_DEF)
os.makedirs(REPORTS, exist_ok=True)
dbu = block.getDbUnitsPerMicron()



# LIBERTY FUNCTIONS
# The typical files of every flavour that the design uses, of the issues
# that the flow reads (load.tcl).
issues = {"INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120", "SEQ": "220123"}
tags = {"RVT": "RVT", "LVT": "LVT", "SLVT": "SLVT"}
libs = []
for vt in ENV["SYNTH_VT"].split():
    for group, issue in issues.items():
        path = f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{tags[vt]}_TT_nldm_{issue}.lib"
        for candidate in (path, path + ".gz"):
            if os.path.exists(candidate):
                libs.append(candidate)
                break
        else:
            fail(f"no Liberty file {path}")
cells = netsim.read_liberty(libs)


# NETLIST FROM THE DATABASE
def netlist_of(block):
    netlist = netsim.Netlist(cells)
    macro_inputs = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = net.getName() if net else None
            if master.isBlock() and iterm.getIoType() == "INPUT":
                macro_inputs.setdefault(master.getName(), set()).add(iterm.getMTerm().getName())
        if master.getName() not in cells and not master.isBlock():
            if not any(pins.values()):
                continue  # taps, fill and decap
        netlist.add(inst.getName(), master.getName(), pins)
        if master.getName() == TIE_MASTER:
            for net in pins.values():
                if net:
                    netlist.constants[net] = 0
    netlist.macro_inputs = macro_inputs
    for bterm in block.getBTerms():
        if bterm.getIoType() == "INPUT" and bterm.getNet():
            netlist.inputs.append(bterm.getNet().getName())
    unknown = {m for m, _ in netlist.insts.values() if m not in cells and m not in macro_inputs}
    unknown = {m for m in unknown if not block.getDb().findMaster(m).isBlock()}
    if unknown:
        fail(f"no Liberty function for {sorted(unknown)}")
    return netlist


before = netlist_of(block)
sim = netsim.Simulator(before, width=WIDTH, seed=14)
M = sim.mask

# A DEF escapes the brackets of names, and the database keeps the escapes.
registers = {}
for name, (master, pins) in before.insts.items():
    if cells.get(master, {}).get("state"):
        registers.setdefault(name.replace("\\", "").split("$")[0], name)
nets_by_plain_name = {}
for net in block.getNets():
    nets_by_plain_name[net.getName().replace("\\", "")] = net.getName()


def net_of(plain):
    if plain not in nets_by_plain_name:
        fail(f"no net {plain}")
    return nets_by_plain_name[plain]


def flop(register):
    if register not in registers:
        fail(f"no flop of register {register}")
    return registers[register]


# STIMULUS
# Every register and SRAM output at random, except that a compare of n bits
# (the CTRL word, each way's tag) sees its match in a quarter of the
# patterns, a match but for one bit in another quarter, and random values in
# the rest. The near misses tell a full compare from a net that compares
# only some of the bits.
def near(match, width):
    """Bit vectors of `width` wires: match, one wire off, or random."""
    kind = [sim.bits(), sim.bits()]
    exact = kind[0] & kind[1]
    off = kind[0] & ~kind[1] & M
    flip = [0] * width
    for pattern in range(WIDTH):
        if off >> pattern & 1:
            flip[sim.random.randrange(width)] |= 1 << pattern
    chosen = []
    for k in range(width):
        fixed = exact | off
        chosen.append((match[k] ^ flip[k]) & fixed | sim.bits() & ~fixed & M)
    return chosen


word = near([M if CTRL_WORD >> i & 1 else 0 for i in range(10)], 10)
for i in range(10):
    sim.set_register(flop(f"u_ctrl.held_word_q[{i}]"), word[i])
# The core serves an AHB request in half of the patterns.
served = sim.bits()
for register, level in (("u_ctrl.ready_q", M), ("u_ctrl.ack_q", 0), ("u_ctrl.request_seen", M)):
    sim.set_register(flop(register), level & served | sim.bits() & ~served & M)
for name in sim.sequential:
    if name not in sim.state:
        sim.state[name] = sim.bits()


def reg(register):
    return sim.register(flop(register))


RAM = "u_pred.ram_rdata"
inputs = {}
lookup_tag = [reg(f"u_pred.lookup_tag_q[{k}]") for k in range(28)]
TAG_BASE = [2, 33]
for way in (0, 1):
    for k, value in enumerate(near(lookup_tag, 28)):
        inputs[net_of(f"{RAM}[{TAG_BASE[way] + k}]")] = value
values = sim.run(inputs)
# The check below reruns the patched netlist on these very sources.
for name in sim.macros:
    for pin, net in before.insts[name][1].items():
        if net is not None and net in values and net not in before.constants:
            inputs.setdefault(net, values[net])
for net in before.inputs:
    inputs.setdefault(net, values[net])
for net in inputs:
    if net not in values:
        fail(f"no net {net}")


def ram(bit):
    return values[net_of(f"{RAM}[{bit}]")]


# REFERENCE FUNCTIONS
# Bit positions of a predictor set (lsu_predictor.sv): way 0 in bits 30:0
# (valid 30, tag 29:2, counter 1:0), way 1 in bits 61:31.
WAYS = [{"valid": 30, "tag": 2, "counter": (1, 0)}, {"valid": 61, "tag": 33, "counter": (32, 31)}]
ctrl_word = M
for i in range(10):
    bit = reg(f"u_ctrl.held_word_q[{i}]")
    ctrl_word &= bit if (CTRL_WORD >> i) & 1 else ~bit & M
serve = reg("u_ctrl.ready_q") & ~reg("u_ctrl.ack_q") & reg("u_ctrl.request_seen")
write = serve & reg("u_ctrl.held_write_q") & ctrl_word
load = serve & ~reg("u_ctrl.held_write_q") & M
reset = ~reg("core_rst_n") & M
wdata4 = reg("u_ctrl.held_wdata_q[4]")
hits, not_ready, counters = [], [], []
for way, layout in enumerate(WAYS):
    equal = M
    for k in range(28):
        equal &= ~(lookup_tag[k] ^ ram(layout["tag"] + k)) & M
    high, low = (ram(b) for b in layout["counter"])
    hit = ram(layout["valid"]) & equal
    hits.append(hit)
    not_ready.append(~(hit & ~(high & low)) & M)
    counters.append((high, low))
for name, value in (("write", write), ("load", load), ("tag hit of way 0", hits[0]), ("tag hit of way 1", hits[1])):
    ones = bin(value).count("1")
    if not WIDTH // 64 <= ones <= WIDTH - WIDTH // 64:
        fail(f"the stimulus sets {name} in {ones} of {WIDTH} patterns")

# Nets that no patch may read or cut: clocks, supplies, ties and scan
excluded = set(before.constants)
for net in block.getNets():
    if net.getSigType() in ("CLOCK", "POWER", "GROUND") or net.isSpecial():
        excluded.add(net.getName())
excluded.add("scan_en")
drivers = before.driver_pins()
loads = before.sinks()


def candidates(target):
    equal, inverse = sim.matches(target)
    return ([n for n in equal if n not in excluded and n in drivers],
            [n for n in inverse if n not in excluded and n in drivers])


# SPARES
# Free spares: named spare_<index>_<kind>_..., every signal input on a tie net
# and no output connected.
clusters = {}
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    parts = name.split("_")
    if len(parts) < 4 or parts[3] == "tie":
        continue
    cluster = "_".join(parts[:3])
    is_flop = inst.getMaster().isSequential()
    free = True
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        mterm = iterm.getMTerm().getName()
        if iterm.isOutputSignal():
            # a spare flop's QN feeds the next flop of its scan chain
            if not is_flop:
                free &= net is None or not [i for i in net.getITerms() if i.isInputSignal()]
        elif is_flop and mterm in ("CLK", "SE", "SI"):
            continue
        else:
            free &= net is not None and net.getName() in before.constants
    if free:
        box = inst.getBBox()
        clusters.setdefault(cluster, []).append(
            {"inst": inst, "name": name, "master": inst.getMaster().getName(),
             "x": (box.xMin() + box.xMax()) / 2, "y": (box.yMin() + box.yMax()) / 2})
if not clusters:
    fail("no free spare cell in the database")


def cell_kind(spare):
    master = spare["master"].split("_ASAP7")[0]
    if master.startswith("SDFH"):
        return "flop_" + spare["name"].rsplit("_", 1)[1]
    return master.split("x")[0]


def centre(cluster):
    spares = clusters[cluster]
    return (sum(s["x"] for s in spares) / len(spares), sum(s["y"] for s in spares) / len(spares))


def take(cluster, wanted, used):
    """The free spares of `cluster` for the cell kinds in `wanted`, or None."""
    chosen = []
    pool = [s for s in clusters[cluster] if s["name"] not in used]
    for want in wanted:
        match = next((s for s in pool if cell_kind(s) == want and s not in chosen), None)
        if match is None:
            return None
        chosen.append(match)
    return chosen


def pin_place(net_name):
    """Centre of a net's driver and loads, in DBU."""
    net = block.findNet(net_name)
    points = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if not points:
        fail(f"net {net_name} has no pins")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def driver_place(net_name):
    inst = block.findInst(drivers[net_name][0])
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def nearest(nets, place):
    """The net to read: near `place`, and small, since a net that gains a
    load is routed again whole. Each pin weighs as 4 um of distance."""
    def cost(name):
        pins = len(block.findNet(name).getITerms())
        return (math.dist(driver_place(name), place) / dbu + 4.0 * pins, name)
    return min(nets, key=cost)


def nearest_cluster(wanted, places, used, skip=()):
    best = None
    for cluster in sorted(clusters):
        if cluster in skip or take(cluster, wanted, used) is None:
            continue
        x, y = centre(cluster)
        cost = sum(math.dist((x, y), p) for p in places)
        if best is None or cost < best[0]:
            best = (cost, cluster)
    if best is None:
        fail(f"no cluster holds free {wanted}")
    return best[1]


# THE CUT NETS
report = {"base_def": BASE_DEF, "patterns": WIDTH, "signals": {}, "cells": [], "nets": {}}


def support(net):
    """The registers, ports and macro pins that a net's logic reads."""
    found, seen, stack = set(), set(), [net]
    while stack:
        name = stack.pop()
        if name in seen or name in before.constants:
            continue
        seen.add(name)
        if name not in drivers:
            found.add(name)  # a port
            continue
        inst, _ = drivers[name]
        master, pins = before.insts[inst]
        cell = cells.get(master)
        if cell is None or cell["state"] or inst in opaque:
            found.add(inst)
            continue
        stack.extend(pins[p] for p in cell["inputs"] if pins.get(p))
    return found


def proven(name, nets, names, function, polarity):
    """The nets of `nets` that read only the registers `names` and equal
    `function` of them (or its inverse, polarity 0) on every one of their
    2^n values. Random patterns find the candidates; this proves them."""
    flops = {register: flop(register) for register in names}
    exact = netsim.Simulator(before, width=1 << len(names), seed=15)
    mask = exact.mask
    for name_ in exact.sequential:
        exact.state[name_] = 0
    values_of = {}
    for index, register in enumerate(names):
        period = 1 << (index + 1)
        unit = ((1 << (1 << index)) - 1) << (1 << index)
        vector = 0
        for repeat in range((1 << len(names)) // period):
            vector |= unit << (repeat * period)
        values_of[register] = vector
        exact.set_register(flops[register], vector)
    result = exact.run({net: 0 for net in inputs})
    target = function(values_of, mask)
    if not polarity:
        target = ~target & mask
    good = [net for net in nets if support(net) <= set(flops.values()) and result[net] == target]
    report["signals"][name] = {"candidates": len(nets), "proven": len(good)}
    if not good:
        fail(f"none of the {len(nets)} nets that compute {name} on random patterns reads only "
             f"{len(names)} registers {sorted(names)[:3]}... and equals it on all their values")
    return good


opaque = {name for name, (master, _) in before.insts.items()
          if master not in cells or cells[master]["state"] or None in cells[master]["outputs"].values()}


def signal(name, target):
    equal, inverse = candidates(target)
    report["signals"][name] = {"equal": len(equal), "inverse": len(inverse)}
    return equal, inverse


WORD = [f"u_ctrl.held_word_q[{i}]" for i in range(10)]
HANDSHAKE = ["u_ctrl.ready_q", "u_ctrl.ack_q", "u_ctrl.request_seen", "u_ctrl.held_write_q"]


def word_zero(v, m):
    out = m
    for register in WORD:
        out &= ~v[register] & m
    return out


def served(v, m):
    return v["u_ctrl.ready_q"] & ~v["u_ctrl.ack_q"] & m & v["u_ctrl.request_seen"]


write_inv = proven("~write", candidates(write)[1], HANDSHAKE + WORD,
                   lambda v, m: served(v, m) & v["u_ctrl.held_write_q"] & word_zero(v, m), 0)
load_eq = proven("load", candidates(load)[0], HANDSHAKE,
                 lambda v, m: served(v, m) & ~v["u_ctrl.held_write_q"] & m, 1)
word_eq = proven("word 0", candidates(ctrl_word)[0], WORD, word_zero, 1)
reset_eq = proven("reset", candidates(reset)[0], ["core_rst_n"], lambda v, m: ~v["core_rst_n"] & m, 1)
wdata4_inv = proven("~wdata[4]", candidates(wdata4)[1], ["u_ctrl.held_wdata_q[4]"],
                    lambda v, m: v["u_ctrl.held_wdata_q[4]"], 0)
for name, found in (("~write", write_inv), ("load", load_eq), ("word 0", word_eq),
                    ("reset", reset_eq), ("~wdata[4]", wdata4_inv)):
    if not found:
        fail(f"no net computes {name}")

readback_flop = block.findInst(flop("u_ctrl.read_data_q[4]"))
d4_net = readback_flop.findITerm("D").getNet()
if d4_net is None:
    fail("read_data_q[4] has no D net")


def roots(nets):
    """Nets of a set whose driver reads none of the set."""
    found = []
    for net in nets:
        inst, _ = drivers[net]
        master, pins = before.insts[inst]
        cell = cells.get(master, {"inputs": []})
        if not any(pins.get(p) in nets for p in cell["inputs"]):
            found.append(net)
    return found


# THE PREDICTOR'S DECISION
# Synthesis spreads each way's tag compare over several nets, so no net
# holds one way's decision alone. The nets that hold the decision of both
# ways (some way is ready) are found instead, with the gates of their cone.
# A way's counter reaches that decision only as "counter[1] and counter[0]"
# (the counter is 3), so if the counter pins inside the cone all read
# x = c1 c0 + strict (c1 + c0) instead, the cone decides with
# "counter is 3, or strict and not 0", the new limit, whatever its inner
# structure. The cone's gates behind those pins must feed nothing else.
# x is OAI21(A1 = q_n, A2 = NOR2(c1, c0), B = NAND2(c1, c0)), so that the
# bit passes a single gate: the decision ends at the entries' clock gates,
# the design's tightest paths (run 2026-12-22-patch-trial: NOR2(q_n, ...)
# then AO22 on that path missed setup by 9.6 ps).
decision = ~(not_ready[0] & not_ready[1]) & M
equal, inverse = signal("decision of both ways", decision)
decision_roots = roots(set(equal) | set(inverse))
if not decision_roots:
    fail("no net computes the decision of both predictor ways")
cone = set()
stack = [drivers[net][0] for net in decision_roots]
while stack:
    inst = stack.pop()
    if inst in cone or inst in opaque:
        continue
    cone.add(inst)
    master, pins = before.insts[inst]
    for pin in cells[master]["inputs"]:
        net = pins.get(pin)
        if net in drivers:
            stack.append(drivers[net][0])


def outputs_of(inst):
    master, pins = before.insts[inst]
    return [pins[p] for p in cells[master]["outputs"] if pins.get(p)]


counter_pins = []
for way in (0, 1):
    pins = []
    for bit in WAYS[way]["counter"]:
        net = net_of(f"{RAM}[{bit}]")
        pins += [(inst, pin) for inst, pin in loads.get(net, []) if inst in cone]
    if not pins:
        fail(f"no counter pin of way {way} lies in the cone of the decision")
    counter_pins.append(sorted(pins))
    # every gate behind these pins, up to the decision, feeds the cone alone
    stack = [inst for inst, _ in pins]
    seen = set()
    while stack:
        inst = stack.pop()
        if inst in seen:
            continue
        seen.add(inst)
        for net in outputs_of(inst):
            if net in decision_roots:
                continue
            for load_inst, _ in loads.get(net, []):
                if load_inst not in cone:
                    fail(f"way {way}: {inst} lies behind a counter pin and also feeds {load_inst}, outside the decision")
                stack.append(load_inst)

# CLUSTERS
used = set()
ctrl_places = [driver_place(nearest(write_inv, pin_place(d4_net.getName()))), pin_place(d4_net.getName()),
               driver_place(nearest(reset_eq, pin_place(d4_net.getName())))]
ahb_cells = ["AOI221", "INV", "INV", "NAND2", "OAI21"]
ahb = nearest_cluster(ahb_cells, ctrl_places, used)
aoi221, inv_write, inv_d4, nand2, oai21 = take(ahb, ahb_cells, used)
used.update(s["name"] for s in (aoi221, inv_write, inv_d4, nand2, oai21))
here = centre(ahb)
write_n = nearest(write_inv, here)
reset_net = nearest(reset_eq, here)
wdata4_n = nearest(wdata4_inv, here)
load_net = nearest(load_eq, here)
word_net = nearest(word_eq, here)

way_cells = ["NOR2", "NAND2", "OAI21"]
ways = []
skip = {ahb}
for way in (0, 1):
    places = [driver_place(outputs_of(inst)[0]) for inst, _ in counter_pins[way]]
    cluster = nearest_cluster(way_cells, places, used, skip)
    skip.add(cluster)
    chosen = take(cluster, way_cells, used)
    used.update(s["name"] for s in chosen)
    ways.append((cluster, chosen))

# The bit's flop sits by the predictor's decision, which it feeds on a path
# that ends at the entries' clock gates. Its QN drives the two
# ways' gates there, and a spare BUFx4 of the same cluster drives the long
# wire to the CTRL gates, whose paths take a whole cycle (run
# 2026-12-22-patch-trial: with the flop in the ahb cluster, its QN drove
# 20 fF at 320 ps of slew and the decision missed setup by 139 ps).
flop_cells = ["flop_clk", "BUF"]
flop_cluster = nearest_cluster(flop_cells, [centre(cluster) for cluster, _ in ways], used)
flop_cell, far_buffer = take(flop_cluster, flop_cells, used)
used.update(s["name"] for s in (flop_cell, far_buffer))

# EDITS
changed = set()
new_nets = []


def pins_of(net):
    return sorted((i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms())


original_pins = {}


def net_named(name):
    net = block.findNet(name)
    if net is None:
        net = odb.dbNet_create(block, name)
        new_nets.append(name)
    return net


def connect(spare, pin, net):
    inst = spare["inst"] if isinstance(spare, dict) else spare
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {pin}")
    old = iterm.getNet()
    if old is not None:
        original_pins.setdefault(old.getName(), pins_of(old))
        changed.add(old.getName())
        old.setDoNotTouch(False)
        iterm.disconnect()
    original_pins.setdefault(net.getName(), pins_of(net))
    changed.add(net.getName())
    iterm.connect(net)


for spare in used:
    block.findInst(spare).setDoNotTouch(False)

flop_inst = flop_cell["inst"]
q_n = flop_inst.findITerm("QN").getNet()
if q_n is None:
    fail(f"{flop_inst.getName()} has no QN net")

far_net = net_named("eco14_pred_strict_n_ctrl")
connect(far_buffer, "A", q_n)
connect(far_buffer, "Y", far_net)
write_net = net_named("eco14_ctrl_write")
d_net = net_named("eco14_pred_strict_d")
connect(inv_write, "A", block.findNet(write_n))
connect(inv_write, "Y", write_net)
connect(aoi221, "A1", write_net)
connect(aoi221, "A2", block.findNet(wdata4_n))
connect(aoi221, "B1", block.findNet(write_n))
connect(aoi221, "B2", far_net)
connect(aoi221, "C", block.findNet(reset_net))
connect(aoi221, "Y", d_net)
connect(flop_inst, "D", d_net)

t_net = net_named("eco14_readback_ctrl_n")
d4_n = net_named("eco14_readback_d4_n")
d4_new = net_named("eco14_readback_d4")
connect(nand2, "A", block.findNet(load_net))
connect(nand2, "B", block.findNet(word_net))
connect(nand2, "Y", t_net)
connect(inv_d4, "A", d4_net)
connect(inv_d4, "Y", d4_n)
connect(oai21, "A1", t_net)
connect(oai21, "A2", far_net)
connect(oai21, "B", d4_n)
connect(oai21, "Y", d4_new)
connect(readback_flop, "D", d4_new)

for way, (cluster, (nor_zero, nand_three, oai21_limit)) in enumerate(ways):
    high, low = (block.findNet(net_of(f"{RAM}[{b}]")) for b in WAYS[way]["counter"])
    zero = net_named(f"eco14_way{way}_counter_zero")
    three_n = net_named(f"eco14_way{way}_counter_not_three")
    limit = net_named(f"eco14_way{way}_limit")
    connect(nor_zero, "A", high)
    connect(nor_zero, "B", low)
    connect(nor_zero, "Y", zero)
    connect(nand_three, "A", high)
    connect(nand_three, "B", low)
    connect(nand_three, "Y", three_n)
    connect(oai21_limit, "A1", q_n)
    connect(oai21_limit, "A2", zero)
    connect(oai21_limit, "B", three_n)
    connect(oai21_limit, "Y", limit)
    for inst, pin in counter_pins[way]:
        connect(block.findInst(inst), pin, limit)

# THE REGISTER'S NAME
# Equivalence partners registers by name, and an unused spare flop behaves
# like the new bit until a CTRL write sets it, so the flop takes the name
# that synthesis gives the RTL register in the resynthesized netlist
# (PATCH_SYNTH). Instance names are not drawn on any mask.
synth_names = re.findall(r"^\s*\w+\s+\\?((?:pred_strict|u_ctrl\.pred_strict_q)\$\S*)\s*\(",
                         open(ENV["PATCH_SYNTH"]).read(), re.M)
if len(synth_names) != 1:
    fail(f"the resynthesized netlist has {len(synth_names)} registers of PRED_STRICT: {synth_names}")
renamed = {flop_inst.getName(): synth_names[0]}
flop_inst.rename(synth_names[0])

# CHECK BY SIMULATION
after = netlist_of(block)
check = netsim.Simulator(after, width=WIDTH, seed=14)
check.state = dict(sim.state)
for old_name, new_name in renamed.items():
    check.state[new_name] = check.state.pop(old_name)
for name in check.sequential:
    if name not in check.state:
        fail(f"flop {name} is new")
new_values = check.run(inputs)
strict = check.register(flop_inst.getName())
expected_d = ~reset & M & (write & wdata4 | ~write & M & strict)
if new_values[d_net.getName()] != expected_d:
    fail("the PRED_STRICT flop's next state is not 0 in reset, wdata[4] on a CTRL write and held otherwise")
expected_d4 = values[d4_net.getName()] | load & ctrl_word & strict
if new_values[d4_new.getName()] != expected_d4:
    fail("read_data_q[4] does not load PRED_STRICT on a CTRL read")
allowed = []
for way in (0, 1):
    high, low = counters[way]
    allowed.append(strict & ~(high | low) & M | ~strict & M & ~(high & low) & M)
    limit = new_values[f"eco14_way{way}_limit"]
    if limit != high & low | strict & (high | low):
        fail(f"way {way}: the limit net is not 'counter is 3, or strict and not 0'")
# Every net that computed the old decision of both ways computes the new one.
decision_new = hits[0] & allowed[0] | hits[1] & allowed[1]
watched = [n for n in values if values[n] in (decision, ~decision & M) and n not in excluded]
for net in watched:
    want = decision_new if values[net] == decision else ~decision_new & M
    if new_values.get(net) != want:
        fail(f"net {net} computed the old decision and does not compute the new one")
back = {new_name: old_name for old_name, new_name in renamed.items()}
changed_flops = sorted(name for name in check.sequential
                       if check.netlist.insts[name][1].get("D") and
                       new_values[check.netlist.insts[name][1]["D"]] != values.get(before.insts[back.get(name, name)][1]["D"]))

# WIRES OF THE CHANGED NETS
for name in sorted(changed):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    net.setDoNotTouch(False)

# OUTPUTS
tcl(f"write_def {OUT}/7_patch.def")
with open(os.path.join(OUT, "7_renamed.txt"), "w") as handle:
    for old_name, new_name in renamed.items():
        handle.write(f"{old_name} {new_name}\n")
with open(os.path.join(OUT, "7_patch_nets.txt"), "w") as handle:
    for name in sorted(changed):
        handle.write(name + "\n")
with open(os.path.join(OUT, "spares.txt"), "w") as handle:
    base_list = os.path.join(os.path.dirname(BASE_DEF), "spares.txt")
    for line in open(base_list):
        if line.split()[0] not in used:
            handle.write(line)


def place(inst):
    box = inst.getBBox()
    return [round(box.xMin() / dbu, 3), round(box.yMin() / dbu, 3)]


for role, spare, cluster in (("PRED_STRICT flop", flop_cell, flop_cluster), ("QN to the CTRL gates", far_buffer, flop_cluster),
                             ("reset, write and hold", aoi221, ahb), ("write", inv_write, ahb),
                             ("read select", nand2, ahb), ("next read_data_q[4]", inv_d4, ahb), ("read-back", oai21, ahb)):
    report["cells"].append({"role": role, "inst": spare["name"], "master": spare["master"], "cluster": cluster,
                            "at_um": place(spare["inst"])})
for way, (cluster, (nor_zero, nand_three, oai21_limit)) in enumerate(ways):
    for role, spare in ((f"way {way} counter is 0", nor_zero), (f"way {way} counter is not 3", nand_three),
                        (f"way {way} limit", oai21_limit)):
        report["cells"].append({"role": role, "inst": spare["name"], "master": spare["master"],
                                "cluster": cluster, "at_um": place(spare["inst"])})
report["nets"] = {"read": {"~write": write_n, "reset": reset_net, "~wdata[4]": wdata4_n, "load": load_net,
                           "word 0": word_net, "read_data_q[4] D": d4_net.getName(),
                           "decision": sorted(decision_roots), "q_n": q_n.getName(),
                           "way 0 counter pins": [f"{i}/{p}" for i, p in counter_pins[0]],
                           "way 1 counter pins": [f"{i}/{p}" for i, p in counter_pins[1]]},
                  "new": sorted(new_nets), "changed": sorted(changed)}
report["check"] = {"decision_nets": len(watched), "cone_gates": len(cone),
                   "flops_with_new_next_state": len(changed_flops)}
with open(os.path.join(OUT, "7_patch.json"), "w") as handle:
    json.dump(report, handle, indent=1, sort_keys=True)
with open(os.path.join(REPORTS, "7_patch.rpt"), "w") as handle:
    handle.write(f"Patch of CTRL.PRED_STRICT on {BASE_DEF}\n\n")
    handle.write(f"{'role':<26} {'instance':<32} {'master':<22} at (um)\n")
    for cell in report["cells"]:
        handle.write(f"{cell['role']:<26} {cell['inst']:<32} {cell['master']:<22} "
                     f"{cell['at_um'][0]:.3f} {cell['at_um'][1]:.3f}\n")
    handle.write("\nnets read or cut\n")
    for role, name in report["nets"]["read"].items():
        handle.write(f"  {role:<20} {name if isinstance(name, str) else ' '.join(name)}\n")
    for old_name, new_name in renamed.items():
        handle.write(f"\n{old_name} is renamed {new_name}, the register's name in the resynthesized netlist\n")
    handle.write(f"\n{len(changed)} nets change their pins ({len(new_nets)} new): {' '.join(sorted(changed))}\n")
    handle.write(f"\nsimulation: {WIDTH} patterns; the new bit, its read-back and both ways compute the new function; "
                 f"{len(watched)} nets of the old decision of both ways compute the new one; "
                 f"{len(changed_flops)} flops get a new next state\n")
print(open(os.path.join(REPORTS, "7_patch.rpt")).read())
