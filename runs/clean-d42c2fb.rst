clean-d42c2fb: the first layout of main's RTL after release 1.2
===============================================================

``make`` in a clean clone under ``/var/cache`` with an empty build folder, at 14 threads for the router as ``flow/flow.mk`` and ``scripts/signoff_steps.txt`` fix them, on a machine that also ran the testbenches and one CI dry run beside it.
The clone was made at 7ffa854, whose RTL is main's, and moved as the flow changed:

* at 7ffa854 the slice stopped in its power grid stage (below); the stage's fix was tried in the clone by hand, committed as 0d38461, and the clone moved there, and the slice was stopped again in placement when the top's grid moved to a file of its own;
* the slice, ``make THREADS=8 eco-signoff-dqm_slice``, at d42c2fb from its power grid stage on (22:21 to 23:59);
* the top's synthesis, floorplan, scan, power grid and feed points, ``make THREADS=4 feed-points``, at 0e29f3f, beside the slice's route (22:44 to 22:48);
* ``make signoff`` at 089001c, from 23:59 (the slice's stages up to date, the top's first stages up to date).

No RTL or constraint file changed after 7ffa854, and no file that the slice's stages read changed after d42c2fb, so the stages from the slice's power grid on ran once.
The moves brought in the top's new M7 straps (``flow/dqm.pdn.tcl``), the feed points written again for the new die, and documents.
The run is not a release: its clone moved during it.

Slice
-----

The slice is one site column wider than release 1.2's (131.760 by 111.840 um), since main's RTL synthesizes to 26,475 cells with 9 um2 more than release 1.2's.
Its first attempt at d42c2fb's parent failed the power grid stage (``[ERROR PSM-0069] Check connectivity failed on VSS``): the wider core moved the context pairs apart, and the two rows of 2.8 um between pairs 0 and 1 and between pairs 2 and 3, which hold only end caps, lost their VSS vias to pdngen (``PDN-0195``, 290 sites), so 516 end caps had no VSS.
Commit 0d38461 cuts out a row whose rail no via feeds, with its rails and its taps, and the stage passed (``pdn: 258 unfed rail stretches cut out of the rows``)::

  floorplan: die 131.760 x 111.840 um, core 129.600 x 109.620 um
  floorplan: utilisation of the area left free by macros and halos 51.5%
  place: 27294 cells and 3422 taps, 3926.3 um2 of cells
  place: utilisation of the area left free by macros and halos 49.8%
  cts: clk worst setup slack 0.1 ps, TNS 0.0 ps, 0 failing endpoints
  groute: clk worst setup slack -187.9 ps, TNS -98903.0 ps, 1033 failing endpoints
  repaired: clk worst setup slack 0.9 ps, TNS 0.0 ps, 0 failing endpoints
  route: 0 violations left by the detailed router
  route: global route 111 s, repair 122 s, detailed route 2635 s
  final: clk worst setup slack -52.8 ps, TNS -6942.9 ps, 378 failing endpoints
  eco: 121 cells added or resized
  eco: 31640 wires destroyed, routed again on their guides
  eco: 0 violations left by the detailed router
  eco: 317 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack 11.4 ps, TNS 0.0 ps, 0 failing endpoints
  eco fix: nothing to repair, build/dqm_slice/7_eco.odb left as it is

Sign-off of the ECO database (``make THREADS=4 signoff-dqm_slice``, the step runner's step)::

  SIGNOFF OPEN dqm_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
  figures: ... synth_cells=26475 die_area_um2=14736 ... power_mw=27.346 ... setup_slack_ns=0.011352 hold_slack_ns=0.008507

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2
     - this run
   * - setup at SS, hold
     - +11.9, +8.2 ps
     - +11.4, +8.5 ps
   * - die
     - 131.544 x 111.840 um, 14,712 um2
     - 131.760 x 111.840 um, 14,736 um2
   * - utilisation routed (the project's floorplan check)
     - 53.5%
     - 55.5%, since the cut rows leave less free area
   * - SLVT share
     - 1.01%
     - 1.69%
   * - IR drop
     - 0.360%
     - 0.293%
   * - power at the bench's load, TT
     - 28.16 mW
     - 27.35 mW
   * - skew, project's check (SS, TT, FF)
     - 70.7, 60.8, 55.2 ps
     - 62.7, 51.8, 46.0 ps
   * - clock wire above the leaf stage on M5 and M6
     - 93.94%
     - 94.65%
   * - reserved M6 tracks open
     - 374 of 437
     - 374 of 437, no signal wire on them

The step ends FAIL on the project's clock-layer figure alone (``FAIL clock wire above the leaf stage 94.65% on M5-M6, 314.26 um elsewhere in 262 nets, most in clknet_2_1_0_gated_clk_regs (22.49 um)``, row ``dqm_slice_clock_layers``). Scan shift (8 of 8 chains, 4,605 flops), X after reset (ready at cycle 273), the Vt share and the floorplan check pass.
The layout picture of the slice's ECO database is ``clean-d42c2fb_dqm_slice.png``.

The slice's release bars, run by hand beside the top's route (``signoff run signoff/dqm_slice.toml --release -j 4 -D stage=7_eco --out build/release/dqm_slice``, 00:18 to 00:38)::

  FAIL  goals        1 of 2 items passed, 0 s
        fail die_area_um2: 14736 (at most 13380) [open: ...]
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL dqm_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

Under ``--release`` the pending die-area row counts as a failure; every other check that applies passes, ``lock``, mutants (27 of 30 and 18 of 20) and gate-level simulation (24 of 24) among them.

Top
---

The top follows the slice's outline, so its die is 281.088 by 421.632 um (280.704 by 421.056 in release 1.2), and ``make feed-points`` wrote feed points that differ from the committed ones (its bump rows 0.288 um further north and one column 6 um east); they were committed (57e832c).
Its power grid has the 0.032 um M7 pairs between the reserved tracks (``flow/dqm.pdn.tcl``), and the routing-rules check on that stage's database counts 1,098 of 1,098 reserved M7 tracks open::

  floorplan: die 281.088 x 421.632 um, core 281.070 x 414.990 um
  place: clk worst setup slack 0.0 ps, TNS 0.0 ps, 0 failing endpoints
  place: 19431 cells and 16850 taps, 2891.4 um2 of cells
  cts: clk 9 branches moved ahead of a delay buffer and 0 groups delayed, register arrivals at SS 493.0 to 655.3 ps
  cts: clk worst setup slack -51.7 ps, TNS -119.1 ps, 6 failing endpoints
  groute: clk worst setup slack -59.1 ps, TNS -460.7 ps, 24 failing endpoints
  repaired: clk worst setup slack -13.0 ps, TNS -13.0 ps, 1 failing endpoints
  route: 7 violations left by the detailed router
  route: global route 57 s, repair 238 s, detailed route 2770 s
  final: clk worst setup slack -9.3 ps, TNS -15.0 ps, 2 failing endpoints
  final: sched_clk worst setup slack 78.3 ps, TNS 0.0 ps, 0 failing endpoints

The detailed router left seven faults, all on M4 at the east die edge between port pins and ``VSS`` (four spacing, three shorts; ``deq0_*``, ``deq2_*`` and ``deq_ecc_count``)::

  violation type: Metal Spacing
        srcs: net:deq2_addr[8] net:VSS
        bbox = (280.8800, 115.5720) - (280.9840, 115.5840) on Layer M4

On the wider die a ``VSS`` M5 strap of the top's cell grid stood at x = 280.872 to 280.992 um, 0.1 um inside the east edge, and its via stacks put M4 pads beside the east pins, which sit on M4 at x = 281.004 um.
In release 1.2's narrower die no strap came that close.
The ECO stage ran on sign-off's extraction of that final database, and its detailed router left the same seven faults::

  eco: u_slice0 clock pin at 153.6 ps at SS, 43.0 ps before the latest slice's; behind 1 delay buffers (last BUFx2_ASAP7_75t_L) at +1.4 ps
  eco: 2694 registers of the top, mean arrival 565.5 ps at SS, 132 delayed
  eco: 510 cells added or resized
  eco: 23007 wires destroyed, routed again on their guides
  eco: 7 violations left by the detailed router
  eco: 42 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack 0.1 ps, TNS 0.0 ps, 0 failing endpoints   (with the 60 ps slice margin in)
  eco: sched_clk worst setup slack 108.2 ps, TNS 0.0 ps, 0 failing endpoints
  eco: 955 nets changed, 3070 s
  eco fix: on the ECO's extraction: 1 pins over the slew limit, 0 over the capacitance limit
  eco fix: 5 cells added or resized

The run was stopped in the ECO's repair session, before the top's ECO database was written, so the top has no sign-off, views, flat timing or skew reading at main's RTL.
With seven routing faults left, its sign-off would have failed on them.

Commit 758f320 caps the top's regular M5 pairs 1 um short of the core's east edge; run by hand on this run's scan database, the power grid stage then ends its last M5 shape at x = 280.344 um with both grids connected. That change was made after this run's top had reached its ECO, and is not in this run.

The layout picture of the top's final database is ``clean-d42c2fb_dqm.png``.

What was not run: the top's sign-off, hand-off views, flat timing, skew across the block, idle power and the project's top checks, and ``signoff run --release`` at the top.
