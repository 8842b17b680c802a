# Erquy-QM dynamic queue manager

The dynamic queue manager keeps one linked-list queue of cell buffers for every active flow on the ingress side of a 400G carrier Ethernet traffic manager.
Four identical slices (`dqm_slice`), one per 100GbE port, look flows up in a four-way hash table with a stash, keep 512 queue contexts each, and return buffer addresses; the top level (`dqm`) holds the eight SEC-DED link banks that all slices share, their crossbar, and the crossing to the scheduler clock.
It is built for ASAP7 at 885 MHz by the project's own Yosys and OpenROAD Tcl flow.

<img src="runs/dqm_route.png" width="300" alt="routed top with its four slices and eight link banks, run top-r2, RTL of 762dfe8"> <img src="runs/dqm_slice_route.png" width="200" alt="routed slice, run slice-r5">

## Targets and results

Figures name the run that made them (records in `runs/`); runs `ci-*` come from a clean checkout of the commit named, and the others from the working tree at the commits their records name.
The slice's figures come from run slice-r5 (commit 6d6717a, the RTL after the first full pass) and the bench figures from run ci-ea7ab65.
The top has not been routed on that RTL: its latest trial (run top-g4) stopped at global route, so the top's routed figures below are still those of the first full pass (runs top-r2 and top-r3, RTL of 762dfe8) and are marked so.
Nothing is signed off. The slice's `signoff` run ends OPEN on slack and the die-area goal once the pending rows that it met are removed (run slice-r5), and the top has no sign-off run on the new RTL.
Every miss is a row in `signoff/pending` with its figure and cause.

| target | limit | measured | run |
|---|---|---|---|
| throughput per slice | at least 295 Mcells/s | 295.01 Mcells/s (workload and one-cell flows) | ci-ea7ab65 |
| enqueue latency, acceptance to link write leaving the slice | at most 8 cycles (10 from the slice input, committed) | 5 cycles from acceptance; 8 from the slice input by the plan's count (design review row 28) | ci-ea7ab65, `dqm_slice_tb` |
| core clock, 885 MHz, setup at SS with OCV and 34 ps | slack at least 0 | slice -23.4 ps (TNS -0.38 ns, 57 endpoints); top -172.8 ps after the tree on the slice's tree-stage views (trial); top -103.6 ps routed on the old RTL | slice-r5, top-g4, top-r3 |
| scheduler clock, 800 MHz, setup with 38 ps | slack at least 0 | top +128.8 ps after the tree (trial) | top-g4 |
| hold at SS and FF, 8 ps | slack at least 0 | slice -35.7 ps (SS), -16.8 ps (FF) on `lnk_ret_id` into `u_link_chase`, 1 or 2 endpoints; -46.9 ps in shift on `lnk_ret_data`, whose shift bound has since been fixed; top -21.8 ps (FF) on the old RTL | slice-r5, top-r3 |
| partition utilisation | 52% of the area macros leave free | 54.0% routed (51.6% at the floorplan) | slice-r5 |
| outlines (goals at RTL freeze) | slice at most 13,380 um2, top at most 108,600 um2 | slice 131.5 x 111.8 um, 14,712 um2; top 280.7 x 421.1 um, 118,193 um2 | slice-r5, top-g4 |
| top outline | 3:2, channels at most 12 um | 3:2, channels 11.83 to 12.00 um | top-g4 |
| SLVT share | at most 28% at each level | slice 0.62%; top 5.97% after the tree (trial) | slice-r5, top-g4 |
| skew | 80 ps in a slice, 100 ps across the block | slice 70.2 ps (SS), 59.6 (TT), 54.1 (FF); across the block 147.6 ps (SS) on the old RTL | slice-r5, top-r2 |
| idle standard-cell power | at most 15% of full load | 3.3% on the old RTL; not yet measured on the new | top-r2 |
| static IR drop | 3% (0.75% slice, 2.25% top) | slice 0.453% (VDD), 0.393% (VSS); top 6.15% on the old RTL and grid | slice-r5, top-r2 |
| power at the bench's load, TT | | slice 28.15 mW (65.5 mW before the SRAM clock gating) | slice-r5, slice-r4 |
| clock wire above the leaf stage on its layers | 100% | slice 94.80% on M5 and M6, pin access inside the footprints left out; top 86.36% on the old RTL | slice-r5, top-r2 |
| signal wire on reserved tracks | none | none at either level | slice-r5, top-r2 |
| DRC, LVS | no class beyond a stock block's | slice pass and pass | slice-r5 |
| scan | chains of about 500 flops, shift passes | slice 8 chains of up to 576 flops (600 allowed, design review row 26), shift passes on every chain | slice-r5 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 27 of 30 and 18 of 20; top 27 of 30 (one more proved equivalent) and 17 of 20 | slice-r5, ci-ea7ab65 |
| RTL coverage of the slice bench | 90% of lines and of branches | 100% of lines, 99.7% of branches | slice-r5, ci-ea7ab65 |
| RTL coverage, top bench | 90% of lines and of branches | 100% of lines, 98.8% of branches, slice modules included | ci-ea7ab65 |
| gate-level simulation | every run from three random starts and all ones | slice 24 of 24 on the final netlist | slice-r5 |
| cells | about 26,000 a slice, 17,000 top (the locked figures are a ceiling at twice these) | slice 30,716 routed (26,366 synthesized); top 18,546 placed (trial) | slice-r5, top-g4 |

## Status

RTL freeze is declared at commit 762dfe8. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.
The changes after the first full pass were reviewed case by case (design review rows 24 to 30); the review ran alongside their RTL, not ahead of it. The changes are the seeded hash with `STASH_DEPTH` 32, the wake-up registers that open the slice's root gate and the command lanes' write gates, SRAM clocks gated by access in the slice's SRAM wrappers, and a `LOST` that waits for its queue's link writes. Both benches, coverage and mutants pass on that RTL.

Closed in the first full pass: the specification, the plan with its pipeline and crossbar notes, the design review, the Murphi and Python models, the RTL of both levels, both self-checking testbenches, constraints by mode, synthesis, scan, floorplans, power grids, placement and CI, and routed databases of both levels with their sign-off runs (runs slice-r4, top-r2 and top-r3).

Closed since the first full pass:
- The slice's root gate enable comes from a register, and the slice no longer misses on it; the slice's setup miss fell from -73.1 to -23.4 ps at SS.
- The slice's skew (70.2 ps at SS), port-register skew, clock slew and signal slew pass (run slice-r5).
- SRAM clock gating halved the slice's power at load (28.15 mW) and its IR drop stays within the new 0.75% share.
- The link return data has an early bound derived from the bank SRAM's clock-to-output (120 ps), so its hold at the slice no longer fights setup.
- Every top port gets a buffer at its pin, in strips beside the slices (runs top-g3 and top-g4).
- The top bench checks the order of link writes and reads at each bank entry (assertions `entry_read_order` and `entry_write_owner`), which guards the five-cycle margin, and each was seen to fail on a copy of the RTL made to break it (run link-lost).
- The routing-rules check counts pin access by cell footprint and fails on a planted tree net on M4 and a signal on a reserved track (`tests/cases/routing_rules_bad_inputs.sh`).

Open:
- The slice misses setup by 23.4 ps at SS on the link chase's forwarding path into the context SRAMs, and hold by up to 35.7 ps on `lnk_ret_id` (run slice-r5). The ECO stage meets every hold check and all but six setup endpoints, but its hold buffers sit on the shared part of `lnk_ret_id` and cost those six 114.4 ps of setup (run slice-e4, not recorded), so the hand-off stays open.
- The top misses setup by 172.8 ps after the tree (trial on the slice's tree-stage views): link requests from the slices run through about 640 ps of arbitration logic to the banks, where the plan allowed 150 ps. This needs a change to the crossbar, such as registering the slices' requests at the top, which the plan's latency and throughput figures must first allow. Register arrivals at the top still spread by about 107 ps at SS.
- The top's global route leaves 152 gcells of overflow at slice0's west pins between the port buffers and the slice (run top-g4), so the top has no routed database, sign-off run, IR figure or hand-off views on the new RTL. Its IR drop on the new grid (doubled M7 over the slices, 2 um M8 and M9) has not been measured.
- The die-area goals are missed: the seeded hash costs about 2,100 cells a slice, which the goal's outline did not count (design review row 27), and the top's west and east strips for the port buffers add width.
- Clock wire above the leaf stage lies 94.80% on the slice's clock layers, not 100%.
- Flat timing, idle power and the skew across the block have not been run on the new RTL.
- `make signoff` has not yet run through from a clean checkout. In this pass the slice's final stage, sign-off and ECO were run one at a time (runs slice-r5 and slice-e4).
- The seeds reset to 0, under which the hash is the earlier CRC, so the chip must write random seeds after each core reset (design review row 24).
- A command lane that was in reset raises `sch_cmdN_ready` a cycle later than the specification's sentence allows (design review row 29).
- The SRAM wrappers' gates take the macro's own enable, not a register, with +17.9 ps of margin at the tree stage on the context write ports (design review row 30).
- The slice reissues a chase read from the link return pins through one to three gates, against the rule that returns are registered at once, because reissuing from the register cost 4 Mcells/s.
- The `table` run failed on some seeds outside those that the benches run (28, 33 and 35 were the top bench's), because a filler flow could reach the stash. Both benches now take only fillers with a row of their own, and seeds 1 to 400 of the slice bench and 1 to 150 of the top bench pass, while `signoff` still runs one seed of each (run table-fillers).

## Using it

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (about 22 minutes, run ci-ea7ab65): runs `make ci` (reference model, both testbenches with mutants and coverage under `signoff`, the slice flow through placement with its CI gate, the floorplan, Vt and X checks, and `signoff --early` at both levels) |
| `make bench-dqm_slice`, `make bench-dqm` | the testbenches under `signoff` |
| `make place-LEVEL`, `make groute-LEVEL`, `make final-LEVEL`, `make views-LEVEL` | the flow of a level (`dqm_slice` first, since the top reads its views) |
| `make signoff` | both levels to GDS, each level's ECO on sign-off's parasitics, the hand-off views, `signoff run` at each with `--record`, and the project's own checks; takes hours, outside CI |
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
