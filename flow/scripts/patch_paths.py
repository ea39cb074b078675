#!/usr/bin/env python3
"""Table of the worst slack through each net that the patch changed, on the
base and on the patched database (patch_paths.tcl files, SS setup and FF
hold). Stops on a file that is missing or a line that does not parse."""

import re
import sys

base_dir, patch_dir, out = sys.argv[1:4]
LINE = re.compile(r"^NET (\S+) (?:absent|setup (\S+) hold (\S+))$")


def read(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"patch_paths: {error}")
    for line in lines:
        match = LINE.match(line)
        if not match:
            sys.exit(f"patch_paths: {path}: cannot parse '{line}'")
        found[match.group(1)] = (match.group(2), match.group(3)) if match.group(2) else None
    if not found:
        sys.exit(f"patch_paths: {path} lists no net")
    return found


tables = {(where, corner): read(f"{directory}/reports/6_final_patch_paths_func_{corner}.txt")
          for where, directory in (("base", base_dir), ("patch", patch_dir)) for corner in ("SS", "FF")}


def cell(where, corner, net, index):
    entry = tables[(where, corner)].get(net)
    return "-" if entry is None else entry[index]


rows = [f"{'net':<34} {'setup SS base':>13} {'patched':>8} {'hold FF base':>13} {'patched':>8}"]
for net in tables[("patch", "SS")]:
    rows.append(f"{net:<34} {cell('base', 'SS', net, 0):>13} {cell('patch', 'SS', net, 0):>8} "
                f"{cell('base', 'FF', net, 1):>13} {cell('patch', 'FF', net, 1):>8}")
setups = [float(v[0]) for v in tables[("patch", "SS")].values() if v and v[0] != "none"]
holds = [float(v[1]) for v in tables[("patch", "FF")].values() if v and v[1] != "none"]
rows.append(f"\nworst through the changed nets after the patch: setup {min(setups):.1f} ps at SS, hold {min(holds):.1f} ps at FF (func)")
text = "Worst slack through each changed net (ps; - the net is not in that database, none no path)\n\n" + "\n".join(rows) + "\n"
open(out, "w").write(text)
print(text, end="")
