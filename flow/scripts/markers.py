import collections
import os
import re
import sys

import images

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python markers.py STAGE REPORT")
stage, report = sys.argv[1], sys.argv[2]
report_dir = os.environ["REPORT_DIR"]
width_px = int(os.environ.get("IMAGE_WIDTH", "1600"))
name = os.path.basename(report).replace(".rpt", "")

# REPORT
# The detailed router's DRC report and the global router's congestion report
# share one format. Congestion entries carry a comment with the capacity and
# usage of the GCell and name no layer ("Layer -").
point = r"\(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)"
bbox_line = re.compile(rf"^bbox\s*=\s*{point}\s*-\s*{point}\s+on Layer\s+(\S+)$")
markers = []
with open(report) as handle:
    for number, line in enumerate(handle, 1):
        text = line.strip()
        match = bbox_line.match(text)
        if not text:
            continue
        if line.startswith("violation type:"):
            markers.append({"type": text.split(":", 1)[1].strip(), "line": number, "comment": ""})
        elif markers and text.startswith("srcs:"):
            markers[-1]["sources"] = text.split(":", 1)[1].split()
        elif markers and text.startswith("comment:"):
            markers[-1]["comment"] = text.split(":", 1)[1].strip()
        elif markers and match and "box" not in markers[-1]:
            markers[-1]["box"] = tuple(float(value) for value in match.groups()[:4])
            markers[-1]["layer"] = match.group(5)
        else:
            sys.exit(f"markers: {report}:{number}: line not understood: {text}")
for marker in markers:
    if "box" not in marker:
        sys.exit(f"markers: {report}:{marker['line']}: marker without a bbox")

# STYLE BY LAYER
# Metal markers are discs and cut markers hollow squares, both in the colour
# of the metal (a cut takes its lower metal). GCells over capacity are orange.
METAL_COLOURS = {
    1: (110, 110, 110), 2: (208, 64, 64), 3: (40, 150, 40), 4: (64, 96, 208),
    5: (190, 150, 0), 6: (160, 64, 192), 7: (0, 150, 150), 8: (120, 70, 20), 9: (20, 20, 20),
}
CONGESTION = (255, 120, 0)


def style_of(layer):
    match = re.match(r"^([MV])(\d+)$", layer)
    if match is None:
        return "gcell", CONGESTION
    return ("disc" if match.group(1) == "M" else "square"), METAL_COLOURS.get(int(match.group(2)), (0, 0, 0))


def stamp(canvas, column, row, shape, colour):
    if shape == "disc":
        canvas.fill(column - 1, row - 3, column + 1, row + 3, colour)
        canvas.fill(column - 3, row - 1, column + 3, row + 1, colour)
        canvas.fill(column - 2, row - 2, column + 2, row + 2, colour)
    elif shape == "square":
        canvas.frame(column - 3, row - 3, column + 3, row + 3, colour, 2)
    else:
        canvas.fill(column - 4, row - 4, column + 4, row + 4, colour)
        canvas.frame(column - 4, row - 4, column + 4, row + 4, (90, 40, 0))


# LEGEND
# One line for the report, one for the layers, then the types wrapped to the
# width of the picture.
layers = collections.Counter(marker["layer"] for marker in markers)
types = collections.Counter(marker["type"] for marker in markers)
layer_order = sorted(layers, key=lambda layer: (style_of(layer)[0] != "disc", layer == "-", len(layer), layer))
type_text = ", ".join(f"{kind} {count}" for kind, count in types.most_common())
type_lines = []
while type_text:
    limit = (width_px - 20) // (images.GLYPH_WIDTH * 2)
    cut = len(type_text) if len(type_text) <= limit else type_text.rfind(", ", 0, limit) + 1
    type_lines.append(type_text[:cut].strip())
    type_text = type_text[cut:].strip()
line_height = images.GLYPH_HEIGHT * 2 + 8
footer = 12 + line_height * (2 + len(type_lines))

# FLOORPLAN
block = images.read_block(stage)
canvas = images.Canvas(images.extent_of(block), width_px, footer)
canvas.box(*images.microns(block, block.getCoreArea()), (242, 242, 242))
for inst in block.getInsts():
    if inst.isPlaced() and images.kind_of(inst.getMaster()) in ("logic", "buffer", "flop"):
        canvas.box(*images.microns(block, inst.getBBox()), (214, 219, 230))
images.draw_macros(canvas, block, (240, 232, 200))
canvas.frame(0, 0, canvas.width - 1, canvas.plot_height - 1, images.COLOURS["outline"])

# MARKERS
# The rarer layers are drawn last, so that a few markers are not hidden under
# a crowd on another layer.
for layer in sorted(layers, key=lambda layer: -layers[layer]):
    shape, colour = style_of(layer)
    for marker in markers:
        if marker["layer"] != layer:
            continue
        x0, y0, x1, y1 = marker["box"]
        if shape == "gcell" or canvas.column(x1) - canvas.column(x0) > 8 or canvas.row(y0) - canvas.row(y1) > 8:
            canvas.box(x0, y0, x1, y1, colour, outline=True, width=2)
        stamp(canvas, canvas.column((x0 + x1) / 2), canvas.row((y0 + y1) / 2), shape, colour)

top = canvas.plot_height + 12
count = f"{len(markers)} marker" + ("" if len(markers) == 1 else "s")
canvas.text(10, top, f"{os.path.basename(report)} on {stage}.odb: {count}", images.COLOURS["text"])
top += line_height
left = 10
for layer in layer_order:
    shape, colour = style_of(layer)
    stamp(canvas, left + 5, top + 7, shape, colour)
    entry = f"{'GCell over capacity' if layer == '-' else layer} {layers[layer]}"
    canvas.text(left + 16, top, entry, images.COLOURS["text"])
    left += 16 + canvas.text_width(entry) + 24
for line in type_lines:
    top += line_height
    canvas.text(10, top, line, images.COLOURS["text"])

canvas.save(os.path.join(report_dir, f"{name}.png"))

# SUMMARY
tile = 10.0
tiles = collections.Counter()
for marker in markers:
    x0, y0, x1, y1 = marker["box"]
    tiles[(int((x0 + x1) / 2 / tile), int((y0 + y1) / 2 / tile))] += 1
print(f"markers: {name}.png, {count} from {report}")
print("markers: by layer " + ", ".join(f"{layer} {layers[layer]}" for layer in layer_order))
print("markers: by type " + ", ".join(f"{kind} {count}" for kind, count in types.most_common()))
for (column, row), crowd in tiles.most_common(5):
    print(f"markers: {crowd} in the {tile:.0f} um tile at ({column * tile:.0f}, {row * tile:.0f})")
for marker in [marker for marker in markers if marker["layer"] == "-"][:10]:
    x0, y0, x1, y1 = marker["box"]
    print(f"markers: {marker['type']} at ({x0:.2f}, {y0:.2f}) - ({x1:.2f}, {y1:.2f}), {marker['comment']}")
