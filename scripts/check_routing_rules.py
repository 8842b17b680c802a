import bisect
import os
import sys
from collections import defaultdict

import odb

# The slice's reserved tracks serve the top's router, which reads the slice's straps from its
# abstract and needs 66 tracks over a west slice, so the slice's supply pins may take the rest.
# The top's serve chip buses, and every one must stay open.
RULES = {
    "dqm_slice": {"clocks": ["clk"], "clock_layers": ["M5", "M6"], "reserved_layer": "M6", "open_tracks": 66},
    "dqm": {"clocks": ["clk", "sched_clk"], "clock_layers": ["M6", "M7"], "reserved_layer": "M7", "open_tracks": None},
}
PARTITIONS = {"dqm_slice"}
RESERVED_EVERY = 4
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


# Each wire segment gives (layer, length in dbu, box, start, end), and each via box
# (layer, None, box, None, None). A via has no length, whatever the height of its stack.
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
                            via_box.xMax() + origin_x, via_box.yMax() + origin_y), None, None
            else:
                point = shape.point
                length = abs(point.x() - previous.x()) + abs(point.y() - previous.y())
                yield box.getTechLayer().getName(), length, box, (previous.x(), previous.y()), (point.x(), point.y())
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
# Wire inside the placement box of a cell that has a pin on the net is pin access, on any layer,
# because the stack from an M1 pin up to the clock layers has to pass there. It is printed on its
# own line and left out of the share. A segment that leaves the box counts from the box edge on.
# Vias have no length, so a stack of them counts nothing, but every leg of wire between two vias
# of a stack counts wherever it lies outside the box.
def footprints(net):
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for box in (iterm.getInst().getBBox() for iterm in net.getITerms())]


def inside_length(start, end, boxes):
    if start[1] == end[1]:
        across, low, high = start[1], min(start[0], end[0]), max(start[0], end[0])
        spans = [(max(low, x_min), min(high, x_max)) for x_min, y_min, x_max, y_max in boxes
                 if y_min <= across <= y_max]
    else:
        across, low, high = start[0], min(start[1], end[1]), max(start[1], end[1])
        spans = [(max(low, y_min), min(high, y_max)) for x_min, y_min, x_max, y_max in boxes
                 if x_min <= across <= x_max]
    covered = 0
    reached = low
    for span_low, span_high in sorted(spans):
        span_low = max(span_low, reached)
        if span_high > span_low:
            covered += span_high - span_low
            reached = span_high
    return covered


allowed = set(rules["clock_layers"])
by_layer = defaultdict(int)
pin_access = defaultdict(int)
unrouted = []
unloaded = []
outside = defaultdict(int)
for name in above_leaf:
    net = block.findNet(name)
    if net.getWire() is None:
        if net.getITermCount() + net.getBTermCount() < 2:
            unloaded.append(name)
        else:
            unrouted.append(name)
        continue
    boxes = footprints(net)
    for layer, length, box, start, end in segments(net):
        if not length:
            continue
        inside = inside_length(start, end, boxes)
        pin_access[layer] += inside
        by_layer[layer] += length - inside
        if layer not in allowed:
            outside[name] += length - inside
total = sum(by_layer.values())
on_allowed = sum(length for layer, length in by_layer.items() if layer in allowed)
layers = ", ".join(f"{layer} {length / dbu:.1f}" for layer, length in sorted(by_layer.items()))
print(f"clock wire above the leaf stage by layer (um): {layers or 'none'}")
access_layers = ", ".join(f"{layer} {length / dbu:.1f}" for layer, length in sorted(pin_access.items()) if length)
print(f"pin access inside the footprints of the cells reached, left out: {sum(pin_access.values()) / dbu:.1f} um"
      f"{f' ({access_layers})' if access_layers else ''}")
worst = sorted(((length, name) for name, length in outside.items() if length), reverse=True)
for length, name in worst[:10]:
    print(f"  {name}: {length / dbu:.2f} um off {' and '.join(rules['clock_layers'])}")
if unloaded:
    print(f"{len(unloaded)} clock nets with a single pin and no wire, which need none: {' '.join(unloaded)}")
if unrouted:
    fail(f"{len(unrouted)} clock nets above the leaf stage have no routed wire, first {unrouted[0]}")
if total == 0:
    fail("no routed clock wire above the leaf stage to measure")
    clock_share = 0.0
else:
    clock_share = 100.0 * on_allowed / total
    if on_allowed < total:
        fail(f"clock wire above the leaf stage {clock_share:.2f}% on {'-'.join(rules['clock_layers'])}, "
             f"{(total - on_allowed) / dbu:.2f} um elsewhere in {len(worst)} nets, most in {worst[0][1]} "
             f"({worst[0][0] / dbu:.2f} um)")

# RESERVED TRACKS
# The rule script reserves every fourth track of the layer's grid, from its first track. Every wire
# and via box on the layer counts, supply straps and their via landings too. A shape takes a
# reserved track when it comes closer to a minimum-width wire on that track than the layer's
# spacing for the wider of the two, since a wire there would then break the spacing rule.
def shapes_on(net, layer_name):
    if net.getWire() is not None:
        for name, length, box, start, end in segments(net):
            if name == layer_name:
                yield length is None, box
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                origin_x, origin_y = box.getViaXY()
                for via_box in via.getBoxes():
                    if via_box.getTechLayer() is not None and via_box.getTechLayer().getName() == layer_name:
                        yield True, odb.Rect(via_box.xMin() + origin_x, via_box.yMin() + origin_y,
                                             via_box.xMax() + origin_x, via_box.yMax() + origin_y)
            elif box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                yield False, odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


layer = tech.findLayer(rules["reserved_layer"])
grid = block.findTrackGrid(layer) if layer is not None else None
taken = {kind: {"length": 0, "vias": 0, "nets": defaultdict(int), "tracks": set(), "first": "none"}
         for kind in ("signal", "supply")}
open_tracks = 0
if grid is None:
    fail(f"{level} has no track grid on {rules['reserved_layer']}")
    tracks = []
else:
    horizontal = layer.getDirection() == "HORIZONTAL"
    tracks = sorted((grid.getGridY() if horizontal else grid.getGridX())[::RESERVED_EVERY])
    half_width = layer.getWidth() // 2
    print(f"{len(tracks)} reserved {rules['reserved_layer']} tracks, from {tracks[0] / dbu:.3f} um "
          f"every {(tracks[1] - tracks[0]) / dbu:.3f} um" if len(tracks) > 1 else "fewer than two reserved tracks")
    for net in block.getNets():
        kind = "supply" if net.getSigType() in ("POWER", "GROUND") else "signal"
        for is_via, box in shapes_on(net, rules["reserved_layer"]):
            low, high = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
            clearance = half_width + layer.getSpacing(max(high - low, layer.getWidth()))
            first = bisect.bisect_right(tracks, low - clearance)
            last = bisect.bisect_left(tracks, high + clearance)
            if first >= last:
                continue
            found = taken[kind]
            found["tracks"].update(range(first, last))
            if is_via:
                found["vias"] += 1
            else:
                found["length"] += (box.xMax() - box.xMin()) if horizontal else (box.yMax() - box.yMin())
            if not found["nets"]:
                found["first"] = f"{net.getName()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) um"
            found["nets"][net.getName()] += 1
    for kind, found in taken.items():
        for name, count in sorted(found["nets"].items(), key=lambda item: -item[1])[:10]:
            print(f"  {name}: {count} {kind} shapes on reserved tracks")
    open_tracks = len(tracks) - len(taken["signal"]["tracks"] | taken["supply"]["tracks"])
    print(f"reserved {rules['reserved_layer']} tracks open: {open_tracks} of {len(tracks)}, "
          f"{len(taken['supply']['tracks'])} taken by supply metal ({taken['supply']['length'] / dbu:.2f} um and "
          f"{taken['supply']['vias']} via boxes), {len(taken['signal']['tracks'])} by signal wire")
    signal = taken["signal"]
    if signal["length"] or signal["vias"]:
        fail(f"signal wire on reserved {rules['reserved_layer']} tracks: {signal['length'] / dbu:.2f} um and "
             f"{signal['vias']} via boxes in {len(signal['nets'])} nets, first {signal['first']}")
    needed = rules["open_tracks"] or len(tracks)
    if open_tracks < needed:
        supply = taken["supply"]
        fail(f"{open_tracks} of {len(tracks)} reserved {rules['reserved_layer']} tracks open, {needed} needed; "
             f"supply metal takes {len(supply['tracks'])} with {supply['length'] / dbu:.2f} um and "
             f"{supply['vias']} via boxes, first {supply['first']}")

# VERDICT
figure = (f"clock wire above the leaf stage {clock_share:.2f}% on {'-'.join(rules['clock_layers'])} "
          f"({total / dbu:.1f} um), reserved {rules['reserved_layer']} tracks open {open_tracks} of {len(tracks)}, "
          f"signal wire on them {taken['signal']['length'] / dbu:.2f} um and {taken['signal']['vias']} via boxes")
print(f"{'FAIL' if failures else 'PASS'} routing_rules {level}: {figure}")
finish(1 if failures else 0)
