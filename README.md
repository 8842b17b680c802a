# Erquy-QM dynamic queue manager

The dynamic queue manager keeps one linked-list queue of cell buffers for every active flow on the ingress side of a 400G carrier Ethernet traffic manager.
Four identical slices (`dqm_slice`), one per 100GbE port, look flows up in a four-way hash table with a stash, keep 512 queue contexts each, and return buffer addresses; the top level (`dqm`) holds the eight SEC-DED link banks that all slices share, their crossbar, and the crossing to the scheduler clock.
It is built for ASAP7 at 885 MHz by the project's own Yosys and OpenROAD Tcl flow.

<img src="runs/dqm_route.png" width="300" alt="routed top with its four slices and eight link banks, run top-e1"> <img src="runs/dqm_slice_route.png" width="200" alt="routed slice after its ECO, run slice-e8">

## Targets and results

Figures name the run that made them (records in `runs/`); runs `ci-*` come from a clean checkout of the commit named, and the others from the working tree at the commits their records name.
The slice's figures come from run slice-e8, its ECO database and hand-off, and the top's from run top-e1, the top's ECO database built on it; both were signed off with `--record` (runs/signoff.csv) on the flow of commit bd61125, and the slice also took the by-hand patch `flow/vt_patch.tcl`. The bench figures come from runs ci-ea7ab65 and table-fillers, and a clean CI dry run at bd61125 passed 11 of 11 (run ci-bd61125).
Neither level is signed off.
The slice's `signoff` run passes every check and stands open on the die-area goal alone (run slice-e8).
The top's meets setup and hold in every mode and corner, IR, DRC, LVS and gate-level simulation, and fails on 5 slew pins, on the port-register skew of one register and on a fault build of the project's own (run top-e1).
Every miss is a row in `signoff/pending` with its figure and cause.

| target | limit | measured | run |
|---|---|---|---|
| throughput per slice | at least 295 Mcells/s | 295.01 Mcells/s (workload and one-cell flows) | ci-ea7ab65 |
| enqueue latency, acceptance to link write leaving the slice | at most 8 cycles (10 from the slice input, committed) | 5 cycles from acceptance; 8 from the slice input by the plan's count (design review row 28) | slice-e8, `dqm_slice_tb` |
| core clock, 885 MHz, setup at SS with OCV and 34 ps | slack at least 0 | slice +13.1 ps; top +11.4 ps (`u_slice1/lnk_ret_err`) | slice-e8, top-e1 |
| scheduler clock, 800 MHz, setup with 38 ps | slack at least 0 | top met, above the block's worst of +11.4 ps | top-e1 |
| hold at SS, TT and FF, 8 ps | slack at least 0 | slice +8.3 ps; top +1.9 ps at FF (a scan input in `u_reset_control`) | slice-e8, top-e1 |
| partition utilisation | 52% of the area macros leave free | 54.1% routed (48.5% placed, 51.6% at the floorplan) | slice-e8 |
| outlines (goals at RTL freeze) | slice at most 13,380 um2, top at most 108,600 um2 | slice 131.5 x 111.8 um, 14,712 um2; top 280.7 x 421.1 um, 118,193 um2 | slice-e8, top-e1 |
| top outline | 3:2, channels at most 12 um | 3:2, channels 11.83 to 12.00 um | top-r6 |
| SLVT share | at most 28% at each level | slice 0.83%; top 1.79% | slice-e8, top-e1 |
| skew | 80 ps in a slice, 100 ps across the block | slice 69.5 ps (SS), 58.8 (TT), 53.3 (FF) by the project's check, 64.5 ps by `signoff`; across the block 144.5 ps (SS), 119.6 (TT), 104.4 (FF) by the project's check | slice-e8, top-e1 |
| port-register skew | 5% of the period (56.5 ps) | slice 45.3 ps; top 74.8 ps at SS on `u_reset_control.sched_ready` alone | slice-e8, top-e1 |
| idle standard-cell power | at most 15% of full load | 3.8% (1.358 of 36.159 mW of standard-cell power, SRAMs left out) | top-e1 |
| static IR drop | 3% (0.75% slice, 2.25% top) | slice 0.439%; top 1.65% on VDD and 1.62% on VSS, worst over the slices | slice-e8, top-e1 |
| power at the bench's load, TT | | slice 28.17 mW; block 146.78 mW, each slice counted with its own run's figure | slice-e8, top-e1 |
| clock wire above the leaf stage on its layers | 100% | slice 93.34% on M5 and M6, pin access inside the footprints left out; top 91.12% on M6 and M7 | slice-e8, top-e1 |
| signal wire on reserved tracks | none | none at either level | slice-e8, top-e1 |
| DRC, LVS | no class beyond a stock block's | pass and pass at both levels | slice-e8, top-e1 |
| slew and capacitance | Liberty's limits | slice pass; top 5 pins over 320 ps at SS, worst 390.1 ps | slice-e8, top-e1 |
| scan | chains of about 500 flops, shift passes | slice 8 chains of up to 576 flops (600 allowed, design review row 26), shift passes on every chain; top 40 of 40 chains shift, with the slices' chains as netlists | slice-e8, top-e1 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 27 of 30 and 18 of 20; top 27 of 30 and 18 of 20 | slice-e8, top-e1 |
| RTL coverage of the slice bench | 90% of lines and of branches | 100% of lines, 99.7% of branches | slice-r5, ci-ea7ab65 |
| RTL coverage, top bench | 90% of lines and of branches | 100% of lines, 98.8% of branches, slice modules included | ci-ea7ab65 |
| gate-level simulation | every run from three random starts and all ones | slice 24 of 24 and top 24 of 24 on the ECO netlists | slice-e8, top-e1 |
| cells | about 26,000 a slice, 17,000 top (the locked figures are a ceiling at twice these) | slice 30,794 routed (26,354 synthesized); top 21,968 routed (16,724 synthesized) | slice-e8, top-e1 |
| flat timing of the whole block | slack at least 0 | not yet measured on the new RTL (-117.9 ps at SS on the old, run top-r2) | top-r2 |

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
- The top meets setup after routing on the new RTL, by its final stage's own extraction (run top-r5, +1.4 ps, from -172.8 ps after the tree in top-g4). Three changes did it: each bank arbiter keeps its rotation as a registered precedence between slices, two gate levels from bid to grant, with grants equal to the pointer form's in a bounded proof of 20 cycles from reset (94b6a82); the slice's link requests are held to 740 ps outside it, derived in the plan from the top's tree stage (67a49fd); and the top's tree clocks the registers inside the slices with its own, which also removed the hold buffers that overflowed global route beside slice2 (18279a2, runs top-r4 and top-g6).
- The slice's ECO keeps hold repair off the nets that its input ports drive to several loads, and gives a hold miss whose net is shared with a setup-critical pin a buffer of its own (runs slice-e5 and slice-e6). Hold at the slice fell from -35.7 to -2.2 ps and setup from -23.4 to -5.4 ps.
- The route stage stands when its session ends non-zero after writing the database, which it did after the slice's detailed route in slice-r5 and slice-r6.
- The slice passes every `signoff` check on its ECO database (run slice-e8): setup +13.1 ps and hold +8.3 ps at every corner in both modes, after three changes. The link return valid and id are held to 400 ps outside the slice, since both leave crossbar registers, where the link data's 880 ps had squeezed setup and hold of `lnk_rd_id` together (85daee6). The ECO repairs setup to 15 ps on sign-off's parasitics. After its reroute it swaps the logic cells of paths within 10 ps to their SLVT cells of the same footprint, which needs no new wire (bd61125), and three outputs that sign-off still found short were patched so by hand (`flow/vt_patch.tcl`).
- The top meets setup and hold at sign-off in every mode and corner (runs top-s5 and top-e1), and its static IR drop now passes: the one row whose VSS rail pdngen left unfed below the north slices is cut out of the rows (0627869, run top-s5 read 3.26% there).
- The top is built on an abstract whose LEF is the hand-off LEF of the slice (9f4a3c0), and the hand-off LEFs show supply pins on the top supply layer alone (a16893e).
- The top has an ECO stage on sign-off's parasitics, with slew repair and delay buffers for early port registers (run top-e1), and hand-off views: GDS, LEF with the reserved M7 tracks open, Liberty at SS, TT and FF each from a session of its own, SPEF per corner, the netlist and the SDC of each mode (written by hand with `flow/views.tcl` from run top-e1).

Open:
- The top's `signoff` run fails on 5 pins over the 320 ps slew limit at SS (worst 390.1 ps at `wire8708/A`): nets that cross a slice, which the ECO's design repair buffered on each side of the slice about 180 um apart with BUFx2 drivers (run top-e1). Its design repair saw those new nets without parasitics.
- The recorded top run also failed `faults`: the project's planted synchroniser fault wrote its netlist over the final stage's database while the run judged the ECO's, so the crossings check never saw it. Fixed in 922d687, after which `signoff run --only faults` on the same database passes; the full run has not been repeated.
- The top's port-register skew misses by 18.3 ps at SS on `u_reset_control.sched_ready` alone, which reaches the slices' `desc_ready` and `cmd_ready` arcs: the ECO's search by the worst path to each port left it out. The search now follows the netlist (dc31ea2) and finds it 86 ps early on the top-e1 database, but no ECO has run with it.
- The die-area goals are missed: the seeded hash costs about 2,100 cells a slice, which the goal's outline did not count (design review row 27), and the top's west and east strips for the port buffers add width. This is the slice's only open item at sign-off.
- The flat timing of the whole block has not been measured on the new RTL.
- Skew across the block is 144.5 ps at SS against 100 ps (run top-e1, the project's check): the top's registers are delayed to meet the slices' by a chain sized on placement estimates, and come about 50 ps early at sign-off, while the slices' clock pins lie about 45 ps apart (run top-s5).
- Clock wire above the leaf stage lies 93.34% on the slice's clock layers (run slice-e8) and 91.12% on the top's (run top-e1), not 100%.
- `make signoff` has not yet run through from a clean checkout. The stages after the slice's route and the top's floorplan ran one at a time by hand (runs slice-e8, top-r6, top-e1), and the slice's output patch is a by-hand step outside make; their records say which commit each used. From a clean checkout the whole run takes longer than a working session (about 7 hours on 8 to 12 threads, most of it in four detailed routes).
- The overflow at the slices' west pins (runs top-g4 and top-r4) went away once the hold buffers did, but the west slices start 0.03 um into a global-route cell, whose pin cells inside the slice have no capacity, so crowding there can return.
- The two slice mutants that survive in the hash and on `head_match` change nothing at the slice's ports by the argument in run table-fillers (the first only renames one way's rows under a seed, the second sits on a write-buffer entry that is never filled), so no test can kill them; they stay listed.
- The seeds reset to 0, under which the hash is the earlier CRC, so the chip must write random seeds after each core reset (design review row 24).
- A command lane that was in reset raises `sch_cmdN_ready` a cycle later than the specification's sentence allows (design review row 29).
- The SRAM wrappers' gates take the macro's own enable, not a register, with +17.9 ps of margin at the tree stage on the context write ports (design review row 30).
- The slice reissues a chase read from the link return pins through one to three gates, against the rule that returns are registered at once, because reissuing from the register cost 4 Mcells/s.
- The `table` run failed on some seeds outside those that the benches run (28, 33 and 35 were the top bench's), because a filler flow could reach the stash. Both benches now take only fillers with a row of their own, and seeds 1 to 400 of the slice bench and 1 to 150 of the top bench pass, while `signoff` still runs one seed of each (run table-fillers).

## Using it

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (about 20 minutes, run ci-bd61125): runs `make ci` (reference model, both testbenches with mutants and coverage under `signoff`, the slice flow through placement with its CI gate, the floorplan, Vt and X checks, and `signoff --early` at both levels) |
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
