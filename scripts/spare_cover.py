# Spare pins under held Metal2 wires

import os
import sys
from collections import defaultdict

import odb

BUCKET = 10000

if len(sys.argv) != 3:
    print("spare_cover: FAIL usage: openroad -python spare_cover.py DATABASE OUTPUT")
    sys.exit(2)
database, output = sys.argv[1], sys.argv[2]
if not os.path.isfile(database):
    print(f"spare_cover: FAIL cannot read {database}")
    sys.exit(2)

db = odb.dbDatabase.create()
odb.read_db(db, database)
if db.getChip() is None or db.getChip().getBlock() is None:
    print(f"spare_cover: FAIL no block in {database}")
    sys.exit(2)
block = db.getChip().getBlock()

# Collect the Metal1 shapes of spare outputs. Spare inputs sit on tie nets,
# whose own vias leave each input an access when the change removes them, but
# an output was never routed, so a Metal2 wire may lie over its only track.
pins = []
bucket = defaultdict(list)
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    transform = inst.getTransform()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getIoType() != "OUTPUT":
            continue
        net = iterm.getNet()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() != "Metal1":
                    continue
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                rect = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))
                index = len(pins)
                pins.append((inst.getName(), iterm.getMTerm().getName(), net.getName() if net else "-", rect))
                for gx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                    for gy in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                        bucket[(gx, gy)].append(index)
print(f"spare_cover: {len(pins)} Metal1 shapes of spare outputs")
if not pins:
    print("spare_cover: FAIL no spare outputs found")
    sys.exit(2)

# Mark outputs that a Metal2 shape of another net overlaps
covered = {}


def mark(net_name, rect):
    for gx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
        for gy in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
            for index in bucket.get((gx, gy), []):
                inst, pin, pin_net, box = pins[index]
                if pin_net == net_name:
                    continue
                if rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]:
                    covered.setdefault((inst, pin), (pin_net, net_name))


# Skip spare tie nets, because a change that uses a spare lays its tie net again
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
nets = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName().startswith("spare_") and "_tie" in net.getName():
        continue
    nets += 1
    name = net.getName()
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()[:2]
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() == "Metal2":
                        mark(name, (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            elif item.getTechLayer().getName() == "Metal2":
                mark(name, (item.xMin(), item.yMin(), item.xMax(), item.yMax()))

with open(output, "w") as stream:
    for (inst, pin), (pin_net, net_name) in sorted(covered.items()):
        stream.write(f"covered {inst} {pin} {net_name}\n")
    stream.write(f"count {len(covered)} pins of {len({(p[0], p[1]) for p in pins})}\n")
print(f"spare_cover: {len(covered)} spare outputs lie under Metal2 of {nets} routed nets")
