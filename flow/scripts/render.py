import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

flow_dir = os.environ["FLOW_DIR"]
report_dir = os.environ["REPORT_DIR"]
kit = os.environ["KIT_DIR"]
width_px = int(os.environ.get("IMAGE_WIDTH", "800"))

view = lay.LayoutView()
view.load_layout(os.path.join(flow_dir, "6_final.gds"))
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()
die = top.dbbox()
height_px = int(round(width_px * die.height() / die.width()))
pixel = die.width() / width_px

# MACROS
# The SRAMs are empty cells in the GDS, so their outlines come from the kit's
# LEF. The DEF reader kept each instance name as property 1.
roles = [
    (r"bank_w(\d)_(even|odd)", "w{0} {1}"),
    (r"tag_w(\d)", "tag w{0}"),
    (r"pred", "predictor"),
]
macros = []
sizes = {}
for inst in top.each_inst():
    name = inst.cell.name
    if not name.startswith("fakeram"):
        continue
    if name not in sizes:
        with open(os.path.join(kit, "lef", name + ".lef")) as handle:
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read()).groups()
        sizes[name] = db.DBox(0, 0, float(width), float(height))
    path = inst.property(1)
    if path is None:
        sys.exit(f"render: {name} instance without a name")
    label = name
    for pattern, text in roles:
        match = re.search(pattern, path)
        if match:
            label = text.format(*match.groups())
            break
    macros.append((label, inst.dcplx_trans * sizes[name]))

# DRAWING LAYERS
rows_layer = layout.layer(1001, 0)
logic_layer = layout.layer(1002, 0)
macro_layer = layout.layer(1003, 0)
plate_layer = layout.layer(1004, 0)
text_layer = layout.layer(1005, 0)
die_layer = layout.layer(1006, 0)

# Standard cells are drawn from their boundary layer: every row in a light
# tone, then the logic cells over it, leaving filler, decap and tap cells out.
boundary = layout.find_layer(100, 0)
top.shapes(rows_layer).insert(db.Region(db.RecursiveShapeIterator(layout, top, boundary)).merged())
logic_cells = [cell.cell_index() for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index()
               and not re.match(r"^(FILLER|DECAP|TAPCELL|VIA|fakeram)", cell.name)]
logic_shapes = db.RecursiveShapeIterator(layout, top, boundary)
logic_shapes.unselect_all_cells()
logic_shapes.select_cells(logic_cells)
top.shapes(logic_layer).insert(db.Region(logic_shapes).merged())

# The built-in bitmap font is about 8 by 13 pixels a character.
top.shapes(die_layer).insert(die)
for label, box in macros:
    top.shapes(macro_layer).insert(box)
    centre = box.center()
    half_width = (len(label) * 8 + 6) * pixel / 2
    half_height = 7 * pixel
    top.shapes(plate_layer).insert(db.DBox(centre.x - half_width, centre.y - half_height,
                                           centre.x + half_width, centre.y + half_height))
    text = db.DText(label, db.DTrans(centre))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# SIGNAL ROUTING
# The GDS does not tell supply from signal shapes, so the straps and via pads
# of the power grid are told apart by width: no signal wire of M2 to M7 is
# wider than 40 nm.
signal_colours = {20: 0xd04040, 30: 0x40a040, 40: 0x4060d0, 50: 0xc0a000, 60: 0xa040c0, 70: 0x00a0a0}
widest_signal = int(round(0.040 / layout.dbu))
routing_styles = {}
for metal, colour in signal_colours.items():
    shapes = db.Region(top.begin_shapes_rec(layout.find_layer(metal, 0)))
    top.shapes(layout.layer(2000 + metal, 0)).insert(shapes.with_bbox_min(0, widest_signal + 1, False))
    routing_styles[(2000 + metal, 0)] = (colour, colour, 1)

view.add_missing_layers()
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_box(die)


def show(styles, background):
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current()
        style = styles.get((props.source_layer, props.source_datatype))
        props.visible = style is not None
        if style is not None:
            fill, frame, width = style
            props.fill_color = frame if fill is None else fill
            props.frame_color = frame
            props.width = width
            props.dither_pattern = 1 if fill is None else 0
        view.set_layer_properties(layers, props)
        layers.next()
    view.set_config("background-color", background)
    pixels = view.get_pixels_with_options(width_px, height_px).to_bytes()
    # The buffer holds its width and height, then one BGRA word a pixel.
    image = numpy.frombuffer(pixels, dtype=numpy.uint8, offset=8).reshape(height_px, width_px, 4)
    return image[:, :, 2::-1].astype(numpy.float32)


# FLOORPLAN
picture = show({
    (1001, 0): (0xececec, 0xececec, 1),
    (1002, 0): (0x9aa8c8, 0x9aa8c8, 1),
    (1003, 0): (0xf6e7b4, 0xf6e7b4, 1),
}, "#ffffff")

# Routing is multiplied into the floorplan like ink at 35%, so that dense
# wiring tints the cells and macros below instead of hiding them.
routing = show(routing_styles, "#ffffff")
picture *= 0.65 + 0.35 * routing / 255

# OUTLINES AND LABELS
# The overlay is drawn on a key colour that no layer uses. Text origins are
# marked in the frame colour, which is white here, the same as the plates.
overlay = show({
    (1003, 0): (None, 0x202020, 2),
    (1004, 0): (0xffffff, 0x202020, 1),
    (1005, 0): (0xffffff, 0xffffff, 1),
    (1006, 0): (None, 0x202020, 1),
}, "#ff00ff")
drawn = numpy.any(overlay != numpy.array([255, 0, 255], dtype=numpy.float32), axis=2)
picture[drawn] = overlay[drawn]

# PNG
# Blending gives a few dozen colours, so an indexed PNG keeps the picture
# small enough to commit with each run.
rgb = picture.round().astype(numpy.uint8)
colours, indices = numpy.unique(rgb.reshape(-1, 3), axis=0, return_inverse=True)
if len(colours) <= 256:
    rows = indices.astype(numpy.uint8).reshape(height_px, width_px)
    header = struct.pack(">IIBBBBB", width_px, height_px, 8, 3, 0, 0, 0)
    palette = [(b"PLTE", colours.tobytes())]
else:
    rows = rgb.reshape(height_px, width_px * 3)
    header = struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)
    palette = []
scanlines = numpy.hstack([numpy.zeros((height_px, 1), dtype=numpy.uint8), rows]).tobytes()
chunks = [(b"IHDR", header)] + palette + [(b"IDAT", zlib.compress(scanlines, 9)), (b"IEND", b"")]
with open(os.path.join(report_dir, "6_final_layout.png"), "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        handle.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
print(f"render: 6_final_layout.png, {width_px} x {height_px} px, {len(colours)} colours, "
      f"{len(macros)} macros: {', '.join(sorted(label for label, _ in macros))}")
