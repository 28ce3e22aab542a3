# ==============================================================================
# place_image.py -- picture of the placed block
# ==============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# Read the DEF against the kit's LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] \
    + [f"{platform}/lef/fakeram_256x128.lef", f"{platform}/lef/fakeregfile_128x64.lef"]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Outlines by kind
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("lamballe_dme")
kinds = {"die": 1, "macro": 2, "cell": 3, "flop": 4, "tap": 5, "spare": 6}
layers = {name: picture.layer(number, 0) for name, number in kinds.items()}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("fake"):
        kind = "macro"
    elif name.startswith("SDFH") or name.startswith("DFF") or name.startswith("DLL"):
        kind = "flop"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(box)

# Spare cells, found by name in the DEF's components and drawn over the rest
# with a frame around each cluster, so that each shows at the picture's scale.
clusters = {}
component = re.compile(r"^\s*-\s+(spare_(\d+)_\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(def_file) as text:
    for line in text:
        match = component.match(line)
        if match:
            name, cluster, master, x, y = match.groups()
            cell = placed.cell(master)
            width = cell.bbox().width() if cell else 0
            height = cell.bbox().height() if cell else 0
            box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
            clusters.setdefault(cluster, db.Box())
            clusters[cluster] += box
for box in clusters.values():
    canvas.shapes(layers["spare"]).insert(box.enlarged(400, 400))
print(f"place_image: {len(clusters)} spare clusters marked")

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
colours = {"die": 0x000000, "macro": 0x3060c0, "cell": 0x909090, "flop": 0xd04020, "tap": 0x40a040, "spare": 0xff00ff}
for name, number in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 840)
