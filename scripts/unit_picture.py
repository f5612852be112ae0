import os
import re
from collections import Counter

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

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
die = top.dbbox()

# INSTANCES
# Hierarchy is written with '.' by synthesis and '/' where a module was kept,
# so the unit is the name up to the first of either.
def unit_of(name):
    head = re.split(r"[./]", name)[0]
    return head if head.startswith("u_") else None

boxes = {}
masters_of = {}
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        continue
    name = instance.property("name")
    width, height = sizes[master]
    boxes[name] = pya.DBox(0, 0, width, height).to_itype(source.dbu).transformed(instance.trans)
    masters_of[name] = master

# CONNECTIVITY
nets = []
with open(def_file) as text:
    inside = False
    pins = None
    for line in text:
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        if line.lstrip().startswith("- "):
            words = line.split(None, 2)
            pins = []
            nets.append((words[1].replace("\\", ""), pins))
            line = words[2] if len(words) > 2 else ""
        if pins is None:
            continue
        head, plus, _ = line.partition("+")
        for cell in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head):
            if cell != "PIN":
                pins.append(cell.replace("\\", ""))
        if plus or ";" in head:
            pins = None

# UNIT LABELS
# Synthesis flattened the design, so most gates carry generated names
# (_12345_). Each takes the unit most common among its neighbours, over nets
# of at most 24 cells to keep clocks, resets and scan enables out of the vote.
# Buffers vote as well, so that a gate behind a repair buffer still finds
# its unit.
labels = {}
neighbours = {}
for name, master in masters_of.items():
    if master.startswith("sg13g2_tie"):
        continue
    neighbours[name] = []
    if unit_of(name):
        labels[name] = unit_of(name)
for net, cells in nets:
    cells = [cell for cell in cells if cell in neighbours]
    if len(cells) > 24:
        continue
    for cell in cells:
        neighbours[cell].extend(other for other in cells if other != cell)
free = [name for name in neighbours if name not in labels]
for _ in range(50):
    changed = 0
    for name in free:
        votes = Counter(labels.get(other) for other in neighbours[name] if labels.get(other))
        best = votes.most_common(1)[0][0] if votes else None
        if best != labels.get(name):
            labels[name] = best
            changed += 1
    if not changed:
        break

# CLASSES
# Buffers and ties added by the flow keep no unit and stay grey, even where
# their neighbours gave them one for the vote above.
classes = {}
for name, master in masters_of.items():
    if master.startswith("RM_IHPSG13"):
        classes[name] = "macro"
    elif master.startswith("sg13g2_tie") or not (unit_of(name) or re.fullmatch(r"_\d+_", name)):
        classes[name] = "flow"
    else:
        classes[name] = labels.get(name) or "other"
totals = Counter(classes.values())

# COLOURS
# The two channels of a unit share a hue, channel B in a lighter tint, so
# that twelve hues cover the larger units.
def family(unit):
    return re.sub(r"_[ab]$", "", unit)

sizes_by_family = Counter()
for unit, count in totals.items():
    if unit.startswith("u_"):
        sizes_by_family[family(unit)] += count
palette = ["#d62728", "#1f5bd6", "#2ca02c", "#f07f10", "#8e3fc0", "#138a8a",
           "#e03cc8", "#30c0f0", "#9bd22a", "#8c5a2b", "#f2d21b", "#f58fb0"]
hues = dict(zip([name for name, count in sizes_by_family.most_common(len(palette))], palette))

def tint(colour):
    red, green, blue = (int(colour[position:position + 2], 16) for position in (1, 3, 5))
    return "#%02x%02x%02x" % tuple(value + (255 - value) * 11 // 20 for value in (red, green, blue))

colours = {}
for unit in totals:
    if unit.startswith("u_") and family(unit) in hues:
        colours[unit] = tint(hues[family(unit)]) if unit.endswith("_b") else hues[family(unit)]
for name, value in classes.items():
    if value.startswith("u_") and value not in colours:
        classes[name] = "other"
totals = Counter(classes.values())
for unit in sorted(colours, key=lambda unit: -totals[unit]):
    print("%-16s %6d  %s" % (unit, totals[unit], colours[unit]))
for key in ("other", "flow", "macro"):
    print("%-16s %6d" % (key, totals[key]))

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

canvas.shapes(layer("die")).insert(top.bbox())

# Each supply strap is drawn as its centre line only, so that the grid stays
# in the background.
for info in source.layer_infos():
    if info.name == "TopMetal1":
        for shape in top.shapes(source.layer(info)).each():
            strap = shape.bbox()
            centre = strap.center()
            if strap.height() > strap.width():
                line = pya.Box(centre.x, strap.bottom, centre.x, strap.top)
            else:
                line = pya.Box(strap.left, centre.y, strap.right, centre.y)
            canvas.shapes(layer("straps")).insert(line)
for name, value in classes.items():
    canvas.shapes(layer(value)).insert(boxes[name])

# MACRO LABELS
for name, value in classes.items():
    if value == "macro":
        label = pya.DText(unit_of(name), pya.DTrans(boxes[name].to_dtype(source.dbu).center()))
        label.size = 30.0
        label.halign = pya.DText.HAlignCenter
        label.valign = pya.DText.VAlignCenter
        canvas.shapes(layer("macro labels")).insert(label)

# LEGEND
entries = []
for name, count in sizes_by_family.most_common(len(palette)):
    members = sorted(unit for unit in colours if family(unit) == name)
    entries.append((members, members[0] + (", _b" if len(members) > 1 else "")))
entries.append((["other"], "other logic"))
entries.append((["flow"], "buffers and ties"))
entries.append((["macro"], "SRAM macros"))
entries.append((["straps"], "TopMetal1 straps"))
left = die.right + 60
pitch = die.height() / len(entries)
row = die.top
for members, text in entries:
    for position, key in enumerate(members):
        swatch = pya.DBox(left + 60 * position, row - pitch + 16, left + 60 * position + 50, row - 16)
        if key == "straps":
            swatch = pya.DBox(swatch.center().x, swatch.bottom, swatch.center().x, swatch.top)
        canvas.shapes(layer(key)).insert(swatch.to_itype(source.dbu))
    caption = pya.DText(text, pya.DTrans(pya.DVector(left + 140, row - pitch / 2)))
    caption.size = 30.0
    caption.valign = pya.DText.VAlignCenter
    canvas.shapes(layer("legend")).insert(caption)
    row -= pitch
right = left + 140 + 0.8 * 30.0 * max(len(text) for members, text in entries) + 60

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

styles = dict((unit, (colour, colour, 0, 0)) for unit, colour in colours.items())
styles.update({"die": ("#f6f6f6", "#b0b0b0", 0, 1), "other": ("#999999", "#999999", 0, 0),
               "flow": ("#d0d0d0", "#d0d0d0", 0, 0), "macro": ("#303040", "#000000", 0, 2),
               "macro labels": ("#ffffff", "#ffffff", 0, 1), "legend": ("#000000", "#000000", 0, 1),
               "straps": ("#9090a0", "#9090a0", 1, 1)})
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    fill, frame, pattern, width = styles[keys[properties.source_layer]]
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    node.next()

# Width is fixed and the height follows the drawing, to avoid white bands
# above and below the die.
frame = pya.DBox(die.left - 20, die.bottom - 20, right, die.top + 20)
width = 1500
view.max_hier()
view.zoom_box(frame)
view.save_image(png_file, width, round(width * frame.height() / frame.width()))
