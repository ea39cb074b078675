#!/usr/bin/env python3
"""Router rule-check markers of the patched database that the base lacks.

The detailed router's rule check finds markers on the signed-off base too
(the same ones on its database and its DEF), so a marker counts against the
change only if the base's check over the same box lacks it. Each new marker
becomes a keep-out on its layer, 0.05 um wider on each side, appended to
KEEPOUTS, which the next route of the changed nets avoids. Exits 0 when no
marker is new, 3 when some are, and 1 when a report cannot be read.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="check_drc report of the base")
parser.add_argument("patched", help="check_drc report of the patched database")
parser.add_argument("--keepouts", required=True)
parser.add_argument("--dbu", type=int, default=1000)
arguments = parser.parse_args()

MARKER = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def markers(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"new_markers: {error}")
    found = MARKER.findall(text)
    if len(found) != text.count("violation type:"):
        sys.exit(f"new_markers: {path}: {text.count('violation type:')} markers, {len(found)} parsed")
    return found


base = set(markers(arguments.base))
new = [m for m in markers(arguments.patched) if m not in base]
with open(arguments.keepouts, "a") as handle:
    for kind, sources, x0, y0, x1, y1, layer in new:
        grow = 0.05
        box = [float(x0) - grow, float(y0) - grow, float(x1) + grow, float(y1) + grow]
        handle.write(f"{layer} " + " ".join(str(round(v * arguments.dbu)) for v in box) + "\n")
        print(f"new marker: {kind} on {layer} at ({x0}, {y0}) between {sources}")
print(f"new_markers: {len(new)} markers that the base lacks, {len(base)} in both")
sys.exit(3 if new else 0)
