import glob
import os
import sys

import klayout.db as db

platform = os.path.abspath(os.environ["PLATFORM_DIR"])
kit = os.path.abspath(os.environ["KIT_DIR"])
flow_dir = os.environ["FLOW_DIR"]
design = os.environ["DESIGN"]
vt_tags = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
flavours = [vt_tags[vt] for vt in os.environ["SYNTH_VT"].split()]

# LEF AND DEF
# The platform's .lyt names its LEF relative to the DEF's folder, so the list
# is given here with full paths, or the signal vias are lost.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flavours]
lefs += [os.path.join(kit, "lef", f"{sram}.lef") for sram in os.environ["SRAMS"].split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(flow_dir, "6_final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in the DEF")

# CELL LAYOUTS
# Standard cells take their layout from the kit's GDS. The SRAMs have a LEF
# only and stay empty, as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(layout.cell(design))

srams = set(os.environ["SRAMS"].split())
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name not in srams]
orphans = [cell.name for cell in final.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"stream: cells without layout {empty[:10]}, orphan cells {orphans[:10]}")

final.write(os.path.join(flow_dir, "6_final.gds"))
print(f"stream: {design} written with {sum(1 for _ in final.each_cell())} cells, SRAMs {sorted(srams)} as black boxes")
