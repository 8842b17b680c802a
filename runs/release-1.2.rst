release-1.2: make signoff from a clean checkout of commit 3df6ec5
=================================================================

The release run of release 1.2: ``make signoff`` once, to the end, in a clean clone of commit 3df6ec5 under ``/var/cache``, with an empty build folder, thread counts as ``scripts/signoff_steps.txt`` fixes them (04:29 to 09:15, 286 minutes, on a machine otherwise quiet but for the release runs below; release 1.1's run took 167 minutes, and the slice's detailed route alone took 2780 s here against 1725 s then).
Commit 3df6ec5 is tagged ``v1.2``.
Its RTL, constraints and configuration are those of release 1.1. Its flow is that of commit 837050e: the ECO stage reads its SDC after the parasitics (commit d269d56), and a third session of the ECO stage, ``flow/eco_fix.tcl``, repairs slew and capacitance on the ECO's own extraction (commit 837050e).
It is the first full ``make signoff`` at this flow; trials slice-x1, slice-x2, top-x10 and top-x11 and run clean-c1c80eb had run its parts.
The commits after 3df6ec5 add this record and the figures that come from it; they change no RTL, constraint, flow or configuration file.

Steps run by hand beside make, each with ``--out`` outside ``build/signoff``:

* ``signoff run signoff/dqm_slice.toml --release -j 4 -D stage=7_eco --out build/release/dqm_slice``, once the slice's sign-off step had ended, beside the top's build (06:43 to 06:59);
* ``signoff run signoff/dqm_slice.toml --only lock -D stage=7_eco --out build/release/dqm_slice-lock`` (07:01), see below;
* ``signoff run signoff/dqm.toml --release -j 6 -D stage=7_eco --out build/release/dqm``, beside the top's sign-off step (08:43 to 09:11).

The clone's parent folder held no copy of the locked limits, so ``lock`` was not applicable (signoff found no locked limits to compare) in the slice's sign-off step and in the slice's release run. A link to the locked limits was then put beside the clone, and ``lock`` alone passed for the slice (2 of 2) and, within their runs, at the top.
``runs/signoff.csv`` in the clone was given the slice's figures from the slice's sign-off step before the slice's release run, and the top's figures of trial top-x11 before the top's release run, since the record check compares the run with that file. Make's sign-off steps write their level's figures there too (``--record``): the slice's step had already written the same values, and the top's step, which ended after the top's release run had compared the file, wrote the same values again.

Slice
-----

The slice's final and ECO databases equal those of trial slice-x1 and run clean-c1c80eb byte for byte (``cmp`` on ``6_final.odb`` and ``7_eco.odb``)::

  place: 27050 cells and 3938 taps, 3903.5 um2 of cells; utilisation of the area left free by macros and halos 48.5%
  route: 0 violations left by the detailed router; global route 116 s, repair 117 s, detailed route 2780 s
  final: clk worst setup slack -47.6 ps, TNS -6809.9 ps, 379 failing endpoints
  eco: 106 cells added or resized; 31104 wires destroyed, routed again on their guides; 0 violations left by the detailed router
  eco: 152 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack 13.6 ps, TNS 0.0 ps, 0 failing endpoints; 3242 s
  eco fix: on the ECO's extraction: 0 pins over the slew limit, 0 over the capacitance limit
  eco fix: nothing to repair, build/dqm_slice/7_eco.odb left as it is
  (step eco-dqm_slice 6857 s)

Sign-off of the ECO database (``make THREADS=4 signoff-dqm_slice``)::

  SIGNOFF OPEN dqm_slice (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, antenna, rebuilt, levels, record

Setup +11.9 ps at SS, hold +8.2 ps, 28.163 mW at the bench's load, as in trial slice-x1.
The step ends FAIL on the slice's clock wire off its layers (``FAIL clock wire above the leaf stage 93.94% on M5-M6, 362.74 um elsewhere in 209 nets, most in delaynet_21_clk (45.94 um)``, row ``dqm_slice_clock_layers``); skew (70.7, 60.8 and 55.2 ps at SS, TT and FF), scan shift (8 of 8 chains, 4,605 flops), X after reset (ready at cycle 273), SLVT (1.01% of 30,542 cells) and the floorplan check (53.5% of the free area) pass, and no signal wire lies on a reserved M6 track.

The release bars of the slice::

  PASS  mutants      2 of 2 items passed
  FAIL  goals        1 of 2 items passed
        fail die_area_um2: 14712 (at most 13380) [open: ...]
  PASS  faults       1 of 1 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF FAIL dqm_slice (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels

  (lock alone:) PASS  lock         2 of 2 items passed

Under ``--release`` the pending die-area row counts as a failure; every other check that applies passes.

Top
---

The top's stages on the slice's ECO views match trial top-x10: ``6_final.odb`` equals that trial's and run clean-c1c80eb's (``cmp``)::

  cts: clk 1 branches moved ahead of a delay buffer and 12 groups delayed, register arrivals at SS 521.3 to 651.4 ps
  groute: clk worst setup slack -192.4 ps, TNS -1737.0 ps, 24 failing endpoints
  repaired: clk worst setup slack 0.3 ps, TNS 0.0 ps, 0 failing endpoints
  route: 0 violations left by the detailed router; global route 216 s, repair 120 s, detailed route 2644 s
  final: clk worst setup slack 0.7 ps, TNS 0.0 ps, 0 failing endpoints
  final: sched_clk worst setup slack 65.6 ps, TNS 0.0 ps, 0 failing endpoints

The ECO stage, its SLVT swap and its post-route repair session (``flow/eco_fix.tcl``), here under make for the first time at the top, give the lines of trial top-x11, and ``7_eco.odb`` equals that trial's repaired database (``cmp``)::

  eco: u_slice0 clock pin at 173.0 ps at SS, 32.2 ps before the latest slice's; behind 1 delay buffers (last BUFx3_ASAP7_75t_L) at +1.3 ps
  eco: u_slice2 clock pin at 184.1 ps at SS, 21.1 ps before the latest slice's; behind 1 delay buffers (last BUFx6f_ASAP7_75t_L) at +0.7 ps
  eco: 2694 registers of the top, mean arrival 566.0 ps at SS, 81 delayed
  eco: 351 cells added or resized; 23363 wires destroyed, routed again on their guides; 0 violations left by the detailed router
  eco: 170 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack -27.5 ps, TNS -27.5 ps, 1 failing endpoints   (with the 60 ps slice margin in)
  eco: sched_clk worst setup slack 73.9 ps; 2461 s
  eco fix: on the ECO's extraction: 1 pins over the slew limit, 0 over the capacitance limit
  eco fix: 4 cells added or resized; 8 nets routed again; 0 violations left by the detailed router
  eco fix: after the repair: 0 pins over the slew limit, 0 over the capacitance limit
  eco fix: clk worst setup slack 25.1 ps, TNS 0.0 ps, 0 failing endpoints; 2119 s
  (step eco-dqm 8275 s)

As in trial top-x11, the repair session's detailed router went over the whole top: its first pass left 817 violations, which three more passes took to 0.

Sign-off of that database (``make THREADS=8 signoff-dqm``, 1381 s)::

  PASS  lock         2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dqm (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, record

Setup +25.1 ps at SS (from ``u_slice0`` through the slice's views to ``u_link_xbar.g_slice[3].u_write_queue.entry[3][8]``), hold +2.2 ps at TT, 147.06 mW at the bench's load, IR drop 1.645%, port-register skew 25.1 ps, 22,762 cells placed; every figure of the run's report equals trial top-x11's but the RTL simulation's time.
The hold path is a scan input: ``u_link_xbar.g_slice[1].u_write_queue.entry[0][7]`` drives the scan input of ``g_lane[3].u_command_fifo.u_write_pointer_sync.first_stage[0]``, whose clock the ECO put behind three delay buffers (``skew_delaynet_11``, 12 registers that came 80.8 ps before the top's mean), with one hold buffer between them.
``levels`` stays open on the slice's die-area goal, ``goals`` on the top's own (118,192 um2 against 108,600).

The project's checks of the top, as ``scripts/signoff_steps.txt`` runs them::

  PASS x_after_reset dqm: 0 of 7 control outputs unknown after reset, ready at cycle 281, 17 s, slices as netlist
  PASS scan_shift dqm: 40 of 40 chains shift correctly, 21789 flops, longest 576, 84 s
  FAIL routing_rules dqm: clock wire above the leaf stage 86.62% on M6-M7 (5738.8 um), signal wire on reserved M7 tracks 0.00 um and 0 via boxes
    clock wire above the leaf stage by layer (um): M2 47.8, M3 276.6, M4 153.2, M5 290.1, M6 2525.8, M7 2445.4
    pin access inside the footprints of the cells reached, left out: 360.7 um
    clknet_2_1_0_g_bank\[0\].u_link_ram.clk_regs: 121.78 um off M6 and M7
  SLVT share 2.80% is within the limit of 28%
  floorplan check passed
  PASS skew dqm: SS 85.8, TT 66.0, FF 63.6 ps, limit 100 ps
  PASS idle_power dqm: idle standard-cell power 4.3% of full load (limit 15%), final.v with parasitics, 632 s
    load window: standard cells 36.523 mW; idle window: standard cells 1.567 mW (SRAMs left out)
  PASS flat_timing dqm: worst setup WNS 6.9 ps, worst hold WNS 2.2 ps over 6 mode and corner runs, 406 s

  failed steps: signoff-dqm_slice routing-rules-dqm
  10 passed, 2 failed

Both failed steps fail on clock wire off the clock layers alone (rows ``dqm_slice_clock_layers`` and ``dqm_clock_layers``), as in release 1.1; ``make signoff`` therefore ends with status 2 at 09:15.

The release bars at the top (08:43 to 09:11)::

  PASS  lock         2 of 2 items passed
  FAIL  levels       0 of 1 items passed
        fail dqm_slice: .../build/release/dqm_slice/report.json says FAIL
  FAIL  goals        1 of 2 items passed
        fail die_area_um2: 1.1819e+05 (at most 1.086e+05) [open: ...]
  PASS  record       21 of 21 items passed
  SIGNOFF FAIL dqm (not signed off): 30 passed; failed: levels, goals; not applicable: frozen, antenna

So neither level is signed off at release 1.2, on the same items as releases 1.0 and 1.1: the die-area goals (pending rows ``dqm_slice:goals:die_area_um2`` and ``dqm:goals:die_area_um2``) and, at the top, ``levels``, which follows the slice.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1
     - release-1.2
   * - slice sign-off setup at SS, hold at FF
     - +2.6 ps, +8.1 ps
     - +11.9 ps, +8.2 ps
   * - top sign-off setup at SS, hold
     - +16.1 ps, +5.0 ps (FF)
     - +25.1 ps, +2.2 ps (TT)
   * - flat timing, setup and hold
     - +9.9 and +5.0 ps
     - +6.9 and +2.2 ps
   * - skew across the block at SS, TT, FF
     - 89.9, 79.3, 72.7 ps
     - 85.8, 66.0, 63.6 ps
   * - clock wire on the clock layers, slice and top
     - 94.09%, 91.01%
     - 93.94%, 86.62%
   * - SLVT share, slice and top
     - 1.03%, 4.52%
     - 1.01%, 2.80%
   * - idle standard-cell power
     - 4.1%
     - 4.3%
   * - cells routed, slice and top
     - 30,547, 22,528
     - 30,542, 22,762

``runs/signoff.csv`` is the file as make's two sign-off steps wrote it (each writes its level's figures with ``--record``); it differs from release 1.1's in the slice's and the top's setup, hold, power, cell area and wire length rows.
The hand-off views of both levels are those that ``make views`` wrote in this run under ``build/views/``; none is committed.
Each corner's Liberty view carries its own corner's delays, one corner a session: the first clock-to-output arc of the slice's view (``cmd_ready``, at the smallest load) reads 655.4, 468.2 and 362.0 ps at SS, TT and FF, and the top's (``deq0_eop``) 934.1, 672.2 and 524.5 ps, so the fast views do not carry the slow clock-to-output.
