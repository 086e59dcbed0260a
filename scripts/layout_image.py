import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_image.py DEF PNG")
def_path, png_path = sys.argv[1:]


def tcl_list(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set %s (\S+|\{[^}]*\})$" % re.escape(name), text, re.M)
    if not match:
        sys.exit("layout_image: %s has no %s" % (path, name))
    return match.group(1).strip("{}").split()


files = os.path.join("build", "tech", "files.tcl")
lefs = tcl_list(files, "tech_lef") + tcl_list(files, "cell_lefs") + tcl_list(files, "macro_lefs")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs
config.produce_blockages = True
config.produce_cell_outlines = True
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()

# picture layers, drawn in this order
groups = [
    ("bands", "#f3c89a", 0),
    ("cells", "#7890b0", 0),
    ("chain_table", "#c04040", 0),
    ("macros", "#a0a0a0", 0),
    ("pins", "#10a010", 0),
    ("outline", "#000000", 1),
]
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("dorab_lsd")
layers = {name: picture.layer(number, 0) for number, (name, _, _) in enumerate(groups, 1)}

# cell outlines from the LEF sizes and the DEF placements
sizes = {}
for lef in lefs:
    with open(lef) as handle:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", handle.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
with open(def_path) as handle:
    text = handle.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
counted = {"macros": 0, "chain_table": 0, "cells": 0}
for name, master, x, y, orientation in placement.findall(components):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = int(x) / units
    y0 = int(y) / units
    if master.startswith("fakeram"):
        group = "macros"
    elif name.startswith(("u_chain_table/", "u_chain_table.")):
        group = "chain_table"
    else:
        group = "cells"
    canvas.shapes(layers[group]).insert(db.DBox(x0, y0, x0 + width, y0 + height))
    counted[group] += 1
if not counted["macros"] or not counted["cells"]:
    sys.exit("layout_image: %s holds no placed cells or macros" % def_path)

for info in source.layer_infos():
    index = source.layer(info)
    if info.name == "M7.BLK":
        canvas.shapes(layers["bands"]).insert(db.Region(top.begin_shapes_rec(index)))
    elif info.name in ("M4.PIN", "M5.PIN"):
        canvas.shapes(layers["pins"]).insert(db.Region(top.begin_shapes_rec(index)))
canvas.shapes(layers["outline"]).insert(top.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.clear_layers()
for number, (name, color, pattern) in enumerate(groups, 1):
    node = lay.LayerProperties()
    node.source = "%d/0@1" % number
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 1000)
print("layout_image: wrote %s (%d chain-table registers, %d other cells, %d macros)"
      % (png_path, counted["chain_table"], counted["cells"], counted["macros"]))
