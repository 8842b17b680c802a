import os
import sys

import odb

RESERVED_LAYER = {"dqm_slice": "M6", "dqm": "M7"}
RESERVED_EVERY = 4


def finish(status):
    sys.stdout.flush()
    os._exit(status)


level, good, bad, count = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()
layer = database.getTech().findLayer(RESERVED_LAYER[level])
grid = block.findTrackGrid(layer)
horizontal = layer.getDirection() == "HORIZONTAL"
tracks = sorted(grid.getGridY() if horizontal else grid.getGridX())[::RESERVED_EVERY]

# LONGEST SUPPLY STRAP ON THE LAYER
best = None
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer() != layer:
                continue
            length = (box.xMax() - box.xMin()) if horizontal else (box.yMax() - box.yMin())
            if best is None or length > best[0]:
                best = (length, net, box)
if best is None:
    print(f"supply_on_reserved_track: no supply strap on {layer.getName()} in {good}")
    finish(1)

# MINIMUM-WIDTH COPIES ON THE NEAREST RESERVED TRACKS
length, net, strap = best
middle = (strap.yMin() + strap.yMax()) // 2 if horizontal else (strap.xMin() + strap.xMax()) // 2
chosen = sorted(tracks, key=lambda track: abs(track - middle))
chosen = chosen if count == "all" else chosen[:int(count)]
half_width = layer.getWidth() // 2
swire = odb.dbSWire_create(net, "ROUTED")
for track in chosen:
    if horizontal:
        odb.dbSBox_create(swire, layer, strap.xMin(), track - half_width, strap.xMax(), track + half_width, "STRIPE")
    else:
        odb.dbSBox_create(swire, layer, track - half_width, strap.yMin(), track + half_width, strap.yMax(), "STRIPE")
odb.write_db(database, bad)
print(f"supply_on_reserved_track: {net.getName()} {length / 1000:.2f} um of {layer.getName()} strap copied at minimum "
      f"width onto {len(chosen)} reserved track{'s' if len(chosen) > 1 else ''}, the first at {chosen[0] / 1000:.3f} um")
finish(0)
