release-1.0: make signoff from a clean checkout of commit 9d62f80
=================================================================

The release run: ``make signoff`` once, to the end, in a clean clone of commit 9d62f80 under ``/var/cache``, with an empty build folder, on 14 threads (20:44 to 23:14).
Commit 9d62f80 is tagged ``v1.0``.
Its flow differs from that of run clean-1b9c679 in one file, ``flow/eco.tcl``: the top's ECO repairs every setup check at a slice's clock pin with 60 ps more uncertainty, and without buffer removal (trial top-x2).
The records, pictures and documents that carry its figures came in the commits after it, with the figures in the pending list's reasons; those commits change no RTL, constraint, flow or configuration file.

Two steps were taken by hand beside the run, and one step was run again:

* ``signoff run signoff/dqm_slice.toml --release -j 4 -D stage=7_eco``, once the slice's sign-off was recorded, beside the top's build. Its report went to ``build/signoff/release-dqm_slice``, where the top's sign-off step then read it as the slice's run (``levels``: ``build/signoff/release-dqm_slice/report.json says FAIL``), so that step ended SIGNOFF FAIL on ``levels``.
* The report was moved to ``build/release/dqm_slice``, outside ``build/signoff``, and the step was run again as the step runner runs it (``make THREADS=8 signoff-dqm``, 23:14 to 23:29). The record below is that second run's.
* ``signoff run signoff/dqm.toml --release -j 6 -D stage=7_eco --out build/release/dqm``, beside that step.

The stage lines and sign-off of each level below come from make's own steps; the project's checks of the top ran in the step runner before the second sign-off step, on the same databases.

Slice
-----

The slice's stages gave the same summary lines as in run clean-1b9c679, to the digit, since their inputs are those of commit 1b9c679 (the one flow change since, at 9d62f80, acts at the top alone)::

  place: 27050 cells and 3938 taps, 3903.5 um2 of cells; utilisation of the area left free by macros and halos 48.5%
  cts: clk worst setup slack 3.8 ps after repair; 0.04% SLVT
  groute: clk worst setup slack -223.2 ps; repaired: +0.5 ps
  route: 0 violations left by the detailed router; global route 64 s, repair 44 s, detailed route 1688 s (14 threads)
  final: clk worst setup slack -47.6 ps, TNS -6809.9 ps, 379 failing endpoints
  eco: 109 cells added or resized; 49 hold buffers; 31104 wires routed again; 0 violations left by the detailed router
  eco: 160 cells swapped to SLVT for setup; clk worst setup slack 14.9 ps; 1925 s
  (step eco-dqm_slice, with sign-off's extraction of the final database: 3977 s)

Sign-off of the ECO database (``make THREADS=4 signoff-dqm_slice``, 623 s, beside the top's build)::

  SIGNOFF OPEN dqm_slice (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, record

Setup +2.6 ps at SS (``lnk_ret_data[8]`` to ``u_link_chase.lnk_rd_addr[0]``), hold +8.1 ps at FF, 28.165 mW at the bench's load, 26,354 cells synthesized and 30,547 routed, as in run clean-1b9c679; ``runs/signoff.csv`` came out unchanged.
The step itself ends FAIL because the slice's own checks fail on clock wire off its layers (94.09% on M5 and M6, row ``dqm_slice_clock_layers``); skew (70.6, 60.7 and 55.2 ps at SS, TT and FF), scan shift (8 of 8 chains), X after reset (ready at cycle 273), SLVT (1.03%) and the floorplan check pass, and no signal wire lies on a reserved M6 track.

The release bars, ``signoff run signoff/dqm_slice.toml --release -j 4 -D stage=7_eco --out build/signoff/release-dqm_slice``::

  FAIL  goals        1 of 2 items passed
        fail die_area_um2: 14712 (at most 13380) [open: ...]
  SIGNOFF FAIL dqm_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

Under ``--release`` the pending row counts as a failure, and every other check passes, the record check among them.

Top
---

The top's stages up to the final database gave the same summary lines as in run clean-1b9c679; the ECO, with the margin, gave those of trial top-x2::

  place: 18697 cells and 16838 taps, 2830.2 um2 of cells; clk worst setup slack 0.3 ps
  cts: clk worst setup slack 0.0 ps after repair; 1.27% SLVT; tree 20 s, repair 83 s
  groute: clk worst setup slack -117.8 ps; repaired: +0.1 ps
  route: 0 violations left by the detailed router; global route 157 s, repair 60 s, detailed route 1416 s (14 threads)
  final: clk worst setup slack -22.4 ps, TNS -83.1 ps, 12 failing endpoints; sched_clk +136.2 ps
  eco: 2694 registers of the top, mean arrival 526.6 ps at SS, 141 delayed; 22 port registers of clk, mean 535.0 ps
  eco: 286 cells added or resized; 22672 wires routed again; 0 violations left by the detailed router
  eco: 4 cells swapped to SLVT; clk worst setup slack 6.8 ps with the slice margin in, sched_clk 132.6 ps; 1505 s
  (step eco-dqm, with sign-off's extraction of the final database: 3537 s)

Sign-off of the ECO database (``make THREADS=8 signoff-dqm``, second run, 881 s for the first)::

  SIGNOFF OPEN dqm (not signed off): 29 passed; open: levels, goals;
    not applicable: frozen, antenna, record

.. list-table::
   :header-rows: 1

   * - item
     - clean-1b9c679
     - release-1.0
   * - setup, worst of all modes and corners
     - +18.2 ps at SS (``desc1_valid`` to ``u_slice1/desc_valid``)
     - +16.2 ps at SS (``u_slice0/lnk_wr_valid`` to ``u_link_xbar.g_slice[1].u_write_queue.entry[2][33]``)
   * - hold
     - +5.4 ps at FF
     - +5.0 ps at FF (``g_lane[1].u_notify_fifo`` pointer synchroniser)
   * - worst slew at SS, against 320 ps
     - 286.1 ps
     - 286.0 ps (``output6355/A``)
   * - port-register skew, clock skew, clock slew (sign-off)
     - 23.2 ps, 47.5 ps, 39.6 ps
     - 22.4 ps, 47.9 ps, 39.7 ps
   * - IR drop, power at the bench's load (TT)
     - 1.64%, 146.73 mW
     - 1.64%, 146.73 mW
   * - cells, SLVT share
     - 21,959, 1.76%
     - 21,967, 1.90%
   * - coverage, mutants
     - 100% of lines, 98.8% of branches; 27 of 30, 18 of 20
     - the same

Levels stays open because the slice's run is open on its die-area goal, and goals on the top's own (118,193 um2 against 108,600).

The project's checks, side by side after the first sign-off step: X after reset (ready at cycle 282), scan shift on 40 of 40 chains (21,789 flops, longest 576), SLVT 1.90%, floorplan, idle power (3.8% of full load: 1.371 of 35.979 mW of standard-cell power) and skew across the block (92.6 ps at SS, 84.0 at TT and 78.4 at FF against 100) pass.
Clock wire above the leaf stage lies 91.15% on M6 and M7 (489.8 um elsewhere in 326 nets, most on M5 and M3), which fails (row ``dqm_clock_layers``); no signal wire lies on a reserved M7 track.
Flat timing of the whole block fails at SS by 3.1 ps on one endpoint, as in trial top-x2::

  mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
  func   SS           -3.1         -3.1       14.2          0.0
  func   TT          156.7          0.0        8.0          0.0
  func   FF          232.7          0.0        5.0          0.0
  shift  SS          677.8          0.0       27.0          0.0
  shift  TT          774.9          0.0       12.3          0.0
  shift  FF          826.4          0.0        5.0          0.0
  FAIL flat_timing dqm: func SS setup WNS -3.1 ps, hold WNS 14.2 ps, 242 s

The endpoint is the top's leaf clock gate ``_28818_`` of the read side of ``g_lane[2].u_command_fifo``, reached from ``u_reset_control.sched_ready`` through ``u_slice2``'s ``sched_ready`` input (a 135 ps hold buffer there) and one of its outputs; the ECO's margin acts only on setup checks at the slices' clock pins, not on paths that cross a slice.
The step runner's summary: ``8 passed, 4 failed`` (``signoff-dqm_slice`` and ``routing-rules-dqm`` on clock wire off its layers, ``flat-timing``, and ``signoff-dqm`` on the slice report above).

The release bars at the top (``--release``)::

  FAIL  levels       0 of 1 items passed
        fail dqm_slice: build/release/dqm_slice/report.json says FAIL
  FAIL  goals        1 of 2 items passed
        fail die_area_um2: 1.1819e+05 (at most 1.086e+05) [open: ...]
  PASS  record       21 of 21 items passed
  SIGNOFF FAIL dqm (not signed off): 30 passed; failed: levels, goals; not applicable: frozen, antenna

So neither level is signed off at release 1.0.
At both levels every check but the die-area goal passes the release bars, the record check included (``runs/signoff.csv`` as the sign-off steps of this run recorded it, which is the copy committed after the run), and the top fails ``levels`` because the slice's release run fails.

Against run clean-1b9c679, the slice's figures are equal and the top's differ only where the ECO's margin acts: flat timing at SS -3.1 ps (-49.9), sign-off setup +16.2 ps (+18.2) and hold +5.0 ps (+5.4), 21,967 cells (21,959), SLVT 1.90% (1.76%), skew across the block 92.6 ps at SS (91.9), clock wire on its layers 91.15% (91.34%).
These are the release's figures, and ``runs/signoff.csv``, the README and the integration notes take them.

The hand-off views of both levels are those that ``make views`` wrote in this run under ``build/views/``; none is committed.
