import os
import re
import struct
import sys
import zlib

import odb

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
    "outline": (20, 20, 60),
    "plate": (255, 255, 255),
    "text": (0, 0, 0),
}

# FONT
# Five columns by eight rows, one hex byte a row, bit 4 on the left. The
# eighth row takes the descenders.
FONT = {
    " ": "0000000000000000", ".": "0000000000000c0c", ",": "00000000000c0c04",
    ":": "000c0c000c0c0000", "-": "0000001f00000000", "+": "0004041f04040000",
    "=": "00001f001f000000", "/": "0001020408100000", "%": "1819020408130300",
    "(": "0204080808040200", ")": "0804020202040800", "_": "0000000000001f00",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00",
    "3": "1f02040201110e00", "4": "02060a121f020200", "5": "1f101e0101110e00",
    "6": "0608101e11110e00", "7": "1f01020408080800", "8": "0e11110e11110e00",
    "9": "0e11110f01020c00",
    "A": "0e1111111f111100", "B": "1e11111e11111e00", "C": "0e11101010110e00",
    "D": "1c12111111121c00", "E": "1f10101e10101f00", "F": "1f10101e10101000",
    "G": "0e11101711110f00", "H": "1111111f11111100", "I": "0e04040404040e00",
    "J": "0702020202120c00", "K": "1112141814121100", "L": "1010101010101f00",
    "M": "111b151511111100", "N": "1111191513111100", "O": "0e11111111110e00",
    "P": "1e11111e10101000", "Q": "0e11111115120d00", "R": "1e11111e14121100",
    "S": "0f10100e01011e00", "T": "1f04040404040400", "U": "1111111111110e00",
    "V": "11111111110a0400", "W": "1111111515150a00", "X": "11110a040a111100",
    "Y": "1111110a04040400", "Z": "1f01020408101f00",
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00",
    "d": "01010d1311110f00", "e": "00000e111f100e00", "f": "0609081c08080800",
    "g": "00000f11110f010e", "h": "1010161911111100", "i": "04000c0404040e00",
    "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00",
    "p": "00001e11111e1010", "q": "00000f11110f0101", "r": "0000161910101000",
    "s": "00000f100e011e00", "t": "08081c0808090600", "u": "0000111111130d00",
    "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00",
}
GLYPH_WIDTH = 6
GLYPH_HEIGHT = 8

# MACRO ROLES
ROLES = [
    (r"bank_w(\d)_(even|odd)", "w{0} {1}"),
    (r"tag_w(\d)", "tag w{0}"),
    (r"pred", "predictor"),
]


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
    def __init__(self, die, width, footer=0):
        self.x0, self.y0, self.x1, self.y1 = die
        self.scale = width / (self.x1 - self.x0)
        self.width = width
        self.plot_height = int(round((self.y1 - self.y0) * self.scale))
        self.height = self.plot_height + footer
        self.pixels = bytearray(COLOURS["background"] * (self.width * self.height))

    def column(self, x):
        return int((x - self.x0) * self.scale)

    def row(self, y):
        return int((self.y1 - y) * self.scale)

    def fill(self, left, top, right, bottom, colour):
        left, right = max(0, left), min(self.width - 1, right)
        top, bottom = max(0, top), min(self.height - 1, bottom)
        if right < left:
            return
        for row in range(top, bottom + 1):
            offset = (row * self.width + left) * 3
            self.pixels[offset:offset + 3 * (right - left + 1)] = bytes(colour) * (right - left + 1)

    def frame(self, left, top, right, bottom, colour, width=1):
        self.fill(left, top, right, top + width - 1, colour)
        self.fill(left, bottom - width + 1, right, bottom, colour)
        self.fill(left, top, left + width - 1, bottom, colour)
        self.fill(right - width + 1, top, right, bottom, colour)

    def box(self, x0, y0, x1, y1, colour, outline=False, width=1):
        left = self.column(x0)
        right = max(left, self.column(x1) - 1)
        top = self.row(y1)
        bottom = max(top, self.row(y0) - 1)
        if outline:
            self.frame(left, top, right, bottom, colour, width)
        else:
            self.fill(left, top, right, bottom, colour)

    def text(self, left, top, string, colour, size=2):
        for index, character in enumerate(string):
            glyph = bytes.fromhex(FONT.get(character, FONT["-"]))
            for line, bits in enumerate(glyph):
                for bit in range(5):
                    if bits & (0x10 >> bit):
                        x = left + (index * GLYPH_WIDTH + bit) * size
                        y = top + line * size
                        self.fill(x, y, x + size - 1, y + size - 1, colour)

    def text_width(self, string, size=2):
        return (len(string) * GLYPH_WIDTH - 1) * size

    def label(self, x, y, string, size=2):
        width = self.text_width(string, size)
        height = GLYPH_HEIGHT * size
        left = self.column(x) - width // 2
        top = self.row(y) - height // 2
        self.fill(left - 3, top - 3, left + width + 2, top + height + 1, COLOURS["plate"])
        self.frame(left - 3, top - 3, left + width + 2, top + height + 1, COLOURS["outline"])
        self.text(left, top, string, COLOURS["text"], size)

    def save(self, path):
        write_png(path, self.pixels, self.width, self.height)


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("TAPCELL"):
        return "tap"
    if re.match(r"^(FILLER|DECAP)", name):
        return "fill"
    if re.match(r"^(SDF|DFF|ICG)", name):
        return "flop"
    if re.match(r"^(BUF|INV|HB)", name):
        return "buffer"
    return "logic"


def role_of(inst):
    for pattern, text in ROLES:
        match = re.search(pattern, inst.getName())
        if match:
            return text.format(*match.groups())
    return inst.getMaster().getName()


def read_block(stage):
    path = os.path.join(os.environ["FLOW_DIR"], stage + ".odb")
    if not os.path.exists(path):
        sys.exit(f"images: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def extent_of(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    return (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)


def microns(block, rect):
    dbu = block.getDbUnitsPerMicron()
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def draw_macros(canvas, block, fill=None):
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        x0, y0, x1, y1 = microns(block, inst.getBBox())
        if fill is not None:
            canvas.box(x0, y0, x1, y1, fill)
        canvas.box(x0, y0, x1, y1, COLOURS["outline"], outline=True, width=2)
        canvas.label((x0 + x1) / 2, (y0 + y1) / 2, role_of(inst))


def heat_colour(value, top):
    share = 0.0 if top <= 0 else max(0.0, min(1.0, value / top))
    if share < 0.5:
        return (int(510 * share), int(510 * share), 255 - int(255 * share))
    return (255, int(255 - 510 * (share - 0.5)), 0)


def main():
    report_dir = os.environ["REPORT_DIR"]
    stage = sys.argv[1] if len(sys.argv) > 1 else "3_place"
    width_px = int(os.environ.get("IMAGE_WIDTH", "1600"))
    block = read_block(stage)
    extent = extent_of(block)

    # PLACEMENT
    canvas = Canvas(extent, width_px)
    canvas.box(*microns(block, block.getCoreArea()), COLOURS["core"])
    for blockage in block.getBlockages():
        canvas.box(*microns(block, blockage.getBBox()), COLOURS["row_blockage"])
    for order in ("tap", "logic", "buffer", "flop"):
        for inst in block.getInsts():
            if kind_of(inst.getMaster()) == order and inst.isPlaced():
                canvas.box(*microns(block, inst.getBBox()), COLOURS[order])
    draw_macros(canvas, block, COLOURS["macro"])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                x0, y0, x1, y1 = microns(block, shape)
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                canvas.box(x - 0.3, y - 0.3, x + 0.3, y + 0.3, COLOURS["pin"])
    canvas.save(os.path.join(report_dir, stage + "_placement.png"))

    # HEAT MAPS
    # RUDY spreads each signal net's half-perimeter evenly over its bounding
    # box. Supply counts every track of M2 to M7 (about 128 um of wire per
    # um2), macro blockages aside.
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
            x0, y0, x1, y1 = microns(block, iterm.getInst().getBBox())
            points.append(((x0 + x1) / 2, (y0 + y1) / 2))
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    x0, y0, x1, y1 = microns(block, shape)
                    points.append(((x0 + x1) / 2, (y0 + y1) / 2))
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        spread(rudy, x0, y0, max(x1, x0 + 0.1), max(y1, y0 + 0.1), (x1 - x0) + (y1 - y0))

    density = [[0.0] * columns for _ in range(rows)]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = microns(block, inst.getBBox())
        spread(density, x0, y0, x1, y1, (x1 - x0) * (y1 - y0))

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
        draw_macros(heat, block)
        heat.save(os.path.join(report_dir, f"{stage}_{name}.png"))
        print(f"images: {stage}_{name}.png, peak {peak:.1f}% in {tile:.0f} um tiles")
    print(f"images: {stage}_placement.png")


if __name__ == "__main__":
    main()
