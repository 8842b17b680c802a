# Erquy-QM dynamic queue manager

The dynamic queue manager keeps one linked-list queue of cell buffers for every active flow on the ingress side of a 400G carrier Ethernet traffic manager.
Four identical slices (`dqm_slice`), one per 100GbE port, look flows up in a four-way hash table with a stash, keep 512 queue contexts each, and return buffer addresses; the top level (`dqm`) holds the eight SEC-DED link banks that all slices share, their crossbar, and the crossing to the scheduler clock.
It is built for ASAP7 at 885 MHz by the project's own Yosys and OpenROAD Tcl flow.

<img src="runs/dqm_route.png" width="300" alt="routed top with its four slices and eight link banks, run top-r5"> <img src="runs/dqm_slice_route.png" width="200" alt="routed slice after its ECO, run slice-e6">

## Targets and results

Figures name the run that made them (records in `runs/`); runs `ci-*` come from a clean checkout of the commit named, and the others from the working tree at the commits their records name.
The slice's figures come from run slice-e6, its ECO database and hand-off (flow at commit 4c5f3b4, signed off with `--record`), and the bench figures from runs ci-ea7ab65 and table-fillers; a clean CI dry run at 6b92ba4 passed 11 of 11.
The top is routed on the new RTL (run top-r5, flow at commit 18279a2) and its final stage's own extraction meets setup and hold, but `signoff` has not judged it, so the top's sign-off figures below are still those of the first full pass (runs top-r2 and top-r3, RTL of 762dfe8) or of trials, and are marked so.
Nothing is signed off. The slice's `signoff` run fails only on slack, by 5.4 ps of setup, 4.9 ps at one output and 2.2 ps of hold at SS, and stands open on the die-area goal (run slice-e6).
Every miss is a row in `signoff/pending` with its figure and cause.

| target | limit | measured | run |
|---|---|---|---|
| throughput per slice | at least 295 Mcells/s | 295.01 Mcells/s (workload and one-cell flows) | ci-ea7ab65 |
| enqueue latency, acceptance to link write leaving the slice | at most 8 cycles (10 from the slice input, committed) | 5 cycles from acceptance; 8 from the slice input by the plan's count (design review row 28) | ci-ea7ab65, `dqm_slice_tb` |
| core clock, 885 MHz, setup at SS with OCV and 34 ps | slack at least 0 | slice -5.4 ps (TNS -0.043 ns, 23 endpoints) and -4.9 ps at `lnk_rd_addr[10]`; top +1.4 ps routed, by the final stage's own extraction (not sign-off); top -103.6 ps signed off on the old RTL | slice-e6, top-r5, top-r3 |
| scheduler clock, 800 MHz, setup with 38 ps | slack at least 0 | top +39.0 ps routed (final stage's extraction) | top-r5 |
| hold at SS and FF, 8 ps | slack at least 0 | slice -2.2 ps at SS on `lnk_ret_id` into `u_link_chase.lnk_rd_id` (1 endpoint, both modes), met at TT and FF; top +0.15 ps routed (final stage's extraction); top -21.8 ps (FF) signed off on the old RTL | slice-e6, top-r5, top-r3 |
| partition utilisation | 52% of the area macros leave free | 54.1% routed (48.5% placed, 51.6% at the floorplan) | slice-e6 |
| outlines (goals at RTL freeze) | slice at most 13,380 um2, top at most 108,600 um2 | slice 131.5 x 111.8 um, 14,712 um2; top 280.7 x 421.1 um, 118,193 um2 | slice-r5, top-g4 |
| top outline | 3:2, channels at most 12 um | 3:2, channels 11.83 to 12.00 um | top-g4 |
| SLVT share | at most 28% at each level | slice 0.61%; top 3.68% after the tree | slice-e6, top-g6 |
| skew | 80 ps in a slice, 100 ps across the block | slice 67.5 ps (SS), 56.8 (TT), 51.4 (FF) by the project's check, 62.7 ps by `signoff`; across the block 147.6 ps (SS) on the old RTL, not yet measured since the slices' registers are clocked with the top's | slice-e6, top-r2 |
| idle standard-cell power | at most 15% of full load | 3.3% on the old RTL; not yet measured on the new | top-r2 |
| static IR drop | 3% (0.75% slice, 2.25% top) | slice 0.435%; top 6.15% on the old RTL and grid, not yet measured on the new grid | slice-e6, top-r2 |
| power at the bench's load, TT | | slice 28.16 mW (65.5 mW before the SRAM clock gating) | slice-e6, slice-r4 |
| clock wire above the leaf stage on its layers | 100% | slice 93.29% on M5 and M6, pin access inside the footprints left out (94.80% before the ECO's reroute); top 86.36% on the old RTL | slice-e6, slice-r5, top-r2 |
| signal wire on reserved tracks | none | none at either level | slice-e6, top-r2 |
| DRC, LVS | no class beyond a stock block's | slice pass and pass | slice-e6 |
| scan | chains of about 500 flops, shift passes | slice 8 chains of up to 576 flops (600 allowed, design review row 26), shift passes on every chain | slice-e6 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 27 of 30 and 18 of 20; top 27 of 30 and 18 of 20 | slice-e6, table-fillers |
| RTL coverage of the slice bench | 90% of lines and of branches | 100% of lines, 99.7% of branches | slice-r5, ci-ea7ab65 |
| RTL coverage, top bench | 90% of lines and of branches | 100% of lines, 98.8% of branches, slice modules included | ci-ea7ab65 |
| gate-level simulation | every run from three random starts and all ones | slice 24 of 24 on the ECO netlist | slice-e6 |
| cells | about 26,000 a slice, 17,000 top (the locked figures are a ceiling at twice these) | slice 30,793 routed (26,354 synthesized); top 18,748 placed | slice-e6, top-r5 |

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

Open:
- The slice misses setup by 5.4 ps at SS on 23 endpoints (leaf gate enables and `entry_context`), 4.9 ps at the output `lnk_rd_addr[10]` against the new 740 ps budget, and hold by 2.2 ps at SS on `lnk_ret_id` into `lnk_rd_id`, whose setup is also within a few ps (run slice-e6). TT and FF are met.
- The top's routed database (run top-r5) has not been judged by `signoff`, and has no ECO, hand-off views, IR figure on the new grid, flat timing, block skew or idle power figure yet. It was built on the slice's final-stage views (run slice-r6), not on those of its ECO database (slice-e6), whose views have since been written. The link loop from a slice register through a bank and back has only a few ps to spare in total, so where each bank's clock lands decides which half of the loop fails; the banks' clocks spread over 84 ps after the tree (run top-g6), and the top's registers over 127 ps after the second balance, not yet traced.
- The overflow at the slices' west pins (runs top-g4 and top-r4) went away once the hold buffers did, but the west slices start 0.03 um into a global-route cell, whose pin cells inside the slice have no capacity, so crowding there can return.
- The die-area goals are missed: the seeded hash costs about 2,100 cells a slice, which the goal's outline did not count (design review row 27), and the top's west and east strips for the port buffers add width.
- Clock wire above the leaf stage lies 93.29% on the slice's clock layers after the ECO, not 100%.
- Flat timing, idle power and the skew across the block have not been run on the new RTL.
- `make signoff` has not yet run through from a clean checkout. In this pass the stages after the slice's route and the top's tree were run one at a time by hand (runs slice-r6, slice-e6, top-g6, top-r5), because scripts changed while the stages ran; their records say which commit each used.
- The two slice mutants that survive in the hash and on `head_match` change nothing at the slice's ports by the argument in run table-fillers (the first only renames one way's rows under a seed, the second sits on a write-buffer entry that is never filled), so no test can kill them; they stay listed.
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
