# Erquy-QM dynamic queue manager

The dynamic queue manager keeps one linked-list queue of cell buffers for every active flow on the ingress side of a 400G carrier Ethernet traffic manager.
Four identical slices (`dqm_slice`), one per 100GbE port, look flows up in a four-way hash table with a stash, keep 512 queue contexts each, and return buffer addresses; the top level (`dqm`) holds the eight SEC-DED link banks that all slices share, their crossbar, and the crossing to the scheduler clock.
It is built for ASAP7 at 885 MHz by the project's own Yosys and OpenROAD Tcl flow.

<img src="runs/dqm_route.png" width="300" alt="routed top with its four slices and eight link banks, after its ECO, run release-1.2"> <img src="runs/dqm_slice_route.png" width="200" alt="routed slice of main's RTL after its ECO, run layout-ef432c7 (run clean-d42c2fb's layout)">

## Main's layout

Main's top is laid out through its ECO's first session but not signed off. Run layout-6ce2f39 (`runs/layout-6ce2f39.rst`, <img src="runs/layout-6ce2f39_dqm.png" width="120" alt="routed top after its ECO's first session, run layout-6ce2f39">) laid out the top of main's RTL and flow at commit 6ce2f39, the crossbar restructured for timing (commit 542919d) and the tree stage changed at the top (commits 9763835 to 6ce2f39), on main's slice. The top's figures under *Targets and results* are therefore still release 1.2's (commit 3df6ec5), and no hand-off view of main's top is delivered.
- The slice is run layout-5fee292's (`runs/layout-5fee292.rst`): `signoff` is SIGNOFF OPEN on its die-area goal alone, with setup +11.4 ps at SS, hold +8.5 ps at FF and gate-level simulation 24 of 24, and its project checks pass but the clock-layer figure (94.65%, row `dqm_slice_clock_layers`). No slice file changed since, and its tree stage at commit 6ce2f39 gives the same database byte for byte.
- The top placed at +1.8 ps with no failing endpoint, ended its tree stage at -0.7 ps on one endpoint, routed with no violation, and read -39.7 ps on 151 endpoints at its final stage (-40.6 ps on sign-off's extraction). Its ECO's first session ended at -40.1 ps on one endpoint by its own timer, and its close-out session read setup +11.4 ps and hold -7.4 ps on the last extraction, repaired 16 cells and routed every signal wire again.
- Four of `signoff`'s checks ran on the ECO's database as its first session wrote it (`signoff --only parasitics,electrical,clocks,slack -D stage=7_eco`): `parasitics`, `electrical` (worst slew 302.2 ps at SS against 320) and `clocks` pass, the last with the leaf edges that failed in run layout-5fee292 now at 40.0 ps at TT at worst (60 allowed), the `clk` port registers 41.1 ps from their mean at worst (56.5 allowed) and skew 72.3 ps. `slack` passes setup at every corner in both modes (+11.4 ps at SS, on `u_slice2/lnk_rd_addr[2]` into the crossbar's lookup select) and fails hold on one endpoint, by 7.4 ps at SS (`u_reset_control.descriptor_port_open[1]` into the scan input of a notification FIFO word). The project's four-state reset check passes on that database's netlist (0 of 7 control outputs unknown), and its routing-rules check finds all 1,098 reserved M7 tracks open and 94.52% of the clock wire above the leaf stage on M6 and M7. The ECO's close-out session found the same miss on its own extraction and repaired 16 cells; its reroute of every signal wire had not ended when this commit landed, and its database, the rest of `signoff` (DRC, LVS, routing, gate-level simulation and others), the project's other top checks (skew across the block, flat timing, scan shift) and the views have not run.


Run layout-5fee292 (`runs/layout-5fee292.rst`) laid out the top before the write-wait mend through its ECO; `signoff`'s `clocks` failed there on five leaf edges of the south slices' port registers at TT, which the tree stage's leaf buffer copies of commit 9763835 address. Runs layout-2921f57 and xbar-timing (`runs/xbar-timing.rst`) record the mended top's timing before and after the crossbar restructure.
Run layout-07d80ab (`runs/layout-07d80ab.rst`) laid out main's top before the per-slice reset registers: SIGNOFF FAIL on `slack` alone, 2.4 ps short on `desc3_ready`. Run layout-91ed02d (`runs/layout-91ed02d.rst`) laid out the top before the held writes.

No run on main's RTL is a release or has a tag.

## Release 1.2

Release 1.2 is commit 3df6ec5, tag `v1.2`. Its figures come from run release-1.2 (`runs/release-1.2.rst`): `make signoff` once, to the end, in a clean checkout of that commit, 286 minutes, and `signoff run --release` at both levels. It is the first full run at the flow of commits d269d56 and 837050e (next section but one), and its final and ECO databases of both levels equal those of trials slice-x1 and top-x11 byte for byte. Release 1.1 (commit 5653a4e, tag `v1.1`, run release-1.1) and release 1.0 (commit 9d62f80, tag `v1.0`, run release-1.0) came before.

Neither level is signed off. Both `signoff` runs end SIGNOFF OPEN, and `signoff run --release` ends SIGNOFF FAIL at both levels on the same items as in releases 1.0 and 1.1:
- the die-area goals, which both levels miss (rows `dqm_slice:goals:die_area_um2` and `dqm:goals:die_area_um2`);
- `levels` at the top, which follows the slice's verdict.

Every other `signoff` check passes at both levels, setup and hold in both modes at every corner among them.
Of the project's own checks, one failed in run release-1.2: clock wire on the clock layers, at 93.94% in the slice and 86.62% at the top against 100%. Flat timing of the whole block (+6.9 ps at SS, hold +2.2 ps) and skew across the block (85.8 ps at SS) pass.

Every miss is a row in `signoff/pending` or a line under Open, with its figure and cause.

## After release 1.2

Main carries RTL that release 1.2 does not: eight faults found in release 1.2's RTL are mended, each with a case in a testbench that fails on the RTL before the mend and passes on main's.
- A held dequeue command's slot report counts in the slice's descriptor room check, so a slice whose notification lane is full stalls and loses no report (slice bench, `hazards` run).
- A packet record that a late first-cell turn-away replaces is masked out of the next slot's compare, so the next cell of the replaced flow starts a packet (slice bench, `limits` run).
- Only the link entries that the chase reads are written: a cell that joins a queue of one or two known cells goes straight into its slot. With each buffer in any bank, every slice now dequeues one cell a slot (1.0000 in every window of 6,000 cycles, against 0.9985 to 0.9995 on release 1.2's RTL; top bench, `workload` run).
- The slice shows its per-id forwarding flags on a new output, `lnk_rd_forwarded[1:0]`, and the top counts a corrected link error only on a return whose data the slice takes from the bank (`deq_ecc_count` was 492 after power-up traffic on release 1.2's RTL and is 0 on main's; top bench, `ecc` run).
- Every port closes at an edge of its own clock after either reset, where the reset synchronisers' outputs had closed `descN_ready`, `deqN_valid` and the `sch_*` handshakes between edges (top bench, an edge check in every run).
- Each link bank holds committed writes, which reads take ahead of the bank's word until the bank writes them in a cycle without a read, so a write waits behind reads only while that room is full (four writes since run wait-mend, two before). With two flows a port, packets of 1 to 8 cells interleaved and each buffer in any bank, every slice takes one descriptor and gives one cell a slot in each of 30 windows of 2,000 slots; on the RTL of commit b95c6e4 slice 2 took 1,999 descriptors in window 5 at seed 1, and seeds 1 to 8 lost 41 of 1,280 slice windows (top bench, `workload` run, short-queue phase). The crossbar's unit bench checks each return against the writes acknowledged when its read first bids at its bank, and CI now runs every unit bench.
- A link write no longer waits behind its own slice's chase read of its entry, which the slice replaces from that write, a read that its slice forwards is answered without its bank once it waits at the top, and each bank holds four writes (commit b439cde). A write had waited nine cycles and more there (run bench-wait-slots), and with two to four flows a port and each buffer in any bank a slice lost a descriptor or a cell slot in 6 of 24,000 windows of 2,000 slots (run bench-wait-slots). Now no window of 48,000 is short at seeds 1 to 200, and `wait_burst` and the new `wait_chase`, which fail on the RTL before the mend, pass (top bench, run wait-mend). The crossbar's unit bench replays at its ports a meeting of four writes and their own chase reads at one bank that cost a slot before: the old crossbar acknowledges slice 0's write there after 8 cycles, against at most 4.
- The crossbar's write-behind-read compares and bank decodes are made for stored heads and fresh requests apart, a held write's row and data reach its bank's entry registers a cycle after its grant, from a register of every slice's write bid, and the held-write lookup registers a one-hot entry select whose data the return takes in the next cycle (commit 542919d). The write-wait mend had left the top 132.4 ps short of setup at placement on the slices' read address and valid pins through the grants into the held writes (trial top-w2); the restructured top places at +1.8 ps with no failing endpoint (trial top-c1, run xbar-timing). Every port that a slice reads behaves as before; only the return of a read that its slice replaces may carry another held write, which the slice never uses. The unit benches, the top bench (16 of 16), `wait_slots` seeds 1 to 200 (no short window among 48,000) with `wait_burst` and `wait_chase`, mutants and coverage pass on it (run xbar-timing); no formal equivalence check was run.
- Each slice's reset, its `sched_ready` and its port gates come from registers of their own at the top, which stand beside the slice (commits 63eeb57 and aa85b0b). Synthesis had merged each value into one register whose net reached every slice, link bank and port gate, and `desc_ready`, which follows the slice's `rst_n` and `sched_ready` through gates, missed setup on those nets (run layout-07d80ab, 2.4 ps at sign-off; trial top-t1, 141.7 ps at placement on the slice's tree-stage views, against 18.2 ps in trial top-t3).
- The link queues' count takes its reset through a gate that synthesis keeps after the count logic (`dqm_reset_gate`, commit bed3e06). Merged into that logic, the reset had become Q AND NOT Q, which a four-state simulation never resolves, and the top's four-state reset check found 5 of 7 control outputs unknown; it now finds none on the synthesized top and on the final netlist of run layout-f64aa30.
- The top's M7 supply straps are 0.032 um pairs on the free tracks between the reserved ones, and the routing-rules check counts supply wire and vias on reserved tracks (trial top-m1: all 1,097 reserved M7 tracks open at the power grid and placement stages, against 885 in release 1.2).

Five flow changes came with main's RTL, each found by a run of it:
- The power grid stage cuts out a row whose rail no via feeds (commit 0d38461): main's slice is one site column wider than release 1.2's, and two 2.8 um rows of end caps between context pairs then lost their VSS vias, which failed the grid's connectivity check (run clean-d42c2fb).
- The top's M5 straps stop 1 um short of the core's east edge (commit 758f320). On the wider die a `VSS` M5 strap stood 0.1 um inside the east edge, and its via stacks left seven M4 faults beside the east port pins after detailed routing (run clean-d42c2fb); run layout-ef432c7 routed the top with no fault.
- The ECO's repair session, when it changes a cell, routes every signal wire again on its guides, as the ECO's first session does, and the ECO stage runs it twice, the second time on the first one's extraction (commit 91ed02d). Routing only the changed nets into the rest had stopped twice with DRT-1231 on registers far from any changed cell (run layout-ef432c7). In run layout-91ed02d the session found nothing to repair, so the new reroute has not run yet.
- The top's 0.032 um M7 straps are drawn on 16 nm past their last V7 cut wherever pdngen ended them at an M8 strap's edge (commit 91ed02d, 1,934 ends); sign-off's DRC of run layout-91ed02d found no `V7.M7.EN.1` marker, where run layout-ef432c7 had 412.
- The held writes' registers keep an enable mux in the top's synthesis, where clock gates on their enables missed setup by up to 71.5 ps after the tree (commit 07d80ab, trial top-h1). The link queues keep their entries in a ring, so that only the pointers follow the grants (commit cfd62f9).

Four flow changes came from run layout-f64aa30:
- The tree stage puts a BUFx16f at the centre of the slices' clock buffers and the root delay chain, and makes it the only load of the `clk` port's net (commit 5fee292). Hung on the port's own net, they had a 417.7 ps edge at SS against 320; run layout-5fee292 reads 114.7 to 161.8 ps on its final database.
- The top's ECO leaves the port registers out of the delays that it gives the top's early registers for skew across the block, and each delay chain serves at most eight registers within 20 um (commit 5fee292). One BUFx4 for ten registers of a leaf net had put `u_reset_control.core_port_open[3]` 70.1 ps after the port registers' mean with a 185 ps edge at TT.
- The Vt swap takes its swaps back only when they made hold worse and left it short (commit 19b8bc1). A hold miss that predated them had taken back all 381 swaps, and the ECO ended 36.9 ps short of setup by its own timer.
- A fifth session (`flow/eco_close.tcl`, commits acb1bab and 1a06b1c) repairs slew, capacitance, setup and hold on the last extraction and lists its Vt swaps, which `flow/eco_swap.tcl` applies in a sixth (commit 6d4fab9). It ran once, by hand in run layout-f64aa30, before its swaps were moved to the sixth session, and met setup and hold at sign-off there; the full six-session stage ran first in run layout-5fee292, whose close-out session found nothing to repair.

Four tree-stage changes came with the restructured crossbar, each a no-op in the slice, whose tree stage gives a database equal byte for byte to run layout-5fee292's (trial slice-c1):
- A register over 50 um from its leaf buffer gets, with the others of its group, a copy of that buffer in the group's middle (commit 9763835): run layout-5fee292 had hung the south slices' port registers on leaf buffers 100 to 132 um away, and `clocks` failed on their edges at TT.
- At the top each link bank's clock is aimed at the slices' registers' mean less half the difference of its input and return slacks, at most 60 ps (commits 9763835 and e09546c): on the restructured crossbar the banks' request paths had 50 to 155 ps more slack than their returns, and the tree stage ended at -63.6 ps on the returns without the leads (trial top-c1).
- At the top the balance takes back its delay buffers from groups that end more than 20 ps after the mean (commit 856c462), and each bank's buffer takes its feed through a tap buffer at the feeding net's driver (commit 6ce2f39), since the banks' long feed wires on the tree's upper nets had moved the top's registers by up to 75 ps (trial top-c5). The tree stage then ends at -0.7 ps on one endpoint after its repair (trial top-c6), against -92.2 ps on 963 endpoints for the mended top before the restructure (run layout-2921f57).
- A bank still over 60 ps before the slices' registers' mean is searched a feed once more (commit e09546c). The search does not reach that bound: in trial top-c6 five of the eight banks end 72 to 101 ps before the slices' registers' mean (banks 0, 1, 2, 4 and 6), beyond the 60 ps link skew budget from which the plan derives the slices' hold budget on the link returns. The slices' link return pins hold with 85.1 ps to spare at FF on that tree stage's placement estimates, through the slices' timing views.

The top bench changed with the held writes:
- `entry_write_owner` judges a write that lands in a bank's array against every cell that has held the buffer since the entry's last write, since a held write can land after its buffer has left and come back; `entry_read_order` is unchanged, and no longer sees a read granted while the overtaking write is still held (the crossbar's unit bench checks that order).
- The output-edge check judges each port from the first edge of its own clock at which a reset is asserted, and no longer judges `scan_out`, whose top chains end in `sched_clk` flops; on the final netlist of run layout-91ed02d the old check failed every gate-level run at the first `sched_clk` edges.

Both benches check the tag of a packet turned away by a live queue (run bench-tags). The slice bench's `limits` run and the top bench's `pool` run end with a packet of three cells offered to a queue at a limit of one, whose tag is not 0, and each of its `OVER` results must carry the queue's tag. A copy of the RTL whose turned-away results all carried tag 0 (`decided_tagged` of `dqm_enqueue` held at 0) had passed every run of both benches, since each queue that they turned away at its limit held tag 0 or met the slice bench's result check, which takes tag 0 for any `DROP` or `OVER`; it now fails those two runs.

## From release 1.0 to release 1.1

Two commits change the top's flow since the tag:
- Commit 6bedef7: the slice's abstract, which the top's own stages read, gives every slice data input a 100 ps slew limit, which the top's design repair meets with buffers at the slice pins. Release 1.0's top reached 161 slice pins with over 100 ps at SS, and the views, which take every arc at an ideal edge, did not show what those edges cost inside the slice. The top's synthesis also keeps enable muxes on the registers whose gates took enables from the slices' outputs in the same cycle (design review row 31). Trial top-x6 built the top so, on release 1.0's slice: flat timing passed (+3.7 ps), but skew across the block failed at SS (104.2 ps against 100), because the ECO's whole 25 ps delay buffers on `u_slice0`'s clock pin overshot by 15.4 ps.
- Commit f791451: the top's ECO chooses the delay chain ahead of each slice's clock pin by timing the pin, its length and its last cell (BUFx2 to BUFx16f), for each slice whose pin comes 20 ps or more before the latest slice's (`flow/eco_block_skew.tcl`, which only the top's ECO reads). Aligning all four slices so (trial top-x8) brought skew to 75.5 ps but failed flat timing by 23.7 ps on the reset into `u_slice2`, whose pin had moved 17 ps later, so slices within 20 ps are left alone.

Run clean-f791451, `make signoff` from a clean checkout with both (the clone was made at bc2615e and moved to f791451 before the top's ECO stage, the only stage that reads the file the two commits differ in), passes every `signoff` check at the top but `levels` and its die-area goal, and the project's flat timing (+9.9 ps at SS, hold +5.0 ps) and skew across the block (89.9 ps at SS). The slice's figures are release 1.0's again, to the digit. `signoff run --release` on this run's databases fails both levels on the same items as release 1.0 (the die-area goals, and `levels` at the top). The run is not a release, since its clone moved from bc2615e to f791451 during it, and no tag was made for it.

The benches and documents have moved on too:
- The slice bench measures enqueue latency from the first cycle of `desc_valid` (7 cycles to the write leaving the slice) and fails a write later than that; the specification and the plan now give their bound from the input (design review row 28, run bench-slice-1).
- The specification gives the cycle in which `sch_cmdN_ready` rises after a reset, and the top bench fails a rise one cycle early or late (design review row 29, run bench-top-1).
- A new check in the top bench's pool test catches one more mutant, 28 of 30 at the top (run bench-top-1).

Two earlier attempts came out worse:
- the enable muxes alone, without the slew limit (trial top-x4, flat -11.3 ps on 25 endpoints, most of them behind slow edges at the slice pins);
- with those, the slice's ECO keeping hold repair off the port nets of its two inputs with paths to outputs (run signoff-3025894: the slice 0.1 ps short at sign-off, and the top stopped at global route at -184.8 ps). That slice change is out of the flow again.

## From release 1.1 to release 1.2

Release 1.1 (run release-1.1) failed the release bars on the same items as release 1.2; its project checks read 94.09% and 91.01% of clock wire on the clock layers, flat timing +9.9 ps at SS with hold +5.0 ps, and skew across the block 89.9 ps at SS.
Two commits change the flow since it; the RTL, constraints and configuration are release 1.1's.

Commit d269d56 changes the ECO stage of both levels and the hand-off views: both now read the SDC after the parasitics.
The port budgets take as their reference the register whose clock arrives nearest the mean, chosen as the SDC is read. Read before sign-off's parasitics, the SDC made the ECO choose a register 12.2 ps earlier than sign-off's, so its timer read the slice's link return paths at +14.9 ps where sign-off read +2.6 ps, and neither its repair nor its SLVT swap took them.
In trial slice-x1 (the slice's ECO and sign-off with this change, on release 1.1's final database), sign-off reads the slice at +11.9 ps of setup at SS and +8.2 ps of hold at FF. Every other figure of the slice is within 0.2 ps or 0.2% of release 1.1's, except clock wire on the clock layers (93.94% against 94.09%).
The top's stages on that slice's views ran to the final database (trial top-x10): setup at the final stage's own extraction is +0.7 ps against release 1.1's -23.3 ps, but the tree spreads the `clk` registers over 130 ps at SS against 87 ps.
The top's ECO and sign-off on those views (trial top-x11) then failed sign-off on one pin: the input of `sch_ntf3_data[7]`'s port buffer reached 385 ps at SS against 320. The ECO routes every signal wire again, and that net, 161 um of M5 from a BUFx2, went from 24.2 to 37.3 fF as its neighbours changed, past the 20% margin of the ECO's design repair.
Commit 837050e adds a third session to the ECO stage, `flow/eco_fix.tcl`, which judges slew and capacitance on the ECO's own extraction, and where a pin is over its limit repairs it and routes again. Run by hand in trial top-x11, and under make in run release-1.2, it buffered 4 nets, and the top's sign-off is OPEN on `levels` and its die-area goal alone: setup +25.1 ps, hold +2.2 ps, flat timing +6.9 ps and +2.2 ps, skew across the block 85.8 ps at SS. Its detailed router does not keep the other wires as they are, though, and clock wire on the top's clock layers fell to 86.62% (91.51% on the final database, 89.67% on the ECO's, where one register's delay buffer turned a leaf net with 121.8 um of M2 and M3 into a tree net; 91.01% in release 1.1).
Run clean-c1c80eb, `make signoff` from a clean checkout of c1c80eb, rebuilt the slice of trial slice-x1 and the top's final database of trial top-x10 byte for byte, with the slice's sign-off OPEN on its die-area goal alone, and was stopped before the top's ECO.
Run clean-f2cc91d, started for an earlier guess at the cause (via resistances in the ECO's extraction, which the database already had), repeated release 1.1 to the digit through the slice's sign-off and was stopped in the top's route stage.
Run release-1.2 then ran the whole flow at 3df6ec5, whose flow is 837050e's: the final and ECO databases of both levels equal those of the trials (slice-x1 and slice-x2 for the slice, top-x10 and top-x11 for the top, `cmp`), and so do the figures below.

## Targets and results

Figures name the run that made them (records in `runs/`). Runs `ci-*` come from a clean checkout of the commit named, and the others from the working tree at the commits their records name.
The slice's layout figures come from run layout-ef432c7, on main's RTL at commit 46f7372 (its slice layout is run clean-d42c2fb's, and run layout-5fee292 gave it again), and the top's from run release-1.2 at commit 3df6ec5 (equal to trial top-x11), since main's top is not signed off yet (runs layout-f64aa30, layout-5fee292, layout-2921f57 and layout-6ce2f39); each row names its runs. The bench figures come from runs ci-094c0b1 (main's RTL with the held writes), ci-a581eef and ci-46f7372, ci-ea7ab65, table-fillers, bench-slice-1, bench-top-1, bench-top-2, bench-tags and wait-mend. Clean CI dry runs passed 11 of 11 at f608d6c, beside the release run (run ci-f608d6c), at 9858d4e, alone, in about 710 s (run ci-9858d4e), at 6bedef7 in about 650 s (run ci-6bedef7), at 21ef495 in 670 s (run ci-21ef495), at d269d56 in 1067 s beside a flow run (run ci-d269d56), and at 296f6d1, with the ECO's repair session in the make file, in 1083 s beside a flow run (run ci-296f6d1, which also records a pass at 543d59f in 1093 s), at de6bd2e, after release 1.2's records, in 874 s alone (run ci-de6bd2e), at a581eef and 739001b, on main's mended RTL, in 1122 and 1314 s beside a flow run (runs ci-a581eef and ci-739001b), at 46f7372 in 2112 s at low priority beside the top's ECO (run ci-46f7372), at 3793fbf (run ci-3793fbf), 12 of 12, with the unit benches, at 094c0b1 in 1908 s beside the top's ECO (run ci-094c0b1), 12 of 12 at 736870f in 1734 s alone (run ci-736870f), 12 of 12 at 2921f57, with the crossbar's write-wait mend, in 2164 s beside two layout runs (run ci-2921f57), 12 of 12 at 5f4b4d3 in 2175 s beside two layout runs (run ci-5f4b4d3), and 12 of 12 at 95cfe15, whose RTL is main's, in 1725 s beside tree stages of the top and the slice (run ci-95cfe15, in the record of run xbar-timing).

| target | limit | measured | run |
|---|---|---|---|
| throughput per slice | at least 295 Mcells/s | 295.01 Mcells/s (workload and one-cell flows); on main's RTL also with each buffer in any bank, 1.0000 cells a slot in every window of 6,000 cycles, 295.01 Mcells/s (0.9985 to 0.9995 cells a slot, 294.57 Mcells/s, on release 1.2's RTL), and with short queues of two flows a port, one descriptor and one cell a slot in each of 30 windows of 2,000 slots (295.01 Mcells/s). With two to four flows a port and every buffer from any bank, one descriptor and one cell a slot in each of 48,000 windows of 2,000 slots (295.01 Mcells/s; 6 of 24,000 windows short, worst 294.72 Mcells/s, before the crossbar mend, run bench-wait-slots; the same on the restructured crossbar of commit 542919d, run xbar-timing) | ci-ea7ab65, ci-a581eef, ci-094c0b1, wait-mend, xbar-timing |
| enqueue latency, acceptance to link write leaving the slice | at most 8 cycles (10 from the slice input, committed) | 5 cycles from acceptance, 7 from the first cycle of `desc_valid` to the write leaving the slice (8 to its commit by the plan) | bench-slice-1, `dqm_slice_tb +test=hazards` |
| core clock, 885 MHz, setup at SS with OCV and 34 ps | slack at least 0 | slice +11.4 ps on main's RTL (`u_context_update.newer_over` to a context entry register; +11.9 ps in release 1.2); top +25.1 ps in release 1.2 (`u_slice0` to a write queue entry of the crossbar) through the slice's views | layout-ef432c7 (slice), release-1.2 (top) |
| scheduler clock, 800 MHz, setup with 38 ps | slack at least 0 | top met, above the block's worst of +25.1 ps | release-1.2 |
| hold at SS, TT and FF, 8 ps | slack at least 0 | slice +8.5 ps at FF on main's RTL (between two context entry registers; +8.2 ps in release 1.2); top +2.2 ps at TT in release 1.2 (the scan input of a pointer synchroniser of `g_lane[3].u_command_fifo`, whose clock the ECO delays) | layout-ef432c7 (slice), release-1.2 (top) |
| partition utilisation | 52% of the area macros leave free | 55.5% routed on main's RTL (49.8% placed; 53.5% in release 1.2, whose slice kept the rows that main's cuts out) | layout-ef432c7 |
| outlines (goals at RTL freeze) | slice at most 13,380 um2, top at most 108,600 um2 | slice 131.760 x 111.840 um, 14,736 um2; top 281.088 x 421.632 um, 118,515 um2 (one site column wider than release 1.2's, which were 14,712 and 118,193 um2) | layout-ef432c7 |
| top outline | 3:2, channels at most 12 um | 3:2, channels 11.83 to 12.00 um | layout-ef432c7 |
| SLVT share | at most 28% at each level | slice 1.69% on main's RTL; top 2.80% in release 1.2 | layout-ef432c7 (slice), release-1.2 (top) |
| skew | 80 ps in a slice, 100 ps across the block | slice 62.7 ps (SS), 51.8 (TT), 46.0 (FF) by the project's check, 59.6 ps by `signoff`, on main's RTL; across the block 85.8 ps (SS), 66.0 (TT), 63.6 (FF) by the project's check in release 1.2 | layout-ef432c7 (slice), release-1.2 (block) |
| port-register skew | 5% of the period (56.5 ps) | slice 36.6 ps on main's RTL; top 25.1 ps in release 1.2, at SS | layout-ef432c7 (slice), release-1.2 (top) |
| idle standard-cell power | at most 15% of full load | 4.3% (1.567 of 36.523 mW of standard-cell power, SRAMs left out; 4.1% in release 1.1) | release-1.2 |
| static IR drop | 3% (0.75% slice, 2.25% top) | slice 0.293% on main's RTL; top 1.645% in release 1.2, worst over the slices | layout-ef432c7 (slice), release-1.2 (top) |
| power at the bench's load, TT | | slice 27.35 mW on main's RTL; block 147.06 mW in release 1.2, each slice counted with its own run's figure | layout-ef432c7 (slice), release-1.2 (block) |
| clock wire above the leaf stage on its layers | 100% | slice 94.65% on M5 and M6 on main's RTL, pin access inside the footprints left out (93.94% in release 1.2); top 86.62% on M6 and M7 in release 1.2 | layout-ef432c7 (slice), release-1.2 (top) |
| reserved tracks, one in four (M6 in the slice, M7 at the top) | no signal wire on any; every reserved M7 track open at the top (1,098 on main's die), at least 66 M6 tracks in the slice | slice 374 of 437 open on main's RTL, no signal wire on them; top 885 of 1,097 open in release 1.2, the other 212 under its 0.544 um M7 straps. The flow's 0.032 um M7 straps leave 1,098 of 1,098 open at the top's power grid stage on main's die (run clean-d42c2fb), and on main's routed ECO databases, with no supply or signal metal on them (runs layout-07d80ab and layout-f64aa30, neither signed off) | layout-ef432c7 (slice), release-1.2, clean-d42c2fb, layout-07d80ab, layout-f64aa30 (top) |
| DRC, LVS | no class beyond a stock block's | pass and pass at both levels; the slice on main's RTL too | release-1.2, layout-ef432c7 (slice) |
| slew and capacitance | Liberty's limits | pass at both levels, the slice on main's RTL too; top worst 284.0 ps at SS against 320 in release 1.2, after the ECO's repair session buffered 4 nets | release-1.2, layout-ef432c7 (slice) |
| scan | chains of about 500 flops, shift passes | slice 8 chains of up to 576 flops (600 allowed, design review row 26), shift passes on every chain, on main's RTL; top 40 of 40 chains shift in release 1.2, with the slices' chains as netlists | layout-ef432c7 (slice), release-1.2 (top) |
| mutants caught | 85% of 30, 70% of 20 in control | slice 27 of 30 and 18 of 20; top 28 of 30 and 19 of 20, on main's RTL and benches | ci-a581eef, bench-top-2, layout-ef432c7 (slice), bench-tags |
| RTL coverage of the slice bench | 90% of lines and of branches | 100% of lines, 99.7% of branches | ci-a581eef, ci-46f7372, bench-tags |
| RTL coverage, top bench | 90% of lines and of branches | 100% of lines, 99.1% of branches, slice modules included (98.8% in run ci-46f7372, 99.0% in release 1.2) | bench-tags, ci-46f7372 |
| gate-level simulation | every run from three random starts and all ones | slice 24 of 24 on main's ECO netlist; top 24 of 24 on release 1.2's | layout-ef432c7 (slice), release-1.2 (top) |
| cells | about 26,000 a slice, 17,000 top (the locked figures are a ceiling at twice these) | slice 31,129 routed (26,475 synthesized) on main's RTL; top 22,762 routed (17,020 synthesized) in release 1.2, and 29,416 synthesized and 32,923 placed on main's RTL (29,062 and 33,282 before the crossbar restructure, run layout-2921f57) | layout-ef432c7 (slice), release-1.2 and layout-6ce2f39 (top) |
| flat timing of the whole block | slack at least 0 | passes: +6.9 ps at SS, hold +2.2 ps, both modes at every corner (+9.9 ps and +5.0 ps in release 1.1, -3.1 ps in run release-1.0, -23.7 ps in trial top-x8) | release-1.2 |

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
- The routing-rules check counts pin access by cell footprint and fails on a planted tree net on M4, a signal on a reserved track and a supply strap on a reserved track (`tests/cases/routing_rules_bad_inputs.sh`).
- The top meets setup after routing on the new RTL, by its final stage's own extraction (run top-r5, +1.4 ps, from -172.8 ps after the tree in top-g4). Three changes did it: each bank arbiter keeps its rotation as a registered precedence between slices, two gate levels from bid to grant, with grants equal to the pointer form's in a bounded proof of 20 cycles from reset (94b6a82); the slice's link requests are held to 740 ps outside it, derived in the plan from the top's tree stage (67a49fd); and the top's tree clocks the registers inside the slices with its own, which also removed the hold buffers that overflowed global route beside slice2 (18279a2, runs top-r4 and top-g6).
- The slice's ECO keeps hold repair off the nets that its input ports drive to several loads, and gives a hold miss whose net is shared with a setup-critical pin a buffer of its own (runs slice-e5 and slice-e6). Hold at the slice fell from -35.7 to -2.2 ps and setup from -23.4 to -5.4 ps.
- The route stage stands when its session ends non-zero after writing the database, which it did after the slice's detailed route in slice-r5 and slice-r6.
- The slice passes every `signoff` check on its ECO database (run slice-e8): setup +13.1 ps and hold +8.3 ps at every corner in both modes, after three changes. The link return valid and id are held to 400 ps outside the slice, since both leave crossbar registers, where the link data's 880 ps had squeezed setup and hold of `lnk_rd_id` together (85daee6). The ECO repairs setup to 15 ps on sign-off's parasitics. After its reroute it swaps the logic cells of paths within 10 ps to their SLVT cells of the same footprint, which needs no new wire (bd61125), and three outputs that sign-off still found short were patched so by hand (`flow/vt_patch.tcl`).
- The top meets setup and hold at sign-off in every mode and corner (runs top-s5 and top-e1), and its static IR drop now passes: the one row whose VSS rail pdngen left unfed below the north slices is cut out of the rows (0627869, run top-s5 read 3.26% there).
- The top is built on an abstract whose LEF is the hand-off LEF of the slice (9f4a3c0), and the hand-off LEFs show supply pins on the top supply layer alone (a16893e).
- The top has an ECO stage on sign-off's parasitics, with slew repair and delay buffers for early port registers (run top-e1), and hand-off views: GDS, LEF with the reserved M7 tracks open, Liberty at SS, TT and FF each from a session of its own, SPEF per corner, the netlist and the SDC of each mode (written by hand with `flow/views.tcl` from run top-e1, and by `make views-dqm` in run clean-1b9c679).
- `make signoff` runs through from a clean checkout with no by-hand step (run clean-1b9c679, about two and a half hours of stages on 14 threads, with the slice's sign-off beside the top's build): both levels end SIGNOFF OPEN on their die-area goals alone. On the way it showed and fixed three faults of the ECO stage: the SLVT swap's two path searches (the second freed the first's paths and crashed the stage), the database written after `extract_parasitics`, which drops the router's patches (routing, DRC and LVS then failed at sign-off), and a sign-off extraction that reran on every make and, through the date in its SPEF, forced the ECO to run again.
- The top's slew (no pin over 320 ps; worst 286.1 ps) and port-register skew (23.2 ps at SS) pass: the ECO's design repair takes placement estimates for the nets it changes and sign-off's parasitics for the rest (4fe87fe), and its port-register search follows the netlist (dc31ea2).
- Skew across the block passes: 91.9 ps at SS, 82.9 at TT and 77.5 at FF against 100 (144.5 ps in run top-e1), once the top's ECO delays the earliest slice's clock pin and the top's registers that lead the top's mean (4fe87fe).
- The ECO's SLVT swap takes the paths to output ports within 25 ps, which replaces the by-hand `flow/vt_patch.tcl` of run slice-e8. That script stays in the tree, outside the build and CI, and runs at commit 9dc7d57, on run slice-e8's ECO database.
- The top's ECO repairs every setup check at a slice's clock pin with 60 ps more uncertainty than sign-off, for what the slice's timing views leave out (input slew and the derate), and without buffer removal (9d62f80, trial top-x2). Flat timing at SS went from -49.9 ps on 40 or more endpoints (run clean-1b9c679) to -3.1 ps on one (run release-1.0), with sign-off still passing setup (+16.2 ps) and hold (+5.0 ps).
- Release 1.0: `make signoff` from a clean checkout of 9d62f80, tagged `v1.0`, and `signoff run --release` at both levels (run release-1.0). The release bars fail at both levels on the die-area goals and, at the top, on `levels`, which follows the slice.
- Flat timing of the whole block passes, +3.7 ps at SS with hold +5.1 ps (trial top-x6), once the top's stages keep the edges at the slice pins under 100 ps and the top's gates no longer take enables from the slices' outputs (commit 6bedef7, design review row 31). Trials top-x2 to top-x5 and run signoff-3025894 record the attempts before it.
- Enqueue latency is specified and measured from the first cycle of `descN_valid`: at most 7 cycles to the write leaving the slice and 8 to its commit, inside the requirements' 10, and the slice bench fails a later write (design review row 28, run bench-slice-1; the check was seen to fail on a copy of the RTL with one more register on the write path).
- The specification gives the `sched_clk` edge at which `sch_cmdN_ready` rises after each reset, and the top bench checks it both after a reset and after a cycle without valid (design review row 29, run bench-top-1; seen to fail on a copy that opens the lane one cycle late).
- Design review rows 25, 26, 27 and 30 name the runs that cover them.
- Skew across the block passes again, 89.9 ps at SS, with flat timing at +9.9 ps, in run clean-f791451, `make signoff` from a clean checkout: the top's ECO times each delay chain ahead of a slice's clock pin (commit f791451), where whole 25 ps buffers had left `u_slice0` 15.4 ps late (trial top-x6, 104.2 ps) and rounding them had left 101.0 ps (trial top-x7).
- The ECO's timer agrees with sign-off on the slice's port paths (+13.6 against +11.9 ps in trial slice-x1, where it had read +14.9 against +2.6 ps), once the ECO reads its SDC after the parasitics (d269d56). The hand-off SDC of each mode now names sign-off's reference register.
- Release 1.2: `make signoff` from a clean checkout of 3df6ec5, tagged `v1.2`, with the ECO's post-route repair session under make at both levels, and `signoff run --release` at both levels (run release-1.2). The top's sign-off passes every check but `levels` and its die-area goal with no by-hand step, where trial top-x11 had needed the session run by hand. The release bars fail at both levels on the die-area goals and, at the top, on `levels`.

Open:
- The top's result moves by far more than a change is worth whenever its inputs move at all. With the slice's views moved by under 5 ps, the top's tree stage in run signoff-3025894 spread register arrivals over 497 to 715 ps at SS (509 to 622 in run release-1.0), and its route stage stopped at -184.8 ps on the link returns from bank 0 into `u_slice0`, where setup repair removed seven buffers from a 38.8 fF net with 335 ps of slew at the slice pin. Trial top-x1 showed the same buffer removal. Without removal the same stage reached -83.9 ps (trial top-x5, at global route), still beyond the 50 ps at which detailed routing starts, so the return paths from the banks to the slices need their own fix as well. That change is not in the flow; in trial top-x6 the route stage removed 22 buffers and still ended at +0.4 ps.
- The slice's views take every arc at an ideal input edge. The 100 ps limit at the slice pins keeps the top's edges near that, which brought flat timing from -3.1 to +3.7 ps (+9.9 ps in run clean-f791451, with the timed delay chains; +6.9 ps in run release-1.2), but sign-off through the views still reads paths across a slice a few picoseconds better than flat timing does.
- Trial top-x1 wrote the slice's timing views at 150 ps of input slew, with that slew as each slice input's limit: the top's ECO alone on such views took flat timing at SS from -49.9 to -14.2 ps, and its sign-off failed on 15 slice pins over the new limit (worst 340.5 ps on `u_slice1/lnk_ret_data[11]`). The full run of the top on those views then stopped at global route at -219.7 ps after repair, so that change is out of the flow again (the paths that stopped it are in the run's record).
- The die-area goals are missed: the seeded hash costs about 2,100 cells a slice, which the goal's outline did not count (design review row 27), and the top's west and east strips for the port buffers add width. These are the only items open at `signoff` in release 1.2 and in main's slice.
- Clock wire above the leaf stage lies 94.65% on the slice's clock layers on main's RTL (run layout-ef432c7; 93.94% in run release-1.2) and 86.62% on the top's (run release-1.2; 94.09% and 91.01% in run release-1.1), not 100%: via-stack legs beside the cells reached and short runs of the ECO's reroute below the clock-layer guides, and at the top a leaf-style net that the ECO's delay buffer turns into a tree net and the post-route repair session's reroute (rows `dqm_slice_clock_layers` and `dqm_clock_layers`).
- Release 1.2's hand-off LEF, the delivered top's, leaves 885 of the 1,097 reserved M7 tracks open, since its 0.544 um M7 straps cover 212, and the routing-rules check fails on its database (row `dqm_reserved_tracks`). The power grid stage now puts 0.032 um straps between the reserved tracks, and trial top-m1 found all 1,097 open at the power grid and placement stages with an estimated top drop of 1.03%. Runs clean-d42c2fb and layout-ef432c7 routed the top with them (1,098 of 1,098 open at the power grid stage on main's wider die), and run layout-ef432c7 took it through its ECO's first two sessions with no routing fault and read 1,098 of 1,098 open on its routed final database. No signed-off top, sign-off IR drop or hand-off LEF has been made with them yet. Sign-off's DRC of run layout-ef432c7 found `V7.M7.EN.1` markers where the thin straps ended at their last via; with the ends drawn on (commit 91ed02d) run layout-91ed02d passes DRC in the 250 windows it ran.
- The top bench does not see a write committed while a read bid of its own entry waits: with that wait taken out of the crossbar, all twelve runs pass. Only the crossbar's unit bench fails on it (403 wrong returns). `entry_write_owner` also passes a late write of an old holder that lands before any newer holder's write, and the unit benches run under Verilator only.
- A make run in which the slice's ECO stage writes its GDS again while its views stage stands leaves the hand-off GDS older than the one the slice's sign-off judged, and the top's `levels` check then fails (run layout-91ed02d). A clean `make signoff` writes both in one pass.
- A link write's wait at its bank still has no bound for every pattern of addresses: a bank that holds four writes commits none while reads that take bank data bid there in every cycle, and only a delay of reads, which the chase cannot take, would bound it (crossbar note, *Write wait*). With every buffer from any bank no window was short in run wait-mend, but `wait_burst` with three or four slots of every port in one bank, beyond what the requirements' spread of addresses gives, still leaves slices at 1,997 and 1,996 descriptors and cells in 2,000 slots (1,995 and 1,994 before the mend, run bench-wait-slots). The mend puts each slice's `lnk_rd_forwarded` into the crossbar's write grant, read requests and drains, and two more held writes a bank; a generic synthesis of the crossbar alone grows from 15,469 to 21,690 cells (run wait-mend), and the top's synthesis from 22,761 to 29,062 cells (run layout-2921f57; 29,416 with the restructure of commit 542919d, run xbar-timing).
- Main's top is not signed off. Run layout-6ce2f39 took it through routing and its ECO's first session (`runs/layout-6ce2f39.rst`): four `signoff` checks on that database pass but `slack`, which misses hold on one endpoint by 7.4 ps at SS, and the close-out session that repairs it had not finished at this commit. The last top to reach a full sign-off run, run layout-f64aa30's, failed on three faults of the flow, which commits 6d4fab9 (the close-out session's database written before extraction) and 5fee292 (the `clk` port's net and the port registers' delays) mend; the leaf edges of run layout-5fee292's south port registers are addressed by commit 9763835. Of the project's own top checks, only the routing rules and the four-state reset check ran on that database (all reserved M7 tracks open, clock wire 94.52% on its layers; 0 of 7 controls unknown); skew across the block, flat timing and scan shift have not run on a top since run layout-f64aa30, which failed skew across the block (104.7 ps at SS against 100) and flat timing (-8.5 ps). Until a top passes, the top's layout figures are release 1.2's, and the top's hand-off views with the new M7 straps, held writes and per-slice reset registers are not delivered.
- The tree stage at the top aims each link bank's clock at the slices' registers' mean less a lead of up to 60 ps, but its feed search does not hold that bound: in trial top-c6, the tree stage of run layout-6ce2f39, five banks end 72 to 101 ps before that mean (run xbar-timing). The plan derives the slices' 120 ps hold budget on the link returns from a bank clock at most 60 ps early; on that tree stage's estimates the slices' `lnk_ret_data` pins hold with 85.1 ps to spare at FF through the slices' timing views, and sign-off's hold check judges them on the routed top.
- The crossbar restructure (commit 542919d) was checked by the benches and mutants, not by a formal equivalence check: the free held entries and the return of a read that its slice replaces take other values by design, and no check with those masked was written.
- The synthesis stage's inputs name every RTL file of both levels, so a change to the top's RTL alone runs the slice's synthesis again. In run layout-2921f57 its netlist came out the same and no later slice stage ran again, which the stages' content hashes decide.
- Each port gate now takes a registered reset that samples a reset synchroniser's output, which falls between edges. A reset asserted close to an edge closes the port one edge later, as the interface says, and can leave that register metastable for part of the cycle, as `slice_reset_n` already could.
- The slice's descriptor room check counts a word that leaves the notification queue in the cycle of the check. After the lane has stalled, with a command pending, this gives up a descriptor slot now and then (816 to 822 descriptors in the `hazards` run's stall case of 4,000 cycles, against 832 to 836 for a check that subtracts that cycle's pop, which would put the `ntf_ready` pin into the check's logic).
- A queue of one or two cells whose tail is still to come back from a link read still writes the tail's entry, and its head can then leave a slot after that write. That needs the chase already behind, where the dequeue may wait anyway, and no run has shown it.
- The slice bench's result check takes tag 0 for any `DROP` or `OVER`, since a cell that follows a turned-away first cell finds no queue once the queue is released, which the bench may hear of later; only the last case of its `limits` run checks the queue's tag. Neither bench has a case for the queue's tag on the `DROP` that a broken queue gives a packet's first cell with a tag other than 0 (run bench-tags).
- The slice bench catches `lnk_rd_forwarded` stuck low but not stuck high; only the top bench's `ecc` run does. A check in the slice bench would fail on correct behaviour, since a forwarded write can later be cancelled.
- The routing-rules check asks the slice for at least 66 open reserved M6 tracks, the top's need over a west slice, not for every one: the slice's own straps take 63 of its 437.
- The overflow at the slices' west pins (runs top-g4 and top-r4) went away once the hold buffers did, but the west slices start 0.03 um into a global-route cell, whose pin cells inside the slice have no capacity, so crowding there can return.
- Slice mutants survive as in run layout-ef432c7 (27 of 30 and 18 of 20 caught), and three top mutants survive: 9, 24 and 96. Mutant 95 of run ci-f64aa30 (`entry_tag[i] == dequeue_tag` stuck at 0 in slice 1's `tag_in_flight`) is now caught by the `lost_in_flight` phase of the reuse run (run bench-top-2, 28 of 30 and 19 of 20; run wait-mend again, once that phase filled the four held writes of the mended crossbar). Runs bench-slice-1 and bench-top-1 give, for each, the reason that no input at the specified clocks shows it at the ports, or that the specification gives the signal no value there (`deq_bytes` and the link write fields while their valid is low). Mutant 9 at the top (`busy` of a notification ring stuck at 0) would show only with `sched_clk` below about 300 MHz.
- The seeds reset to 0, under which the hash is the earlier CRC, so the chip must write random seeds after each core reset (design review row 24).
- The SRAM wrappers' gates take the macro's own enable, not a register, with +17.9 ps of margin at the tree stage on the context write ports (design review row 30).
- The slice reissues a chase read from the link return pins through one to three gates, against the rule that returns are registered at once, because reissuing from the register cost 4 Mcells/s. It is the slice's worst setup path at sign-off (+2.6 ps in release 1.1, +11.9 ps in run release-1.2).
- The `table` run failed on some seeds outside those that the benches run (28, 33 and 35 were the top bench's), because a filler flow could reach the stash. Both benches now take only fillers with a row of their own, and seeds 1 to 400 of the slice bench and 1 to 150 of the top bench pass, while `signoff` still runs one seed of each (run table-fillers).
- In run release-1.0 the top's sign-off step ran twice: a by-hand `signoff run --release` of the slice, beside the top's build, had written its report under `build/signoff`, where the top's `levels` check read it as the slice's run and failed. With that report moved out, the step was run again as the step runner runs it (`make THREADS=8 signoff-dqm`), and its record stands. `make signoff` runs no `--release` itself, so a release run is made by hand with `--out` outside `build/signoff`.
- The ECO's repair after its reroute (`flow/eco_fix.tcl`) judges only slew and capacitance, not setup or hold, and its detailed router reroutes beyond the nets it changes: in trial top-x11 and run release-1.2 it buffered 4 nets at the top, its router's first pass over the whole top left 817 violations, and clock wire on the top's clock layers fell from 89.67% to 86.62%. Marking the other nets' wires FIXED did not stop it (trial top-x11). In the slice it finds nothing to repair (run release-1.2). In run layout-ef432c7 its detailed router stopped with DRT-1231 (a pin without access point) on registers far from any cell that it changed: reading the routed top back, its first pass finds about 1,200 violations, and ripping those up most likely reaches them. Freeing the named cell's nets and routing again, as commit 46f7372 does, met another register in the second attempt, so the session needs another way to route, such as every signal wire again on its guides as the ECO's first session does.
- Before that session, the ECO had no stage that repaired what sign-off found after its reroute. In trial top-x8 its detailed router reported no violation, yet sign-off found one M3 corner-to-corner spacing fault (also in the DRC deck, M3.S.6), and one port buffer's input reached 325.7 ps against the 320 ps slew limit, beyond the 20 ps margin of the ECO's design repair. Run clean-f791451 shows neither, but nothing in the flow would catch them before sign-off.
- At the flow of release 1.2 the top moved far again from release 1.1's, on the same RTL, with the slice's ECO alone changed beneath it: its tree spread the `clk` registers over 130 ps at SS, against 87 ps, and its hold margin at sign-off is +2.2 ps at TT against +5.0 ps, on a scan input whose capture register the ECO put behind three delay buffers (run release-1.2).

## Using it

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (11 to 15 minutes alone on the machine, runs ci-9858d4e, ci-6bedef7, ci-21ef495 and ci-de6bd2e, and 21 and 29 minutes alone at 6d4fab9 and 736870f, runs ci-f64aa30 and ci-736870f; 13 to 22 minutes beside a flow run, runs ci-f608d6c, ci-296f6d1 and ci-739001b, and 35 minutes at low priority beside a detailed route, run ci-46f7372): runs `make ci` (reference model, the unit benches, both testbenches with mutants and coverage under `signoff`, the slice flow through placement with its CI gate, the floorplan, Vt and X checks, and `signoff --early` at both levels) |
| `make bench-dqm_slice`, `make bench-dqm` | the testbenches under `signoff` |
| `make place-LEVEL`, `make groute-LEVEL`, `make final-LEVEL`, `make views-LEVEL` | the flow of a level (`dqm_slice` first, since the top reads its views) |
| `make signoff` | both levels to GDS, each level's ECO on sign-off's parasitics, the hand-off views, `signoff run` at each with `--record`, and the project's own checks; about three to five hours on 14 threads (177 minutes in run clean-f791451, 167 in run release-1.1, 286 in run release-1.2, whose slice detailed route took 2780 s against 1725 s in release 1.1), outside CI; it resumes from the stages whose inputs' content is unchanged |
| `make model` | the Murphi models (needs `rumur`, from Debian's package; outside CI) |
| `make wait-slots` | the top bench's lost-slot cases `wait_burst`, `wait_chase` and `wait_slots` at seeds 1 to 100 (run wait-mend took 23 minutes for seeds 1 to 200 with the build, on the shared machine; outside CI and `signoff`, whose bench has its twelve runs) |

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
