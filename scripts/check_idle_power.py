import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LIMIT_PCT = 15.0
ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIB_DIR = PLATFORM / "lib/NLDM"
SRAMS = ["fakeram_256x64", "fakeregfile_128x64", "fakeram7_2048x39"]
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SCOPE = "idle_power_tb/bench/dut"


def fail(message):
    print(f"FAIL idle_power dqm: {message}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except FileNotFoundError:
            fail(f"{command[0]} is not on PATH")
        except subprocess.TimeoutExpired:
            fail(f"{' '.join(command[:2])} ran past {timeout} s, see {log}")


parser = argparse.ArgumentParser(prog="scripts/check_idle_power.py")
parser.add_argument("--netlist", default="build/signoff/dqm/layout/final.v")
parser.add_argument("--slice-netlist", default="build/signoff/dqm_slice/layout/final.v")
parser.add_argument("--spef", help="the top's SPEF at TT; the slice's goes in --slice-spef")
parser.add_argument("--slice-spef")
parser.add_argument("--work", default="build/checks/idle_power")
arguments = parser.parse_args()
work = ROOT / arguments.work
work.mkdir(parents=True, exist_ok=True)
started = time.time()

# INPUTS
netlists = {"dqm": ROOT / arguments.netlist, "dqm_slice": ROOT / arguments.slice_netlist}
for path in netlists.values():
    if not path.is_file():
        fail(f"no netlist {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}")
spefs = [arguments.spef, arguments.slice_spef]
if any(spefs) and not all(spefs):
    fail("give both SPEF files or neither")
for spef in filter(None, spefs):
    if not (ROOT / spef).is_file():
        fail(f"no SPEF {spef}")

# CELL MODELS
# Every cell is modelled from its RVT Liberty function, since the flavours share one function,
# and the netlists are copied with RVT names. Liberty gives the clock gate no function, so its
# model is written by hand.
seq_lib = LIB_DIR / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
libs = sorted(LIB_DIR.glob("asap7sc7p5t_*_RVT_TT_nldm_*.lib.gz")) + [seq_lib]
script = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libs) + f"; write_verilog -noattr {work}/cells.v"
if run(["yosys", "-q", "-p", script], work / "cells.log", 300) != 0:
    fail(f"yosys could not write the cell models, see {work / 'cells.log'}")
sources = [work / "cells.v", ROOT / "tests/clock_gates.sv"]
for name, path in netlists.items():
    text = re.sub(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", path.read_text())
    (work / f"{name}.v").write_text(text)
    sources.append(work / f"{name}.v")

# The fault package's initial block is not legal in a package, so a run-time copy drops it.
fault = (ROOT / "tb/dqm_link_fault_pkg.sv").read_text()
fault = re.sub(r"\n  initial begin\n.*?\n  end\n", "\n", fault, flags=re.S)
(work / "dqm_link_fault_pkg.sv").write_text(fault)
sources = [work / "dqm_link_fault_pkg.sv"] + [ROOT / f"tb/macros/{sram}.sv" for sram in SRAMS] + sources
sources += [ROOT / "tb/dqm_tb.sv", ROOT / "tests/idle_power_tb.sv"]

# BUILD
# The build takes several minutes at full size, so it is kept while its sources are unchanged.
digest = hashlib.sha256(b"".join(path.read_bytes() for path in sources)).hexdigest()
binary = work / "obj/Vidle_power_tb"
stamp = work / "obj/sources.sha256"
if not binary.exists() or not stamp.exists() or stamp.read_text() != digest:
    command = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--top-module", "idle_power_tb", "-Mdir", str(work / "obj")] + [str(path) for path in sources]
    if run(command, work / "build.log", 3600) != 0 or not binary.exists():
        fail(f"Verilator could not build the bench on the netlists, see {work / 'build.log'}")
    stamp.write_text(digest)

# WORKLOAD
# Flops start at 1, which leaves every valid low until the reset arrives. From 0 the netlist shows
# deq0_valid high in the first cycle, before the registered reset reaches the slices.
bench = [str(binary), "+verilator+rand+reset+1", "+test=workload", "+period_ns=1.1299"]
log = work / "workload.log"
run(bench, log, 600)
text = log.read_text()
if "BENCH PASS" not in text or "BENCH FAIL" in text:
    fail(f"the workload run did not pass on the netlists, see {log}")
figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, flags=re.M))
for names in WINDOWS.values():
    for name in names:
        if name not in figures:
            fail(f"the workload run printed no FIGURE {name}")

# WINDOWS
# OpenROAD's VCD reader stops on a real value whose identifier code begins with '#', so the
# testbench's real variables are dropped from each VCD. The design has none.
def drop_reals(path):
    cleaned = path.with_suffix(".tmp")
    with open(path) as source, open(cleaned, "w") as target:
        for line in source:
            if line.startswith("r") or line.lstrip().startswith("$var real"):
                continue
            target.write(line)
    cleaned.replace(path)


for window, (start, end) in WINDOWS.items():
    vcd = work / f"{window}.vcd"
    vcd.unlink(missing_ok=True)
    run(bench + [f"+vcd={vcd}", f"+vcd_from_ns={figures[start]}", f"+vcd_to_ns={figures[end]}"],
        work / f"{window}_run.log", 600)
    if not vcd.exists() or f"VCD {vcd}" not in (work / f"{window}_run.log").read_text():
        fail(f"no VCD of the {window} window, see {work / f'{window}_run.log'}")
    drop_reals(vcd)

# POWER
# Power is read at TT, the corner of the standby budget. Standard-cell power is the total less
# the macro and pad groups. Clocks are propagated only with parasitics, because a netlist without
# a clock tree would drive each clock net from one pin and inflate every slew.
tcl = work / "power.tcl"
lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
lefs += [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [PLATFORM / f"lef/{sram}.lef" for sram in SRAMS]
lines = [f"read_lef {lef}" for lef in lefs]
for flavour in ("LVT", "RVT", "SLVT"):
    lines += [f"read_liberty {lib}" for lib in sorted(LIB_DIR.glob(f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*"))]
lines += [f"read_liberty {LIB_DIR / sram}.lib" for sram in SRAMS]
# With parasitics the slices must stay instances, so that each takes the slice's SPEF by its path.
link = "link_design -hier dqm" if arguments.spef else "link_design dqm"
lines += [f"read_verilog {netlists['dqm_slice']}", f"read_verilog {netlists['dqm']}", link]
if arguments.spef:
    lines += [f"read_spef {ROOT / arguments.spef}"]
    lines += [f"read_spef -path u_slice{index} {ROOT / arguments.slice_spef}" for index in range(4)]
    lines += ["set ::clock_tree_built 1"]
lines += ["set MODE func", f"read_sdc {ROOT / 'constraints/dqm.sdc'}"]
if arguments.spef:
    lines += ["set_propagated_clock [all_clocks]"]
lines += [f"read_vcd -scope {SCOPE} $::env(POWER_VCD)", "report_power",
          "puts \"POWER [sta::design_power [sta::cmd_scene]]\""]
tcl.write_text("\n".join(lines) + "\n")
power = {}
for window in WINDOWS:
    log = work / f"{window}_power.log"
    environment = dict(os.environ, POWER_VCD=str(work / f"{window}.vcd"))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(tcl)], log, 1800, environment)
    text = log.read_text()
    found = re.search(r"^POWER ((?:\S+ ){23}\S+)$", text, flags=re.M)
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    if not found or not annotated:
        fail(f"openroad gave no power for the {window} window, see {log}")
    values = [float(value) for value in found.group(1).split()]
    total, macro, pad = values[3], values[19], values[23]
    power[window] = (total - macro - pad, macro, int(annotated.group(1)))

# VERDICT
for window, (cells, macro, annotated) in power.items():
    start, end = WINDOWS[window]
    print(f"{window} window {figures[start]} to {figures[end]} ns: standard cells {1e3 * cells:.3f} mW, "
          f"macros {1e3 * macro:.3f} mW (left out), {annotated} pins annotated from the VCD")
if power["load"][0] <= 0:
    fail("no standard-cell power in the load window")
share = 100.0 * power["idle"][0] / power["load"][0]
source = "with parasitics" if arguments.spef else "without parasitics"
figure = (f"idle standard-cell power {share:.1f}% of full load (limit {LIMIT_PCT:.0f}%), "
          f"{netlists['dqm'].name} {source}, {time.time() - started:.0f} s")
if share > LIMIT_PCT:
    fail(figure)
print(f"PASS idle_power dqm: {figure}")
