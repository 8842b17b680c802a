import os
import sys

import odb

RESERVED_LAYER = {"dqm_slice": "M6", "dqm": "M7"}
RESERVED_EVERY = 4


def finish(status):
    sys.stdout.flush()
    os._exit(status)


level, good, bad = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, good)
block = database.getChip().getBlock()
layer = database.getTech().findLayer(RESERVED_LAYER[level])
grid = block.findTrackGrid(layer)
horizontal = layer.getDirection() == "HORIZONTAL"
tracks = sorted(grid.getGridY() if horizontal else grid.getGridX())[::RESERVED_EVERY]

# LONGEST SIGNAL RUN ON THE LAYER
best = None
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = path.point
        while paths.getNextShape(shape):
            point = shape.point
            if not shape.shape.isVia() and shape.shape.getTechLayer() == layer:
                length = abs(point.x() - previous.x()) + abs(point.y() - previous.y())
                if best is None or length > best[0]:
                    best = (length, net, (previous.x(), previous.y()), (point.x(), point.y()))
            previous = point
if best is None:
    print(f"signal_on_reserved_track: no signal wire on {layer.getName()} in {good}")
    finish(1)

# COPY ONTO THE NEAREST RESERVED TRACK
length, net, start, end = best
if horizontal:
    track = min(tracks, key=lambda track: abs(track - start[1]))
    start, end = (start[0], track), (end[0], track)
else:
    track = min(tracks, key=lambda track: abs(track - start[0]))
    start, end = (track, start[1]), (track, end[1])
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(layer, "ROUTED")
encoder.addPoint(*start)
encoder.addPoint(*end)
encoder.end()
odb.write_db(database, bad)
print(f"signal_on_reserved_track: {net.getName()} {length / 1000:.2f} um of {layer.getName()} copied onto the "
      f"reserved track at {track / 1000:.3f} um, from ({start[0] / 1000:.3f}, {start[1] / 1000:.3f}) "
      f"to ({end[0] / 1000:.3f}, {end[1] / 1000:.3f}) um")
finish(0)
