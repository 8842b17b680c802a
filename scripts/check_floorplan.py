import os
import re
import sys

import odb

# TARGETS
# The slice floorplan is sized for 52% of the area left free by macros and
# halos, counting scan flops and room for hold buffers. The hold buffers,
# about five points, come only after the clock tree, and repair buffers add
# to the figure, so a placed slice may read from 45% to 60%.
UTILISATION = {"dqm_slice": (0.45, 0.60), "dqm": (0.0, 0.60)}
HALO_UM = 1.08
HOLD_ROOM_UM = 4.0
CHANNEL_UM = 12.0
CHAIN_LIMIT = 600
CHAINS = {"dqm_slice": list(range(8)), "dqm": list(range(32, 40))}
LAYERS = {
    "dqm_slice": {"signal_layers": "M2-M6", "clock_layers": "M5 M6", "reserved_layer": "M6"},
    "dqm": {"signal_layers": "M2-M7", "clock_layers": "M6 M7", "reserved_layer": "M7"},
}
PIN_EDGES = {
    "dqm_slice": [(r"desc_", "west"), (r"deq_", "east"), (r".*", "south")],
    "dqm": [
        (r"desc\d_", "west"), (r"deq", "east"), (r"sch_|sched_", "north"),
        (r"clk$|rst_n$|scan_|test_mode", "west"),
    ],
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def um(value):
    return value / DBU


if len(sys.argv) != 3:
    print("usage: openroad -python scripts/check_floorplan.py LEVEL DATABASE")
    sys.stdout.flush()
    os._exit(2)
level, path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
tech = database.getTech()
DBU = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# UTILISATION
row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
cell_area = 0
other_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        other_area += area
    else:
        cell_area += area
free = cell_area / row_area
with_macros = (cell_area + other_area) / (core.dx() * core.dy())
low, high = UTILISATION[level]
print(f"utilisation of the area left free by macros and halos {100 * free:.1f}% "
      f"(allowed {100 * low:.0f}% to {100 * high:.0f}%)")
print(f"utilisation counted with macros {100 * with_macros:.1f}%")
if not low <= free <= high:
    fail(f"free-area utilisation {100 * free:.1f}% outside {100 * low:.0f}% to {100 * high:.0f}%")

# HALOS AND KEEP-OUTS
halo = round(HALO_UM * DBU)
for inst in macros:
    box = inst.getHalo()
    if box is None or min(box.xMin(), box.yMin(), box.xMax(), box.yMax()) < halo:
        fail(f"{inst.getName()} has no halo of {HALO_UM} um")
    bbox = inst.getBBox()
    keep_out = odb.Rect(bbox.xMin() - halo, bbox.yMin() - halo, bbox.xMax() + halo, bbox.yMax() + halo)
    for row in block.getRows():
        box = row.getBBox()
        if (box.xMin() < keep_out.xMax() and box.xMax() > keep_out.xMin()
                and box.yMin() < keep_out.yMax() and box.yMax() > keep_out.yMin()):
            fail(f"row {row.getName()} enters the halo of {inst.getName()}")
            break


def pin_side(inst):
    """SRAM pins are on the left edge of the master, so MY and R180 put them on the right."""
    return "east" if inst.getOrient() in ("MY", "R180") else "west"


srams = [inst for inst in macros if inst.getMaster().getName().startswith("fake")]
for inst in srams:
    box = inst.getBBox()
    side = pin_side(inst)
    edge = box.xMax() if side == "east" else box.xMin()
    for other in macros:
        if other is inst:
            continue
        other_box = other.getBBox()
        if other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
            continue
        if side == "east" and other_box.xMin() >= edge:
            gap, facing = other_box.xMin() - edge, other in srams and pin_side(other) == "west"
        elif side == "west" and other_box.xMax() <= edge:
            gap, facing = edge - other_box.xMax(), other in srams and pin_side(other) == "east"
        else:
            continue
        needed = 2 * HALO_UM + HOLD_ROOM_UM + (HOLD_ROOM_UM if facing else 0.0)
        if um(gap) < needed - 1e-3:
            fail(f"{inst.getName()} has {um(gap):.2f} um in front of its pins, needs {needed:.2f}")

# MACRO ORIENTATIONS
# Every SRAM faces a partner across a channel, pins to pins.
for inst in srams:
    box = inst.getBBox()
    partners = []
    for other in srams:
        other_box = other.getBBox()
        if other is inst or other_box.yMin() != box.yMin():
            continue
        if pin_side(inst) == "east" and pin_side(other) == "west" and other_box.xMin() > box.xMax():
            partners.append(um(other_box.xMin() - box.xMax()))
        if pin_side(inst) == "west" and pin_side(other) == "east" and other_box.xMax() < box.xMin():
            partners.append(um(box.xMin() - other_box.xMax()))
    if inst.getOrient() not in ("R0", "MY"):
        fail(f"{inst.getName()} is {inst.getOrient()}, not R0 or MY")
    elif not partners or min(partners) > CHANNEL_UM + 1e-3:
        fail(f"{inst.getName()} ({inst.getOrient()}) has no partner facing it across a {CHANNEL_UM} um channel")

if level == "dqm":
    middle = (die.yMin() + die.yMax()) / 2
    for inst in macros:
        if inst.getMaster().getName() != "dqm_slice":
            continue
        wanted = "R0" if inst.getBBox().yMin() > middle else "MX"
        if inst.getOrient() != wanted:
            fail(f"{inst.getName()} is {inst.getOrient()}, its row needs {wanted}")

# MIRRORED TRACKS
# A south slice is placed MX, so its height must map its M6 tracks onto
# themselves, or the reserved tracks miss the top's grid.
if level == "dqm_slice":
    m6 = block.findTrackGrid(tech.findLayer("M6")).getGridY()
    if (die.yMax() - die.yMin() - 2 * (m6[0] - die.yMin())) % (m6[1] - m6[0]) != 0:
        fail(f"a {um(die.yMax() - die.yMin()):.3f} um slice placed MX moves its M6 tracks off the grid")

# PINS ON THEIR EDGES
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next(edge for pattern, edge in PIN_EDGES[level] if re.match(pattern, name))
    box = bterm.getBBox()
    found = {
        "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
        "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
    }
    if not bterm.getBPins() or not found[wanted]:
        fail(f"pin {name} is not on the {wanted} edge")

if level == "dqm_slice":
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {"M6"}:
                fail(f"supply pins of {bterm.getName()} are on {sorted(layers)}, not M6 straps")

# ROUTING LAYERS
settings = open("flow/rules.tcl").read()
for name, value in LAYERS[level].items():
    found = re.findall(rf"^\s*set {name} \{{?([^}}\n]+)\}}?$", settings, re.M)
    if len(found) < 2:
        fail(f"flow/rules.tcl sets no {name}")
        continue
    setting = found[0] if level == "dqm_slice" else found[1]
    if setting.strip() != value:
        fail(f"flow/rules.tcl sets {name} to {setting.strip()}, the rule says {value}")

reserved = tech.findLayer(LAYERS[level]["reserved_layer"])
grid = block.findTrackGrid(reserved)
horizontal = reserved.getDirection() == "HORIZONTAL"
tracks = grid.getGridY() if horizontal else grid.getGridX()
blocked = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() != reserved.getName():
        continue
    spans = (box.xMin() <= die.xMin() and box.xMax() >= die.xMax()) if horizontal else \
        (box.yMin() <= die.yMin() and box.yMax() >= die.yMax())
    if spans:
        blocked.add((box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2)
wanted_tracks = set(tracks[::4])
print(f"{len(blocked & wanted_tracks)} of {len(tracks)} {reserved.getName()} tracks reserved")
if blocked & wanted_tracks != wanted_tracks or len(blocked) != len(wanted_tracks):
    fail(f"reserved {reserved.getName()} tracks are not every fourth track across the die")

# SCAN CHAINS


def clock_port(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return None


scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
if plain:
    fail(f"{len(plain)} plain flops were not swapped for scan flops, {plain[0]} first")
domain = {name: clock_port(inst.findITerm("CLK").getNet()) for name, inst in scan_flops.items()}



def reached(net, seen=None):
    """Scan inputs and ports that a net reaches through repair buffers and inverters."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return [], []
    seen.add(net.getName())
    inputs = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
    ports = list(net.getBTerms())
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and master.startswith(("BUF", "INV", "HB")):
            output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            more_inputs, more_ports = reached(output.getNet(), seen)
            inputs += more_inputs
            ports += more_ports
    return inputs, ports


chained = set()
for bit in CHAINS[level]:
    scan_in = block.findBTerm(f"scan_in[{bit}]")
    scan_out = block.findBTerm(f"scan_out[{bit}]")
    if scan_in is None or scan_out is None:
        fail(f"scan_in[{bit}] or scan_out[{bit}] missing")
        continue
    net = scan_in.getNet()
    chain = []
    ended = False
    while net is not None:
        inputs, ports = reached(net)
        if scan_out in ports:
            ended = True
            break
        if len(inputs) != 1 or inputs[0].getInst().getName() in chained:
            break
        inst = inputs[0].getInst()
        chain.append(inst.getName())
        chained.add(inst.getName())
        net = inst.findITerm("QN").getNet()
    if not ended or not chain:
        fail(f"chain {bit} does not run from scan_in[{bit}] to scan_out[{bit}]")
        continue
    clocks = {domain[name] for name in chain}
    print(f"chain {bit}: {len(chain)} flops on {', '.join(sorted(map(str, clocks)))}")
    if len(chain) > CHAIN_LIMIT:
        fail(f"chain {bit} has {len(chain)} flops, over {CHAIN_LIMIT}")
    if len(clocks) != 1:
        fail(f"chain {bit} mixes clocks {sorted(map(str, clocks))}")
    last = scan_flops[chain[-1]]
    data = last.findITerm("D").getNet()
    driver = data.getFirstOutput() if data else None
    sources = []
    if driver is not None:
        source = driver.getInst()
        sources = [source] if source.getName() in scan_flops else [
            iterm.getNet().getFirstOutput().getInst() for iterm in source.getITerms()
            if iterm.isInputSignal() and iterm.getNet() and iterm.getNet().getFirstOutput()]
    if any(s.getName() in domain and domain[s.getName()] != domain[chain[-1]] for s in sources):
        fail(f"chain {bit} ends on {chain[-1]}, the first stage of a synchroniser")

unchained = set(scan_flops) - chained
if unchained:
    fail(f"{len(unchained)} scan flops are on no chain, {sorted(unchained)[0]} first")

print(f"{len(failures)} failed" if failures else "floorplan check passed")
# OpenROAD's interpreter prints a trace for SystemExit, so leave directly.
sys.stdout.flush()
os._exit(1 if failures else 0)
