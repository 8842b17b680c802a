import os
import sys

import odb

CLOCK_LAYERS = {"dqm_slice": ["M5", "M6"], "dqm": ["M6", "M7"]}


def finish(status):
    sys.stdout.flush()
    os._exit(status)


level, good, bad = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()
tech = database.getTech()
lower = tech.findLayer("M4")


# A net whose every load is a buffer or inverter input lies above the leaf stage in any reading.
def above_leaf(net):
    loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    return net.getSigType() == "CLOCK" and loads and all(
        not iterm.getInst().getMaster().isSequential() and not iterm.getInst().getMaster().isBlock()
        and not iterm.getInst().getMaster().getName().startswith("ICG") for iterm in loads)


# LONGEST CLOCK-LAYER RUN
# Only a layer that runs the same way as M4 is taken, so that the copy is an ordinary M4 wire.
best = None
for net in block.getNets():
    if not above_leaf(net) or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = path.point
        while paths.getNextShape(shape):
            layer = shape.shape.getTechLayer() if not shape.shape.isVia() else None
            point = shape.point
            if (layer is not None and layer.getName() in CLOCK_LAYERS[level]
                    and layer.getDirection() == lower.getDirection()):
                length = abs(point.x() - previous.x()) + abs(point.y() - previous.y())
                if best is None or length > best[0]:
                    best = (length, net, layer.getName(), (previous.x(), previous.y()), (point.x(), point.y()))
            previous = point
if best is None:
    print(f"clock_net_on_m4: no clock-layer run above the leaf stage in {good}")
    finish(1)

# COPY ONTO M4
length, net, layer_name, start, end = best
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(lower, "ROUTED")
encoder.addPoint(*start)
encoder.addPoint(*end)
encoder.end()
odb.write_db(database, bad)
print(f"clock_net_on_m4: {net.getName()} {length / 1000:.2f} um of {layer_name} from ({start[0] / 1000:.3f}, "
      f"{start[1] / 1000:.3f}) to ({end[0] / 1000:.3f}, {end[1] / 1000:.3f}) um copied onto M4")
finish(0)
