"""Routes the ECO's nets in a scratch session with every other net held.

Usage: openroad -python route_held.py PLACED_DEF NET_LIST CELL_LIST ROUTED_DEF REPORT_DIR THREADS LEF...

The router also rewires neighbours and clock trunks when it mends its
own violations. Every net that the ECO did not touch is therefore made
special here, its wires turned into special wires, so that the router
treats it as fixed metal. Only the listed nets are routed, with the
signal nets whose wires on Metal1 or Metal2 cross a new cell, which the
router may move to reach the new cell's pins. Clock nets are always held;
the placement kept new cells from under their wires on those layers. The wiring of every
net left regular is later spliced into the placed DEF. The session starts from the
DEF, since nets made special in a session read from a database crashed
the router.
"""

import os
import sys

import odb
from openroad import Design, Tech

placed_def, net_list, cell_list, routed_def, report_dir, threads = sys.argv[1:7]
lefs = sys.argv[7:]
margin = int(os.environ.get('ECO_RELEASE_MARGIN', '0'))    # database units round each new cell; below 0, none
ACCESS_LAYERS = {'Metal1', 'Metal2'}
end_iteration = int(os.environ.get('ECO_ROUTE_ITERATIONS', '64'))

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(placed_def)
block = design.getBlock()
design.evalTclString(f'set_thread_count {threads}')

# HOLD
routed = set(open(net_list).read().split())
found = {net.getName() for net in block.getNets()} & routed
if found != routed:
    raise SystemExit(f'{len(routed - found)} listed nets are not in the DEF, e.g. {sorted(routed - found)[:3]}')
areas = []
for name in open(cell_list).read().split():
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f'new cell {name} is not in the DEF')
    box = inst.getBBox()
    areas.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))


def crosses(item):
    for left, bottom, right, top in areas:
        if item.xMin() < right and item.xMax() > left and item.yMin() < top and item.yMax() > bottom:
            return True
    return False


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    found = []
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = item.getViaXY()
                via = item.getTechVia()
                via = via if via is not None else item.getVia()
                access = via.getBottomLayer().getName() in ACCESS_LAYERS
                found.append(('via', via, x, y, access, item.getBox()))
            else:
                access = item.getTechLayer().getName() in ACCESS_LAYERS
                found.append(('wire', item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(),
                              access, item.getBox()))
    return found


held = 0
released = []
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    found = wire_shapes(wire)
    if margin >= 0 and net.getSigType() != 'CLOCK' and any(item[-2] and crosses(item[-1]) for item in found):
        released.append(net.getName())
        continue
    special = odb.dbSWire_create(net, 'ROUTED')
    for item in found:
        if item[0] == 'via':
            odb.dbSBox_create(special, item[1], item[2], item[3], 'NONE')
        else:
            odb.dbSBox_create(special, item[1], item[2], item[3], item[4], item[5], 'NONE')
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f'eco1: {held} nets held as special wiring, {len(routed)} nets to route, '
      f'{len(released)} signal nets across new cells free to move')
with open(routed_def + '.released', 'w') as handle:
    handle.write('\n'.join(sorted(released)) + '\n')

# ROUTE
design.evalTclString(f'''
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
global_route -verbose
detailed_route -output_drc {report_dir}/eco_route_drc.rpt -verbose 1 -droute_end_iter {end_iteration}
''')
design.evalTclString(f'write_def {routed_def}')
