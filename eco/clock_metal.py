"""Writes the boxes of the clock nets' wiring on the pin-access layers.

Usage: openroad -python clock_metal.py DEF OUTPUT LEF...

The ECO keeps the fill under these boxes, so that no new cell is placed
where a held clock wire would block the access to its pins.
"""

import sys

import odb
from openroad import Design, Tech

def_path, output = sys.argv[1:3]
LAYERS = {'Metal1', 'Metal2'}

tech = Tech()
for lef in sys.argv[3:]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_path)
block = design.getBlock()
boxes = []
for net in block.getNets():
    if net.getSigType() != 'CLOCK' or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                if via is None or via.getBottomLayer().getName() not in LAYERS:
                    continue
            elif item.getTechLayer().getName() not in LAYERS:
                continue
            box = item.getBox()
            boxes.append(f'{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}')
with open(output, 'w') as handle:
    handle.write('\n'.join(boxes) + '\n')
print(f'eco1: {len(boxes)} clock wire boxes on Metal1 and Metal2')
