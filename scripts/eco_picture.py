import os

import pya

# LIBRARIES
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
masters = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "sg13g2_tech.lef", platform + "sg13g2_stdcell.lef"] + [sram + name + ".lef" for name in masters]
lefdef.read_lef_with_def = False
lefdef.produce_routing = False
lefdef.instance_property_name = "name"
sizes = {}
for path in lefdef.lef_files:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))

# INSTANCES
def read_cells(path):
    layout = pya.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    cells = {}
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in sizes:
            continue
        width, height = sizes[master]
        box = pya.DBox(0, 0, width, height).to_itype(layout.dbu).transformed(instance.trans)
        cells[instance.property("name")] = (master, box)
    return layout, top, cells

source, top, final = read_cells(def_file)
start = read_cells(start_def)[2]
die = top.dbbox()

# ADDED AND REMOVED
# Fill stays out of the comparison: the ECO put fill back under new names
# (ECO1_FILL_*) wherever no new cell covers it, so by name some 500 fill
# cells would count as added and as many as removed.
filler = ("sg13g2_fill", "sg13g2_decap")
added = [name for name, (master, box) in final.items() if name not in start and not master.startswith(filler)]
removed = [name for name, (master, box) in start.items() if name not in final and not master.startswith(filler)]
diodes = [name for name in added if final[name][0].startswith("sg13g2_antenna")]
fill_added = sum(1 for name, (master, box) in final.items() if name not in start and master.startswith(filler))
fill_removed = sum(1 for name, (master, box) in start.items() if name not in final and master.startswith(filler))
print("added    %5d  (%d cells, %d antenna diodes)" % (len(added), len(added) - len(diodes), len(diodes)))
print("removed  %5d" % len(removed))
print("fill     %5d added, %d removed, not drawn" % (fill_added, fill_removed))

# PICTURE LAYOUT
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("frgw")
layers = {}
keys = {}
def layer(key):
    if key not in layers:
        keys[len(layers) + 1] = key
        layers[key] = picture.layer(len(layers) + 1, 0, key)
    return layers[key]

def marker(centre, size):
    return pya.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2).to_itype(source.dbu)

canvas.shapes(layer("die")).insert(top.bbox())
for name, (master, box) in final.items():
    if master.startswith("RM_IHPSG13"):
        canvas.shapes(layer("macro")).insert(box)
    elif not master.startswith(filler):
        canvas.shapes(layer("cells")).insert(box)

# A cell is about two pixels tall at this width, so the ECO's cells get
# markers of 14 um around their centres instead of their own outlines.
# Removed cells come last and hollow, as most of them lie under new ones.
for name in added:
    key = "diodes" if name in diodes else "added"
    canvas.shapes(layer(key)).insert(marker(final[name][1].to_dtype(source.dbu).center(), 14.0))
for name in removed:
    canvas.shapes(layer("removed")).insert(marker(start[name][1].to_dtype(source.dbu).center(), 14.0))

# MACRO LABELS
for name, (master, box) in final.items():
    if master.startswith("RM_IHPSG13"):
        label = pya.DText(name.split(".")[0], pya.DTrans(box.to_dtype(source.dbu).center()))
        label.size = 24.0
        label.halign = pya.DText.HAlignCenter
        label.valign = pya.DText.VAlignCenter
        canvas.shapes(layer("text")).insert(label)

# TITLE AND LEGEND
title = pya.DText("%s against %s: %d cells added (%d antenna diodes), %d removed"
                  % (os.path.basename(def_file), os.path.basename(start_def), len(added), len(diodes), len(removed)),
                  pya.DTrans(pya.DVector(die.left + 10, die.top + 50)))
title.size = 24.0
title.valign = pya.DText.VAlignCenter
canvas.shapes(layer("text")).insert(title)

entries = [("added", "ECO cells (%d)" % (len(added) - len(diodes))),
           ("diodes", "antenna diodes (%d)" % len(diodes)),
           ("removed", "removed (%d)" % len(removed)),
           ("cells", "other cells"),
           ("macro", "SRAM macros")]
left = die.left + 10
row = die.bottom - 50
for key, text in entries:
    canvas.shapes(layer(key)).insert(marker(pya.DPoint(left + 12, row), 24.0))
    caption = pya.DText(text, pya.DTrans(pya.DVector(left + 40, row)))
    caption.size = 24.0
    caption.valign = pya.DText.VAlignCenter
    canvas.shapes(layer("text")).insert(caption)
    left += 40 + 0.8 * 24.0 * len(text) + 60

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
# Font 2 is the upright stick font, which scales with the text size.
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("cell-frame", "false")
view.set_config("bitmap-oversampling", "2")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()

styles = {"die": ("#fafafa", "#404040", 0, 1), "cells": ("#d4d4d4", "#d4d4d4", 0, 0),
          "macro": ("#a8a8a8", "#707070", 0, 1), "removed": ("#1f5bd6", "#1f5bd6", 1, 2),
          "added": ("#e01010", "#800000", 0, 1), "diodes": ("#f0a000", "#805000", 0, 1),
          "text": ("#000000", "#000000", 0, 1)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    fill, frame, pattern, width = styles[keys[properties.source_layer]]
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    node.next()

frame = pya.DBox(die.left - 20, die.bottom - 90, die.right + 20, die.top + 90)
width = 1200
view.max_hier()
view.zoom_box(frame)
view.save_image(png_file, width, round(width * frame.height() / frame.width()))
