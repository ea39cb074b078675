"""Release 1.4: routes the nets that the patch changed, and only those.

Run by `openroad -python` (make patch). The detailed router rips up and
moves neighbours and clock trunks even when they are marked fixed, so every
other wire is held another way: in a scratch session read from the patched
DEF, each routed net that the patch left alone is made special, with its
wires and vias as special shapes, which the routers only avoid. The changed
nets are then routed globally and in detail on PATCH_LAYERS, and their
wiring alone is spliced into the patched DEF, whose other nets keep the
text of the base DEF.

Writes 7_route_scratch.def (the scratch session), 7_metal.def (the patched
DEF with the new wiring, every other net in the text of the base DEF) and
reports/7_route_drc.rpt.
"""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import Session  # noqa: E402

ENV = os.environ
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
OUT = ENV["PATCH_DIR"]
REPORTS = os.path.join(OUT, "reports")
LAYERS = ENV["PATCH_LAYERS"]



session = Session("metal_route")
tcl = session.tcl
fail = session.fail
block = session.read_def(f"{OUT}/7_patch.def")

changed = {line.strip() for line in open(os.path.join(OUT, "7_patch_nets.txt")) if line.strip()}
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in 7_patch.def")
    if net.getWire() is not None:
        fail(f"net {name} changed its pins and still has wires")

# HOLD EVERY OTHER WIRE
held = shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                odb.dbSBox_create(swire, via, shape.point.x(), shape.point.y(), "NONE")
            else:
                box = item.getBox()
                odb.dbSBox_create(swire, item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"metal_route: {held} nets held as {shapes} special shapes, {len(changed)} nets to route")

# KEEP-OUTS
# Markers of an earlier round's rule check that the base lacks (corner
# spacing against held wires, which the router does not check against special
# wiring) become obstructions on their layer, which this route avoids.
keepouts = os.path.join(OUT, "7_keepouts.txt")
if os.path.exists(keepouts):
    count = 0
    for line in open(keepouts):
        fields = line.split()
        if not fields:
            continue
        layer = block.getDataBase().getTech().findLayer(fields[0])
        if layer is None or len(fields) != 5:
            fail(f"cannot read keep-out '{line.strip()}'")
        odb.dbObstruction_create(block, layer, *(int(v) for v in fields[1:]))
        count += 1
    print(f"metal_route: {count} keep-outs from earlier rule checks")

# ROUTE THE CHANGED NETS
os.makedirs(REPORTS, exist_ok=True)
drc = os.path.join(REPORTS, "7_route_drc.rpt")
tcl(f"set_routing_layers -signal {LAYERS}")
tcl(f"global_route -allow_congestion -verbose -congestion_report_file {REPORTS}/7_route_congestion.rpt")
tcl(f"detailed_route -output_drc {drc} -droute_end_iter {ENV['DR_END_ITER']} -verbose 1")
markers = int(tcl(f"drc_markers {drc}") or 0)
print(f"metal_route: {markers} DRC markers after detailed routing")
unrouted = [name for name in changed
            if len([i for i in block.findNet(name).getITerms()]) > 1 and block.findNet(name).getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} changed nets have no wire: {sorted(unrouted)[:10]}")
tcl(f"write_def {OUT}/7_route_scratch.def")


# SPLICE
def entries(path):
    """The NETS section of a DEF as its head, its entries by net and its tail."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    found = {}
    order = []
    for entry in re.split(r"(?m)^(?=\s*- )", body):
        if not entry.strip():
            continue
        name = entry.split()[1].replace("\\", "")
        found[name] = entry
        order.append(name)
    return text[:start.end()], order, found, text[end.start():]


# Held nets keep the text of the base DEF, the changed and new nets take
# that of the scratch session, and the rest of the file is the patched DEF.
head, _, _, tail = entries(os.path.join(OUT, "7_patch.def"))
_, order, base, _ = entries(ENV["PATCH_BASE_DEF"])
_, _, routed, _ = entries(os.path.join(OUT, "7_route_scratch.def"))
plain = {name.replace("\\", "") for name in changed}
missing = [name for name in plain if name not in routed]
if missing:
    fail(f"the scratch DEF has no regular net {missing[:5]}")
order += sorted(name for name in plain if name not in base)
# An instance that the patch renamed keeps its pins on held nets (its clock
# and scan enable), whose base text names it the old way.
renames = [line.split() for line in open(os.path.join(OUT, "7_renamed.txt")) if line.strip()]
for name in order:
    if name in base and name not in plain:
        for old_name, new_name in renames:
            base[name] = base[name].replace(f"( {old_name} ", f"( {new_name} ")
head = re.sub(r"(?m)^NETS \d+ ;$", f"NETS {len(order)} ;", head)
with open(os.path.join(OUT, "7_metal.def"), "w") as handle:
    handle.write(head)
    for name in order:
        handle.write(routed[name] if name in plain else base[name])
    handle.write(tail)
print(f"metal_route: {len(changed)} nets spliced into 7_metal.def")
