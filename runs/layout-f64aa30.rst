layout-f64aa30: both levels from synthesis on a new machine, with per-slice reset registers at the top
======================================================================================================

``make THREADS=8 eco-signoff-dqm_slice`` (21:25 to 23:18 UTC), then ``make signoff`` (from 23:18), in ``/work/main`` with an empty build folder, at commit f64aa30 for every flow stage; the tree moved to later commits during the run, which changed only documents, run records and ``runs/wait-bound.patch``, which no stage reads.
The top's synthesis, floorplan, scan, power grid and feed points ran at f64aa30's RTL beside the slice's route (``make THREADS=4 feed-points``), and the feed points came out equal to the committed ones.

Slice
-----

The slice's RTL has not changed since run clean-d42c2fb, and its stages came out as that run's: the same synthesized netlist, ECO and figures.

::

  place: clk worst setup slack 2.9 ps, TNS 0.0 ps, 0 failing endpoints
  route: 0 violations left by the detailed router
  route: global route 93 s, repair 148 s, detailed route 2871 s
  eco: 121 cells added or resized
  eco: 31640 wires destroyed, routed again on their guides
  eco: 0 violations left by the detailed router
  eco: 317 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack 11.4 ps, TNS 0.0 ps, 0 failing endpoints
  SIGNOFF OPEN dqm_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Setup +11.4 ps at SS and hold +8.5 ps at FF, power 27.35 mW, DRC, LVS, gate-level simulation (24 of 24) and mutants pass.
Of the project's checks, skew (62.7, 51.8 and 46.0 ps), scan shift (8 of 8 chains), the four-state reset check, the Vt share and the floorplan pass, and the routing-rules check fails on clock wire alone (94.65%, row ``dqm_slice_clock_layers``; 374 of 437 reserved M6 tracks open).

RTL and synthesis of the top
----------------------------

Run layout-07d80ab missed sign-off on one path, ``u_reset_control.link_reset_n`` through ``u_slice3``'s ``desc_ready`` to ``desc3_ready``.
Synthesis had merged every slice's reset, the ``deq`` port gates and the link banks' reset into that one register, and every slice's ``sched_ready`` and the notify lanes' into another, since they load the same values.
Inside the slice ``desc_ready`` follows ``rst_n`` and ``sched_ready`` through gates, so both registers start output paths that cross a slice and return to the west edge.

Trials on the slice's tree-stage views (slice stages of this run copied to the trials' build folders) measured the cure at placement, where the port paths lead:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placement, worst ``clk`` setup
     - ``desc3_ready``
   * - top-t1
     - each slice's reset and port gates kept as registers of their own (commit 63eeb57)
     - -141.7 ps, 359 endpoints
     - -141.7 ps, from ``u_reset_control.sched_ready``, a 64 ps wire with a 253 ps edge at ``u_slice3/sched_ready``
   * - top-t2
     - a ``sched_ready`` register for each slice and its notify lane, and the link queues' reset gate
     - -44.3 ps, 113 endpoints
     - -44.3 ps, from ``sched_ready[3]``, still shared with the notify lane
   * - top-t3
     - the notify lanes on a register of their own (``lanes_ready``, commit aa85b0b)
     - -59.6 ps, 575 endpoints
     - -18.2 ps, the crossbar's held writes worst

The top synthesizes to 22,749 cells at f64aa30 by sign-off's count (22,656 at 07d80ab).
``flow/synth.tcl`` keeps the 19 registers apart and asserts their number.
The link queues' count reset, now a gate of its own (``dqm_reset_gate``), costs one AND2 on the count's path from the grants, which is among the worst after placement (-59.2 ps on ``g_slice[1].u_write_queue.count[2]``).

Top stages
----------

::

  floorplan: die 281.088 x 421.632 um, core 281.070 x 414.990 um
  place: clk worst setup slack -59.2 ps, TNS -15717.1 ps, 630 failing endpoints
  place: 25773 cells and 16850 taps, 3706.7 um2 of cells
  cts: clk 14 branches moved ahead of a delay buffer and 0 groups delayed, register arrivals at SS 573.4 to 691.4 ps
  cts: clk worst setup slack -41.9 ps, TNS -163.4 ps, 34 failing endpoints
  groute: clk worst setup slack -42.4 ps, TNS -4914.8 ps, 454 failing endpoints
  repaired: clk worst setup slack -0.1 ps, TNS -0.1 ps, 1 failing endpoints
  route: 0 violations left by the detailed router
  route: global route 71 s, repair 135 s, detailed route 2533 s
  final: clk worst setup slack -75.2 ps, TNS -4201.7 ps, 375 failing endpoints

After placement the worst endpoints were the crossbar's held writes (483 of the worst 600) and the link queues' counts, which now end in the reset gate.
After the tree ``desc1_ready`` was the only port path among the worst, at -10.6 ps, and ``desc3_ready`` met.
The final stage's worst were the registered held-write lookup (``bypass_data``, -75.2 ps), the held writes, and ``deq0``, ``deq2`` and ``desc1_ready`` outputs up to -30.4 ps, behind weak port buffers.

ECO
---

The ECO's first session (``flow/eco.tcl``) ran as at f64aa30::

  eco: 839 cells added or resized
  eco: 28768 wires destroyed, routed again on their guides
  eco: 0 violations left by the detailed router
  eco: 0 cells swapped to SLVT for setup, 381 taken back for hold
  eco: clk worst setup slack -36.9 ps, TNS -267.8 ps, 32 failing endpoints
  worst slack min -22.79

Its reroute left hold 22.8 ps short at SS (6.0 ps at TT, met at FF) on the scan inputs of ``g_lane[3].u_command_fifo.u_write_pointer_sync.sync_out[3]`` and ``[2]``, which its hold repair had met on placement estimates.
The Vt swap then found hold below zero after its 381 swaps and took every one back, although the miss had been there before them, so the session ended with setup short, by -58.0 ps on ``desc3_ready`` as read with the SDC ahead of the parasitics: ``u_reset_control.sched_ready[3]``, whose clock arrives at 668 ps at SS against the port reference of 580 ps, drives 18.3 fF to the slice pin.
Swapping again with the check corrected, on a copy of that database, took 411 cells to SLVT and ``desc3_ready`` to -1.4 ps with every other path met.

Commit 19b8bc1 corrects the check (swaps are taken back only when they made hold worse), and commits acb1bab and 1a06b1c add a fifth session to the ECO stage (``flow/eco_close.tcl``), which repairs slew, capacitance, setup and hold on the last extraction, routes every signal wire again when it changed a cell, and then runs the Vt swap.
In this run the ECO's repair session (``flow/eco_fix.tcl``, 7 pins over the slew limit) was stopped in its reroute, and the new session ran by hand on the first session's database at commit 1a06b1c, in place of both repair sessions, whose slew repair it includes.
``make`` at a later commit runs the whole ECO stage again, all five sessions, so it does not give this run's database byte for byte.

The close-out session (``7_eco_close.log``, 2824 s)::

  eco close: on the last extraction hold -22.8 ps, setup -38.1 ps
  eco close: on the last extraction: 7 pins over the slew limit, 0 over the capacitance limit
  eco close: 75 cells added or resized
  eco close: 156 nets changed, 30491 wires destroyed, routed again on their guides
  eco close: 0 violations left by the detailed router
  eco: 349 cells swapped to SLVT for setup, 0 taken back for hold
  eco close: after the close-out: 7 pins over the slew limit, 0 over the capacitance limit
  eco close: clk worst setup slack 1.8 ps, TNS 0.0 ps, 0 failing endpoints
  worst slack min 7.23

Its timer reads the SDC after the parasitics, as sign-off does, and there ``desc3_ready`` was -38.1 ps, not -58.0.
The seven pins over the 320 ps limit by its timer are clock pins at the root of the top's tree (``slice_clkbuf_0`` to ``_3``, ``root_delaybuf_0``, ``delaybuf_36_clk`` and the ``clk`` port, up to 417.7 ps), which design repair does not touch.

Sign-off and checks of the top
------------------------------

``make THREADS=8 signoff-dqm`` and the top's checks through the step runner (``scripts/ci_steps.sh`` on the steps of ``scripts/signoff_steps.txt`` from ``signoff-dqm`` on), 02:13 to 03:01, on the close-out database::

  FAIL  electrical   9 of 13 items passed
          fail slew/func/SS: 7 pins over; worst slice_clkbuf_1/A 0.4177 ns (at most 0.32), slice_clkbuf_3/A 0.4095 ns (at most 0.32)
  PASS  slack        39 of 39 items passed
  FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.070087 ns (at most 0.056495), u_reset_control.core_port_open[3]$_DFF_P_/CLK at 0.6339, mean 0.5639; 3 of 42 port registers over
          fail slew/func/TT: 184.97 ps (at most 60), u_reset_control.core_port_open[3]$_DFF_P_/CLK; 19 of 4065 pins over
  FAIL  lvs          6 of 7 items passed
          fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 74.676 187.497 um, on M2 at 70.674 256.923 um
  FAIL  routing      5 of 18 items passed
          fail rules/Min_Area/M2: 15941 in .../routing/violations.txt
          note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  drc          2 of 7 items passed
  SIGNOFF FAIL dqm (not signed off): 24 passed; failed: routing, drc, lvs, clocks, electrical; open: levels, goals; not applicable: frozen, antenna, record

Setup +1.8 ps and hold +7.2 ps at sign-off, both modes and every corner; power 155.01 mW at the bench's load; IR drop, equivalence, crossings and the bench pass.

* ``routing``, ``drc`` and ``lvs`` fail because the close-out session wrote its database a second time, after the Vt swap, which came after extraction; extraction drops the detailed router's patches. Commit 6d4fab9 lists the session's swaps for ``flow/eco_swap.tcl``, which applies them to the database written before extraction, as the ECO's first session already did.
* ``electrical`` fails on the top's clock root. The tree stage hangs each slice's clock buffer and the root delay buffer on the net that the root buffer reads, here the ``clk`` port's own net, so the port reaches six BUFx12 inputs up to 200 um away. Run layout-07d80ab passed with the same structure, so the margin was thin; the tree stage needs a buffer at the port.
* ``clocks`` fails on ``u_reset_control.core_port_open[3]``, one of the new per-slice port registers, which the ECO moved behind ``clock_delaybuf_24`` (a BUFx4 with ten sinks) when it delayed the top's early registers. The ECO's delays do not respect the port registers' 5% window.

.. list-table:: The project's checks on the top
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - PASS: 0 of 7 control outputs unknown (5 of 7 in run layout-07d80ab)
   * - scan shift
     - PASS: 40 of 40 chains, 22,477 flops, longest 576
   * - routing rules
     - FAIL on clock wire alone: 90.49% on M6 and M7 (row ``dqm_clock_layers``); 1,098 of 1,098 reserved M7 tracks open
   * - Vt share
     - PASS: SLVT 9.23%
   * - floorplan
     - PASS
   * - skew across the block
     - FAIL: 104.7 ps at SS against 100
   * - flat timing
     - FAIL: func SS setup -8.5 ps, hold +10.7 ps
   * - idle power
     - PASS: 4.6% (1.786 of 39.084 mW of standard-cell power)

The slice's and the top's rows that the sign-off steps wrote into ``runs/signoff.csv`` were not taken, since the top is not signed off.
No hand-off view of the top was taken from this run: ``make views-dqm`` wrote them from the close-out database, whose GDS lacks the router's patches.
Not run: ``signoff run --release`` at either level.
