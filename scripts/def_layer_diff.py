#!/usr/bin/env python3
"""What a metal-only change changed, read from two DEF files.

Compares the DEF of a base with that of its metal-only change: every
section but NETS must be equal (no cell added, moved, resized or swapped,
the same pins, power grid, rows and fill), and of the NETS section it lists
the nets whose entry changed and the layers that their old and new wiring
use. Those layers are the masks that the change touched; every other
routing layer is untouched.

Exits 1 if a section other than NETS differs, or if a net's wiring names a
layer or via that neither the technology LEF nor the DEF defines.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="DEF of the base")
parser.add_argument("changed", help="DEF of the change")
parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of its vias")
parser.add_argument("--out", help="report file")
parser.add_argument("--renamed", help="file of 'OLD NEW' instance names that the change renamed")
arguments = parser.parse_args()


def sections(path):
    """Section name -> text, the NETS section as entries by net."""
    text = open(path).read()
    found = {}
    order = []
    position = 0
    pattern = re.compile(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|ROWS|TRACKS|GCELLGRID|FILLS|GROUPS|REGIONS)\b.*?^END \1\n",
                         re.M | re.S)
    rest = []
    for match in pattern.finditer(text):
        rest.append(text[position:match.start()])
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
        position = match.end()
    rest.append(text[position:])
    found["HEADER"] = "".join(rest)
    return found


def net_entries(section):
    entries = {}
    body = section.split("\n", 1)[1].rsplit("END NETS", 1)[0]
    for entry in re.split(r"(?m)^(?=\s*- )", body):
        if entry.strip():
            entries[entry.split()[1].replace("\\", "")] = entry
    return entries


def via_layers(tech_lef, def_vias):
    layers = {}
    name = None
    for line in open(tech_lef):
        fields = line.split()
        if fields[:1] == ["VIA"]:
            name = fields[1]
            layers[name] = set()
        elif fields[:1] == ["END"] and name and fields[1:2] == [name]:
            name = None
        elif fields[:1] == ["LAYER"] and name:
            layers[name].add(fields[1])
    for entry in re.split(r"(?m)^(?=\s*- )", def_vias or ""):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        found = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry))
        names = {layer for group in found for layer in group}
        names |= set(re.findall(r"\+ RECT (\S+)", entry)) | set(re.findall(r"\+ POLYGON (\S+)", entry))
        layers[fields[1]] = names
    return layers


base = sections(arguments.base)
changed = sections(arguments.changed)
# A renamed instance is compared under its new name: names are on no mask.
renames = []
if arguments.renamed:
    renames = [line.split() for line in open(arguments.renamed) if line.strip()]
for old_name, new_name in renames:
    for name in ("COMPONENTS", "NETS"):
        count = base[name].count(f"- {old_name} ") + base[name].count(f"( {old_name} ")
        if name == "COMPONENTS" and count != 1:
            sys.exit(f"def_layer_diff: the base has {count} components named {old_name}")
        base[name] = base[name].replace(f"- {old_name} ", f"- {new_name} ").replace(f"( {old_name} ", f"( {new_name} ")
lines = []
failed = False
for name in sorted(set(base) | set(changed)):
    if name == "NETS":
        continue
    if name in ("HEADER",):
        # the header names the design and units; the date line may differ
        strip = lambda text: re.sub(r"(?m)^#.*\n", "", text)
        if strip(base.get(name, "")) != strip(changed.get(name, "")):
            lines.append(f"FAIL the DEF headers differ")
            failed = True
        continue
    if name == "VIAS":
        # the router may define new vias; those of the base stay as they were
        old = {e.split()[1]: e for e in re.split(r"(?m)^(?=\s*- )", base.get(name, "")) if e.strip().startswith("-")}
        new = {e.split()[1]: e for e in re.split(r"(?m)^(?=\s*- )", changed.get(name, "")) if e.strip().startswith("-")}
        gone = [via for via in old if new.get(via) != old[via]]
        if gone:
            lines.append(f"FAIL {len(gone)} vias of the base are missing or changed, such as {gone[0]}")
            failed = True
        if len(new) > len(old):
            lines.append(f"vias defined by the change: {len(new) - len(old)}")
        continue
    if name == "COMPONENTS":
        # a renamed instance may be written elsewhere in the list
        if sorted(base[name].splitlines()) != sorted(changed.get(name, "").splitlines()):
            lines.append(f"FAIL section {name} differs")
            failed = True
        continue
    if base.get(name) != changed.get(name):
        lines.append(f"FAIL section {name} differs")
        failed = True

metal = set()
vias = via_layers(arguments.tech_lef, changed.get("VIAS", "") + base.get("VIAS", ""))
old_nets = net_entries(base["NETS"])
new_nets = net_entries(changed["NETS"])
touched = sorted(name for name in set(old_nets) | set(new_nets) if old_nets.get(name) != new_nets.get(name))
layers = {}
for name in touched:
    for entry in (old_nets.get(name, ""), new_nets.get(name, "")):
        routing = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", "+ ROUTED" + routing if routing else ""):
            layers.setdefault(layer, set()).add(name)
        for token in re.findall(r"\)\s+([A-Za-z]\w*)", routing):
            if token in ("NEW", "MASK", "RECT", "VIRTUAL"):
                continue
            if token not in vias:
                lines.append(f"FAIL net {name}: via {token} is not defined")
                failed = True
                continue
            for layer in vias[token]:
                layers.setdefault(layer, set()).add(name)
added = sorted(set(new_nets) - set(old_nets))
for old_name, new_name in renames:
    lines.append(f"instance {old_name} renamed {new_name}")
lines.append(f"nets whose entry changed: {len(touched)} ({len(added)} new)")
for layer in sorted(layers, key=lambda l: (l[0], int(re.sub(r'\D', '', l) or 0))):
    lines.append(f"layer {layer}: wiring of {len(layers[layer])} changed nets")
lines.append("layers changed: " + " ".join(sorted(layers, key=lambda l: (int(re.sub(r'\D', '', l) or 0), l))))
lines.append("FAIL" if failed else "PASS every section but NETS is equal")
text = "\n".join(lines) + "\n"
if arguments.out:
    open(arguments.out, "w").write(text)
print(text, end="")
sys.exit(1 if failed else 0)
