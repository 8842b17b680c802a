import bisect
import os
import sys
from collections import defaultdict

import odb

RULES = {
    "dqm_slice": {"clocks": ["clk"], "clock_layers": ["M5", "M6"], "reserved_layer": "M6"},
    "dqm": {"clocks": ["clk", "sched_clk"], "clock_layers": ["M6", "M7"], "reserved_layer": "M7"},
}
PARTITIONS = {"dqm_slice"}
RESERVED_EVERY = 4
PIN_ACCESS_UM = 0.5
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish(status):
    # openroad's Python prints a traceback for sys.exit, so the process ends here instead.
    sys.stdout.flush()
    os._exit(status)


if len(sys.argv) != 3 or sys.argv[1] not in RULES:
    print("FAIL routing_rules: usage: openroad -python scripts/check_routing_rules.py dqm_slice|dqm DATABASE")
    finish(1)
level, path = sys.argv[1], sys.argv[2]
rules = RULES[level]
if not os.path.isfile(path):
    print(f"FAIL routing_rules {level}: no routed database {path}")
    finish(1)
database = odb.dbDatabase.create()
try:
    odb.read_db(database, path)
except Exception as error:
    print(f"FAIL routing_rules {level}: cannot read {path}: {error}")
    finish(1)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    print(f"FAIL routing_rules {level}: {path} holds no block")
    finish(1)
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()


# Each wire segment gives (layer, length in dbu, box), and each via box (layer, None, box).
def segments(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = path.point
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() if box.getTechVia() is not None else box.getVia()
                origin_x, origin_y = box.getViaXY()
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        yield layer.getName(), None, odb.Rect(
                            via_box.xMin() + origin_x, via_box.yMin() + origin_y,
                            via_box.xMax() + origin_x, via_box.yMax() + origin_y)
            else:
                point = shape.point
                length = abs(point.x() - previous.x()) + abs(point.y() - previous.y())
                yield box.getTechLayer().getName(), length, box
            previous = shape.point


# CLOCK NETWORK
# The network is traced from each clock port through buffers, inverters, clock gates and any
# other logic to the clock pins of registers and SRAMs. A partition's clock pin ends the trace
# without making its net a leaf, because the registers behind it belong to the partition.
def is_through(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return False
    if master.getName().startswith("ICG"):
        return iterm.getMTerm().getName() == "CLK"
    return not master.isSequential()


def is_register_clock(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return master.getName() not in PARTITIONS
    if master.getName().startswith("ICG"):
        return False
    return master.isSequential() and iterm.getMTerm().getSigType() == "CLOCK"


clock_nets = set()
leaf_nets = set()
for port in rules["clocks"]:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"{level} has no clock port {port}")
        continue
    queue = [bterm.getNet()]
    while queue:
        net = queue.pop()
        if net.getName() in clock_nets:
            continue
        clock_nets.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            if is_register_clock(iterm):
                leaf_nets.add(net.getName())
            elif is_through(iterm):
                for output in iterm.getInst().getITerms():
                    if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                        queue.append(output.getNet())
above_leaf = sorted(clock_nets - leaf_nets)
print(f"clock network of {' '.join(rules['clocks'])}: {len(clock_nets)} nets, {len(leaf_nets)} at the leaf stage, "
      f"{len(above_leaf)} above it")

# CLOCK WIRE ABOVE THE LEAF STAGE
# A cell pin lies on M1, so every clock net leaves and reaches its pins through lower layers. A
# lower-layer segment that lies within PIN_ACCESS_UM of one pin of its own net is pin access.
# It is reported on its own line and left out of the share.
def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def at_one_pin(box, boxes, reach):
    return any(x_min - reach <= box.xMin() and box.xMax() <= x_max + reach
               and y_min - reach <= box.yMin() and box.yMax() <= y_max + reach
               for x_min, y_min, x_max, y_max in boxes)


allowed = set(rules["clock_layers"])
reach = round(PIN_ACCESS_UM * dbu)
by_layer = defaultdict(int)
pin_access = 0
unrouted = []
outside = defaultdict(int)
for name in above_leaf:
    net = block.findNet(name)
    if net.getWire() is None:
        unrouted.append(name)
        continue
    boxes = pin_boxes(net)
    for layer, length, box in segments(net):
        if length is None:
            continue
        if layer not in allowed and at_one_pin(box, boxes, reach):
            pin_access += length
            continue
        by_layer[layer] += length
        if layer not in allowed:
            outside[name] += length
total = sum(by_layer.values())
on_allowed = sum(length for layer, length in by_layer.items() if layer in allowed)
layers = ", ".join(f"{layer} {length / dbu:.1f}" for layer, length in sorted(by_layer.items()))
print(f"clock wire above the leaf stage by layer (um): {layers or 'none'}")
print(f"pin access on lower layers, left out: {pin_access / dbu:.1f} um")
for name, length in sorted(outside.items(), key=lambda item: -item[1])[:10]:
    print(f"  {name}: {length / dbu:.2f} um off {' and '.join(rules['clock_layers'])}")
if unrouted:
    fail(f"{len(unrouted)} clock nets above the leaf stage have no routed wire, first {unrouted[0]}")
if total == 0:
    fail("no routed clock wire above the leaf stage to measure")
    clock_share = 0.0
else:
    clock_share = 100.0 * on_allowed / total
    if on_allowed < total:
        fail(f"clock wire above the leaf stage {clock_share:.2f}% on {'-'.join(rules['clock_layers'])}, "
             f"{(total - on_allowed) / dbu:.2f} um elsewhere")

# RESERVED TRACKS
# The rule script reserves every fourth track of the layer's grid, from its first track. A wire or
# via box of a signal net is on a reserved track when it overlaps the band that a minimum-width
# wire on that track would cover.
layer = tech.findLayer(rules["reserved_layer"])
grid = block.findTrackGrid(layer) if layer is not None else None
reserved_length = 0
reserved_vias = 0
reserved_nets = defaultdict(int)
if grid is None:
    fail(f"{level} has no track grid on {rules['reserved_layer']}")
else:
    horizontal = layer.getDirection() == "HORIZONTAL"
    tracks = sorted((grid.getGridY() if horizontal else grid.getGridX())[::RESERVED_EVERY])
    half_width = layer.getWidth() // 2
    print(f"{len(tracks)} reserved {rules['reserved_layer']} tracks, from {tracks[0] / dbu:.3f} um "
          f"every {(tracks[1] - tracks[0]) / dbu:.3f} um" if len(tracks) > 1 else "fewer than two reserved tracks")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for layer_name, length, box in segments(net):
            if layer_name != rules["reserved_layer"]:
                continue
            low, high = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
            first = bisect.bisect_left(tracks, low - half_width + 1)
            if first < len(tracks) and tracks[first] < high + half_width:
                along = (box.xMax() - box.xMin()) if horizontal else (box.yMax() - box.yMin())
                if length is None:
                    reserved_vias += 1
                else:
                    reserved_length += along
                reserved_nets[net.getName()] += 1
    for name, count in sorted(reserved_nets.items(), key=lambda item: -item[1])[:10]:
        print(f"  {name}: {count} shapes on reserved tracks")
    if reserved_length or reserved_vias:
        fail(f"signal wire on reserved {rules['reserved_layer']} tracks: {reserved_length / dbu:.2f} um and "
             f"{reserved_vias} via boxes in {len(reserved_nets)} nets")

# VERDICT
figure = (f"clock wire above the leaf stage {clock_share:.2f}% on {'-'.join(rules['clock_layers'])} "
          f"({total / dbu:.1f} um), signal wire on reserved {rules['reserved_layer']} tracks "
          f"{reserved_length / dbu:.2f} um and {reserved_vias} via boxes")
print(f"{'FAIL' if failures else 'PASS'} routing_rules {level}: {figure}")
finish(1 if failures else 0)
