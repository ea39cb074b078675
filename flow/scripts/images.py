import os
import re
import struct
import sys
import zlib

import odb

flow_dir = os.environ["FLOW_DIR"]
report_dir = os.environ["REPORT_DIR"]
stage = sys.argv[1] if len(sys.argv) > 1 else "3_place"
width_px = int(os.environ.get("IMAGE_WIDTH", "1600"))

COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "row_blockage": (250, 225, 200),
    "macro": (90, 90, 160),
    "flop": (200, 60, 60),
    "buffer": (60, 160, 60),
    "logic": (120, 120, 120),
    "tap": (200, 200, 200),
    "pin": (0, 0, 0),
}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die, width):
        self.x0, self.y0, self.x1, self.y1 = die
        self.scale = width / (self.x1 - self.x0)
        self.width = width
        self.height = int(round((self.y1 - self.y0) * self.scale))
        self.pixels = bytearray(COLOURS["background"] * (self.width * self.height))

    def box(self, x0, y0, x1, y1, colour, outline=False):
        left = max(0, int((x0 - self.x0) * self.scale))
        right = min(self.width - 1, max(left, int((x1 - self.x0) * self.scale) - 1))
        top = max(0, int((self.y1 - y1) * self.scale))
        bottom = min(self.height - 1, max(top, int((self.y1 - y0) * self.scale) - 1))
        for row in range(top, bottom + 1):
            if outline and row not in (top, bottom):
                for column in (left, right):
                    offset = (row * self.width + column) * 3
                    self.pixels[offset:offset + 3] = bytes(colour)
                continue
            offset = (row * self.width + left) * 3
            self.pixels[offset:offset + 3 * (right - left + 1)] = bytes(colour) * (right - left + 1)

    def save(self, path):
        write_png(path, self.pixels, self.width, self.height)


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("TAPCELL"):
        return "tap"
    if re.match(r"^(SDF|DFF|ICG)", name):
        return "flop"
    if re.match(r"^(BUF|INV|HB)", name):
        return "buffer"
    return "logic"


def heat_colour(value, top):
    share = 0.0 if top <= 0 else max(0.0, min(1.0, value / top))
    if share < 0.5:
        return (int(510 * share), int(510 * share), 255 - int(255 * share))
    return (255, int(255 - 510 * (share - 0.5)), 0)


db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(flow_dir, stage + ".odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
um = lambda value: value / dbu
extent = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))

# PLACEMENT
canvas = Canvas(extent, width_px)
canvas.box(um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()), COLOURS["core"])
for blockage in block.getBlockages():
    area = blockage.getBBox()
    canvas.box(um(area.xMin()), um(area.yMin()), um(area.xMax()), um(area.yMax()), COLOURS["row_blockage"])
for order in ("tap", "logic", "buffer", "flop", "macro"):
    for inst in block.getInsts():
        if kind_of(inst.getMaster()) != order or not inst.isPlaced():
            continue
        area = inst.getBBox()
        canvas.box(um(area.xMin()), um(area.yMin()), um(area.xMax()), um(area.yMax()), COLOURS[order])
        if order == "macro":
            canvas.box(um(area.xMin()), um(area.yMin()), um(area.xMax()), um(area.yMax()), (20, 20, 60), outline=True)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            x, y = um((shape.xMin() + shape.xMax()) / 2), um((shape.yMin() + shape.yMax()) / 2)
            canvas.box(x - 0.3, y - 0.3, x + 0.3, y + 0.3, COLOURS["pin"])
canvas.save(os.path.join(report_dir, stage + "_placement.png"))

# HEAT MAPS
# RUDY spreads each signal net's half-perimeter evenly over its bounding box.
# Supply counts every track of M2 to M7 (about 128 um of wire per um2),
# macro blockages aside.
tile = 2.0
columns = int((extent[2] - extent[0]) / tile) + 1
rows = int((extent[3] - extent[1]) / tile) + 1
supply = sum(1.0 / pitch for pitch in (0.036, 0.036, 0.048, 0.048, 0.064, 0.064))


def spread(grid, x0, y0, x1, y1, amount):
    area = max((x1 - x0) * (y1 - y0), 1e-6)
    for column in range(int((x0 - extent[0]) / tile), int((x1 - extent[0]) / tile) + 1):
        tx0 = extent[0] + column * tile
        overlap_x = min(x1, tx0 + tile) - max(x0, tx0)
        if overlap_x <= 0 and x1 > x0:
            continue
        for row in range(int((y0 - extent[1]) / tile), int((y1 - extent[1]) / tile) + 1):
            ty0 = extent[1] + row * tile
            overlap_y = min(y1, ty0 + tile) - max(y0, ty0)
            if overlap_y <= 0 and y1 > y0:
                continue
            share = max(overlap_x, 0.0 if x1 > x0 else tile) * max(overlap_y, 0.0 if y1 > y0 else tile)
            grid[row][column] += amount * share / area


rudy = [[0.0] * columns for _ in range(rows)]
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                points.append(((shape.xMin() + shape.xMax()) / 2 / dbu, (shape.yMin() + shape.yMax()) / 2 / dbu))
    if len(points) < 2:
        continue
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    spread(rudy, x0, y0, max(x1, x0 + 0.1), max(y1, y0 + 0.1), (x1 - x0) + (y1 - y0))

density = [[0.0] * columns for _ in range(rows)]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    spread(density, um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()),
           um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin()))

maps = {
    "rudy": [[100.0 * value / (tile * tile) / supply for value in row] for row in rudy],
    "density": [[100.0 * value / (tile * tile) for value in row] for row in density],
}
for name, grid in maps.items():
    peak = max(max(row) for row in grid)
    heat = Canvas(extent, width_px)
    with open(os.path.join(report_dir, f"{stage}_{name}.csv"), "w") as handle:
        handle.write("x0,y0,x1,y1,percent\n")
        for row in range(rows):
            for column in range(columns):
                x0 = extent[0] + column * tile
                y0 = extent[1] + row * tile
                value = grid[row][column]
                handle.write(f"{x0:.1f},{y0:.1f},{x0 + tile:.1f},{y0 + tile:.1f},{value:.2f}\n")
                heat.box(x0, y0, x0 + tile, y0 + tile, heat_colour(value, 100.0))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            area = inst.getBBox()
            heat.box(um(area.xMin()), um(area.yMin()), um(area.xMax()), um(area.yMax()), (0, 0, 0), outline=True)
    heat.save(os.path.join(report_dir, f"{stage}_{name}.png"))
    print(f"images: {stage}_{name}.png, peak {peak:.1f}% in {tile:.0f} um tiles")
print(f"images: {stage}_placement.png")
