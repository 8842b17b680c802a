# Erquy-QM dynamic queue manager

The dynamic queue manager keeps one linked-list queue of cell buffers for every active flow on the ingress side of a 400G carrier Ethernet traffic manager.
Four identical slices (`dqm_slice`), one per 100GbE port, look flows up in a four-way hash table with a stash, keep 512 queue contexts each, and return buffer addresses; the top level (`dqm`) holds the eight SEC-DED link banks that all slices share, their crossbar, and the crossing to the scheduler clock.
It is built for ASAP7 at 885 MHz by the project's own Yosys and OpenROAD Tcl flow.

<img src="runs/dqm_place.png" width="300" alt="placed top level, run place-355eae1">

## Targets and results

Figures name the run that made them (records in `runs/`); runs `ci-*` and `place-*` come from a clean checkout of the commit named. The figures in this table come from commits b68b3dd, 355eae1, 7c5706f and 762dfe8 and the runs named. Nothing here is signed off yet: no level has been routed and run through `signoff` in full.

| target | limit | measured | run |
|---|---|---|---|
| throughput per slice | at least 295 Mcells/s | 295.01 Mcells/s (workload and one-cell flows) | ci-b68b3dd, `dqm_tb +test=workload` |
| enqueue latency, acceptance to link write leaving the slice | at most 8 cycles (9 committed, 10 assumed) | 5 cycles | ci-b68b3dd, `dqm_slice_tb` |
| core clock, 885 MHz, setup at SS with OCV and 34 ps | slack at least 0 | slice +2.1 ps, top +3.3 ps at placement (slice -23.4 ps after an earlier tree and repair) | place-355eae1, slice-c1 |
| scheduler clock, 800 MHz, setup with 38 ps | slack at least 0 | +178.5 ps at placement | place-355eae1 |
| hold at SS and FF, 8 ps | slack at least 0 | not yet measured on a routed level | |
| partition utilisation | 52% of the area macros leave free | 51.8% at floorplan, 47.3% placed (65.1% counted with macros) | place-355eae1 |
| top outline | 3:2, channels at most 12 um | 269.2 x 403.8 um, channels 11.87 to 12.00 um | place-355eae1 |
| SLVT share | at most 28% at each level | 0.00% placed; 0.14% after the slice tree | ci-b68b3dd, slice-c1 |
| skew | 80 ps in a slice, 100 ps across the block | not yet measured on a committed tree (register arrivals spread 349 to 413 ps in slice-c1) | slice-c1 |
| idle standard-cell power | at most 15% of full load | 3.9%, an estimate on synthesized netlists without a tree or parasitics | `scripts/check_idle_power.py`, trial |
| static IR drop | 3% (1% slice, 2% top) | not yet run | |
| clock wire above the leaf stage on its layers | 100% | not yet measured (no routed level) | |
| signal wire on reserved tracks | none | not yet measured (no routed level) | |
| mutants caught | 85% of 30, 70% of 20 in control | slice 27 of 30 and 18 of 20; top 28 of 30 and 16 of 20 | ci-7c5706f |
| RTL coverage of the slice bench | 90% of lines and of branches | 100% of lines, 99.7% of branches | ci-7c5706f |
| RTL coverage, top bench | 90% of lines and of branches | 100% of lines, 98.8% of branches, slice modules included | ci-7c5706f |
| gate-level simulation of the synthesized netlists | every run from three random starts and all ones | 12 of 12 runs at each level | netlist-1 |
| cells | about 26,000 a slice, 17,000 top | slice 21,781 placed (plus 3,500 taps); top 15,295 placed | place-355eae1 |

## Status

RTL freeze is declared at commit 762dfe8. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Closed (issue of the trial netlist): the specification (`doc/interface.rst`, `doc/plan.rst` with `doc/pipeline.rst` and `doc/crossbar.rst`), the design review table, the Murphi models (`make model`), the Python reference model and stash study, the full RTL of both levels, both self-checking testbenches (all runs pass), constraints by mode for both levels, synthesis with clock gates and the Vt plan, the scan swap and stitch, the floorplans, power grids, rule script and placement of both levels, and CI.

Open:
- Neither level is signed off. The slice has been routed to GDS once on earlier RTL (run slice-r1, setup -45.5 ps and hold -27.4 ps at SS); the top has been taken to global route (run top-g1). `make signoff` runs every level to GDS, the command and the project's scripts, and has not yet run through.
- A `LOST` result does not wait for its buffer's link write, so a late write can land after the buffer block reuses that buffer (design review row 23).
- `STASH_DEPTH` is 16: 32 came nearest the planned size but fails the table run on the RTL as Yosys reads it (`signoff/pending`).
- A read that waits at the top behind its slice's older read does not hold back other slices' writes at its bank. Only a five-cycle timing margin keeps a write from the next use of its buffer behind it (`doc/crossbar.rst`), and no testbench checks that margin.
- The slice reissues a chase read from the link return pins through one to three gates, against the rule that returns are registered at once, because reissuing from the register cost 4 Mcells/s.
- Hash seeds cannot separate colliding keys, because the hash is linear (design review row 15).
- The locked `cells` figures are 52,000 for the slice and 34,000 for the top, twice the specification's 26,000 and 17,000; the size check therefore allows three times the estimate.
- Hold, skew, IR drop, the clock-layer and reserved-track figures and equivalence have not been run on a routed design of the frozen RTL.


## Using it

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` (reference model, both testbenches with mutants and coverage under `signoff`, the slice flow through placement with its CI gate, the floorplan, Vt and X checks, and `signoff --early` at both levels) |
| `make bench-dqm_slice`, `make bench-dqm` | the testbenches under `signoff` |
| `make place-LEVEL`, `make groute-LEVEL`, `make final-LEVEL`, `make views-LEVEL` | the flow of a level (`dqm_slice` first, since the top reads its views) |
| `make signoff` | both levels to GDS and views, `signoff run` at each, and the project's own checks; takes hours, outside CI |
| `make model` | the Murphi models (needs `rumur`, from Debian's package; outside CI) |

Tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbenches of both levels, the SRAM simulation models and unit benches |
| `model/` | the Python reference model, the stash study and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow, one script a stage, and its make fragment |
| `scripts/` | the project's own checks and the CI step runner |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design files that `signoff` reads |
| `doc/` | the specification, the plan and the notes |
| `runs/` | the run table, run records, report excerpts and layout pictures |
| `tests/` | the check benches, with project-written inputs in `tests/cases/` and outside files in `tests/fixtures/` |
