"""Draw a small PNG of a placed DEF: standard cells, scan flops, macros, blockages and pins."""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [f"{platform}/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{platform}/asap7sc7p5t_28_*[LR]_1x_220121a.lef")) + sorted(glob.glob(f"{platform}/fake*.lef"))
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# Boxes by kind
image = db.Layout()
image.dbu = source.dbu
canvas = image.create_cell("placed")
kinds = {name: image.layer(number, 0) for number, name in
         enumerate(["die", "cell", "flop", "tap", "macro", "blockage", "pin"], start=1)}
canvas.shapes(kinds["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    kind = ("macro" if name.startswith("fake") else "flop" if name.startswith("SDFH") else
            "tap" if name.startswith("TAPCELL") else "cell")
    canvas.shapes(kinds[kind]).insert(instance.bbox())
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index).name
    kind = "pin" if info.endswith(".PIN") and not info.startswith("M9") else "blockage" if "BLK" in info else None
    if kind:
        canvas.shapes(kinds[kind]).insert(top.shapes(layer_index))

oasis_file = png_file + ".oas"
image.write(oasis_file)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(oasis_file, False)
view.max_hier()
colors = {"die": 0x000000, "cell": 0x9a9a9a, "flop": 0x3060d0, "tap": 0x40a040, "macro": 0xe08020,
          "blockage": 0xf0c0f0, "pin": 0xd00000}
view.clear_layers()
for name in ["pin", "macro", "flop", "tap", "cell", "blockage", "die"]:
    node = lay.LayerPropertiesNode()
    node.source = f"{list(kinds).index(name) + 1}/0@1"
    node.frame_color = colors[name]
    node.fill_color = colors[name]
    node.dither_pattern = 1 if name == "die" else 0
    node.width = 2 if name in ("die", "pin") else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
bbox = top.bbox()
width = 1000
view.save_image(png_file, width, max(100, int(width * bbox.height() / bbox.width()) + 20))
os.remove(oasis_file)
print(f"wrote {png_file}")
