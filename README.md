# Erquy-QM dynamic queue manager

The dynamic queue manager keeps one linked-list queue of cell buffers for every active flow on the ingress side of a 400G carrier Ethernet traffic manager.
Four identical slices (`dqm_slice`), one per 100GbE port, look flows up in a four-way hash table with a stash, keep 512 queue contexts each, and return buffer addresses; the top level (`dqm`) holds the eight SEC-DED link banks that all slices share, their crossbar, and the crossing to the scheduler clock.
It is built for ASAP7 at 885 MHz by the project's own Yosys and OpenROAD Tcl flow.

<img src="runs/dqm_route.png" width="300" alt="routed top with its four slices and eight link banks, run top-r2">

## Targets and results

Figures name the run that made them (records in `runs/`); runs `ci-*` come from a clean checkout of the commit named, and the others from the working tree at the commits their records name. The figures in this table come from commits 7c5706f (CI), 762dfe8 (RTL freeze), d87a432, 3e9e600 and 2ea5e32 (runs slice-r4, top-r2 and top-r3) and the runs named. Nothing is signed off: the slice's full `signoff` run ends OPEN on slack, clocks and electrical (run slice-r4), and the top's ends OPEN on IR drop, slack, electrical and levels (run top-r3). Every miss is a row in `signoff/pending` with its figure and cause.

| target | limit | measured | run |
|---|---|---|---|
| throughput per slice | at least 295 Mcells/s | 295.01 Mcells/s (workload and one-cell flows) | ci-7c5706f, top-r2 |
| enqueue latency, acceptance to link write leaving the slice | at most 8 cycles (9 committed, 10 assumed) | 5 cycles | ci-7c5706f, `dqm_slice_tb` |
| core clock, 885 MHz, setup at SS with OCV and 34 ps | slack at least 0 | slice -73.1 ps (TNS -7.3 ns, 380 endpoints); top -103.6 ps (TNS -2.41 ns, 105 endpoints) on the slice's views; flat -117.9 ps | slice-r4, top-r3 |
| scheduler clock, 800 MHz, setup with 38 ps | slack at least 0 | top +170.0 ps (final stage on extracted parasitics) | top-r2 |
| hold at SS and FF, 8 ps | slack at least 0 | slice -14.8 ps (SS), -24.5 ps (FF) on link returns into `u_link_chase`; top -6.3 ps (SS), -21.8 ps (FF) on 2 to 19 scan inputs, in both modes | slice-r4, top-r3 |
| partition utilisation | 52% of the area macros leave free | 53.9% routed (68.4% counted with macros) | slice-r4 |
| top outline | 3:2, channels at most 12 um | 268.4 x 402.6 um, channels 11.81 to 12.00 um | top-r2 |
| SLVT share | at most 28% at each level | slice 0.90%; top 9.48% | slice-r4, top-r2 |
| skew | 80 ps in a slice, 100 ps across the block | slice 97.0 ps (SS), 74.1 (TT), 62.5 (FF); across the block 147.6 ps (SS), 114.3 (TT), 99.8 (FF) | slice-r4, top-r2 |
| idle standard-cell power | at most 15% of full load | 3.3% (1.133 mW idle, 34.071 mW at load) on the final netlists with sign-off's SPEF at TT | top-r2 |
| static IR drop | 3% (1% slice, 2% top) | slice 0.466%; top 6.15% on VDD, 5.89% on VSS | slice-r4, top-r2 |
| clock wire above the leaf stage on its layers | 100% | slice 94.24% on M5 and M6; top 87.84% on M6 and M7 | slice-r3, top-r2 |
| signal wire on reserved tracks | none | none at either level | slice-r3, top-r2 |
| DRC, LVS | no class beyond a stock block's | pass and pass at both levels | slice-r4, top-r3 |
| scan | chains of about 500 flops, shift passes | slice 8 chains, longest 465; top 40 chains with the slices', 18,073 flops; shift passes on every chain of both routed levels | top-r2 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 27 of 30 and 18 of 20; top 28 of 30 and 16 of 20 | ci-7c5706f |
| RTL coverage of the slice bench | 90% of lines and of branches | 100% of lines, 99.7% of branches | ci-7c5706f |
| RTL coverage, top bench | 90% of lines and of branches | 100% of lines, 98.8% of branches, slice modules included | ci-7c5706f |
| gate-level simulation | every run from three random starts and all ones | slice 24 of 24, top 24 of 24, on the final netlists | slice-r4, top-r3 |
| cells | about 26,000 a slice, 17,000 top | slice 26,431 routed (21,785 synthesized); top 18,809 routed (14,130 synthesized) | slice-r4, top-r2 |

## Status

RTL freeze is declared at commit 762dfe8. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Closed: the specification, the plan with its pipeline and crossbar notes, the design review table (23 rows), the Murphi and Python models, the RTL of both levels, both self-checking testbenches (all runs pass, coverage above 98% of branches at each level), constraints by mode, synthesis, scan, floorplans, power grids and placement of both levels, CI (benches with mutants and coverage, the slice flow through placement with its gate). Both levels have been through the clock tree, routing with no router violation, GDS, their hand-off views and a full `signoff` run in both modes (runs slice-r4 and top-r2), with lvs, drc, equivalence, the RTL proof, gatesim, coverage, mutants and power passing at both levels; the top was judged again with corrected shift constraints (run top-r3). The project's own checks have run on the routed databases: scan shift, X after reset and idle power pass, and the SLVT, utilisation, skew, clock-layer, reserved-track and flat timing figures are in the table.

Open:
- The slice misses setup at SS by 73.1 ps, hold by up to 24.5 ps, skew by 17 ps, port-register skew, clock slew and signal slew. The ECO stage, which repairs on sign-off's parasitics, now routes through and brings setup to -54.1 ps (TNS -1.46 ns), hold misses to 5 endpoints and port-register skew within its limit, with skew unchanged (run slice-e3); the top does not read the ECO database yet.
- The slice's root clock gate took `desc_valid` through three OR gates into its enable, and that gate is clocked about 400 ps before the registers whose mean arrival the port budget counts from. It missed by about 100 ps in the slice and was the top's worst path (-103.6 ps) in runs slice-r4 and top-r3. Since commit 051307d a descriptor, a command or a change of `sched_ready` opens the gate through a wake-up register on the free-running clock, and the command lanes' write gates wake the same way. No flow run has timed this RTL yet.
- The top misses setup on the link banks' clock gate enables, hold by 21.8 ps at FF, and the Liberty slew on 68 pins; its ECO stage has not been run. 290 ports have no buffer. For this first pass the top's route stage goes on to detailed routing at up to 100 ps short, with the slices' root gate pins judged apart.
- The top's IR drop is 6.15% against 2%: sign-off draws 65.5 mW for each slice, mostly in the SRAMs' typical views, about three times the density that the top's grid was sized for. Since commit 29c9c75 each slice SRAM is clocked only for an access, while the link banks stay behind the crossbar's root gate alone. Neither power nor IR drop has been judged on that RTL.
- Skew across the block is 147.6 ps at SS, most of it the slice's own 97.0 ps.
- Flat timing across both netlists reads setup -117.9 ps at SS and hold -21.8 ps at FF in the functional mode, the same misses as the two levels' runs; shift passes.
- `make signoff` has not yet run through from a clean checkout. Its steps were run one at a time in this pass (runs slice-r4, slice-e3, top-r2 and top-r3).
- `STASH_DEPTH` is 32, and the table hash now takes its seeds into products with the key bits. The slice then synthesizes to 26,658 cells (run synth-2), which would place near 31,300 against the 26,000 estimated. Gatesim, size and the flow have not yet run at that depth.
- A read that waits at the top behind its slice's older read does not hold back other slices' writes at its bank. Only a five-cycle timing margin keeps a write from the next use of its buffer behind it (`doc/crossbar.rst`). The top bench's `entry_read_order` assertion fails when such a write lands first, and it has been seen to fail on a copy of the RTL whose arbiters never rotate their reads (run link-lost).
- The slice reissues a chase read from the link return pins through one to three gates, against the rule that returns are registered at once, because reissuing from the register cost 4 Mcells/s.
- The seeds reset to 0, under which the hash is the earlier CRC and every key shares its four rows with 511 others, so the chip must write random seeds after each core reset (design review row 24).
- The locked `cells` figures are 52,000 for the slice and 34,000 for the top, twice the specification's 26,000 and 17,000; the size check therefore allows three times the estimate.

## Using it

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` (reference model, both testbenches with mutants and coverage under `signoff`, the slice flow through placement with its CI gate, the floorplan, Vt and X checks, and `signoff --early` at both levels) |
| `make bench-dqm_slice`, `make bench-dqm` | the testbenches under `signoff` |
| `make place-LEVEL`, `make groute-LEVEL`, `make final-LEVEL`, `make views-LEVEL` | the flow of a level (`dqm_slice` first, since the top reads its views) |
| `make signoff` | both levels to GDS and views, the slice's ECO as a step of its own, `signoff run` at each with `--record`, and the project's own checks; takes hours, outside CI |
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
