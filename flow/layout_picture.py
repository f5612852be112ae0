import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
masters = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "sg13g2_tech.lef", platform + "sg13g2_stdcell.lef"] + [sram + name + ".lef" for name in masters]
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE"
# Abstract cells carry no outline, so their sizes come from the LEF files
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

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# PICTURE LAYOUT
# One box per instance: standard cells, macros, soft blockages and the
# TopMetal1 supply straps over the die outline.
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("frgw")
die_layer = picture.layer(1, 0, "die")
cell_layer = picture.layer(2, 0, "cells")
macro_layer = picture.layer(3, 0, "macros")
blockage_layer = picture.layer(4, 0, "blockages")
strap_layer = picture.layer(5, 0, "straps")

canvas.shapes(die_layer).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = pya.DBox(0, 0, width, height).to_itype(source.dbu).transformed(instance.trans)
    canvas.shapes(macro_layer if name.startswith("RM_IHPSG13") else cell_layer).insert(box)
for info in source.layer_infos():
    index = source.layer(info)
    if info.name == "BLOCKAGE":
        canvas.shapes(blockage_layer).insert(top.shapes(index))
    if info.name.startswith("TopMetal1") and "PIN" not in info.name and "LABEL" not in info.name:
        canvas.shapes(strap_layer).insert(top.shapes(index))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-frame", "false")
view.set_config("bitmap-oversampling", "2")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()

styles = {"die": ("#f4f4f4", 0), "cells": ("#3050a0", 0), "macros": ("#c03030", 0),
          "blockages": ("#e0a020", 5), "straps": ("#909090", 0)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    color, pattern = styles[node.source_name if node.source_name else node.name.split()[0]] if (node.source_name or node.name) in styles else ("#000000", 0)
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    node.transparent = node.source_name == "straps"
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1500, 1000)
