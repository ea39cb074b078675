import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
flow_dir = os.environ["FLOW_DIR"]
report_dir = os.environ["REPORT_DIR"]
width_px = int(os.environ.get("IMAGE_WIDTH", "800"))

# ROUTED LAYOUT
# Standard cells are drawn as outlines and the metal stack from M2 up.
view = lay.LayoutView()
view.load_layout(os.path.join(flow_dir, "6_final.gds"))
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height_px = int(round(width_px * box.height() / box.width()))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(box)
view.save_image(os.path.join(report_dir, "6_final_layout.png"), width_px, height_px)
print(f"render: 6_final_layout.png, {width_px} x {height_px} px")
