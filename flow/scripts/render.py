import os

import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
flow_dir = os.environ["FLOW_DIR"]
report_dir = os.environ["REPORT_DIR"]
width_px = int(os.environ.get("IMAGE_WIDTH", "800"))

# ROUTED LAYOUT
# Only the signal layers M2 to M7 are drawn, solid, because the kit's layer
# properties hatch M8 and M9 over the whole die.
signal_colours = {20: 0xd04040, 30: 0x40a040, 40: 0x4060d0, 50: 0xc0a000, 60: 0xa040c0, 70: 0x00a0a0}

view = lay.LayoutView()
view.load_layout(os.path.join(flow_dir, "6_final.gds"))
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height_px = int(round(width_px * box.height() / box.width()))

layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    colour = signal_colours.get(props.source_layer) if props.source_datatype == 0 else None
    props.visible = colour is not None
    if colour is not None:
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
    view.set_layer_properties(layers, props)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(box)
view.save_image(os.path.join(report_dir, "6_final_layout.png"), width_px, height_px)
print(f"render: 6_final_layout.png, {width_px} x {height_px} px")
