top-x11: the top's ECO and sign-off on trial top-x10, and the post-route repair session
======================================================================================

In the clone of trials slice-x1 and top-x10 (commit c1c80eb, whose flow is that of d269d56), from top-x10's final database and slice-x1's slice:

#. ``make THREADS=8 eco-signoff-dqm`` (23:13 to 00:12): sign-off's extraction of 6_final, the top's ECO and its SLVT swap, as ``make signoff`` at c1c80eb runs them;
#. ``make THREADS=8 signoff-dqm`` on that ECO database (00:12 to 00:40);
#. ``flow/eco_fix.tcl``, the post-route repair session, by hand (``LEVEL=dqm openroad -threads 8 ... flow/eco_fix.tcl``, 00:52 to 01:38), on a copy of the ECO database kept aside;
#. ``make THREADS=8 signoff-dqm`` again, with the views (01:50 to 02:23), then the top's project checks as ``scripts/signoff_steps.txt`` runs them.

Steps 1 and 3 ran beside the slice's stages of run clean-c1c80eb, so their times are not those of a quiet machine.

ECO (step 1)
------------

::

  eco: u_slice0 clock pin at 173.0 ps at SS, 32.2 ps before the latest slice's; behind 1 delay buffers (last BUFx3_ASAP7_75t_L) at +1.3 ps
  eco: u_slice2 clock pin at 184.1 ps at SS, 21.1 ps before the latest slice's; behind 1 delay buffers (last BUFx6f_ASAP7_75t_L) at +0.7 ps
  eco: 2694 registers of the top, mean arrival 566.0 ps at SS, 81 delayed
  eco: 351 cells added or resized
  eco: 23363 wires destroyed, routed again on their guides
  eco: 0 violations left by the detailed router
  eco: 170 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack -27.5 ps, TNS -27.5 ps, 1 failing endpoints   (with the 60 ps slice margin in)
  eco: sched_clk worst setup slack 73.9 ps
  eco: 631 nets changed, 3520 s

Sign-off of that database (step 2)::

  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 1 pins over; worst output8065/A 0.385 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst output8065/A 0.3317 ns (at most 0.32)
  SIGNOFF FAIL dqm (not signed off): 27 passed; failed: electrical; open: levels, goals

Setup +25.1 ps at SS and hold +2.5 ps passed. ``output8065`` is the port buffer of ``sch_ntf3_data[7]``; its input comes from a BUFx2 that synthesis put after the notification FIFO's read register, 161 um away along M5.
The net's route is the same in 6_final and after the ECO (about 161 um on M5 either way), but the ECO routes every signal wire again, and the net's capacitance in sign-off's extraction went from 24.2 fF on 6_final to 37.3 fF after it: its neighbours changed.
The ECO's design repair had judged the net on 6_final's parasitics, within its 20% slew margin. The ECO's own extraction after its reroute (``build/dqm/7_eco.SS.spef``) also reads 37.3 fF and 385.02 ps, so the fault is visible inside the stage.
Swapping the BUFx2 to its SLVT cell of the same footprint, in a timer session, left 361.4 ps at SS, so the fix has to move wire.

Post-route repair (step 3)
--------------------------

``flow/eco_fix.tcl`` reads the ECO database with the ECO's own extraction, and with no pin over its slew or capacitance limit writes nothing. Here::

  eco fix: on the ECO's extraction: 1 pins over the slew limit, 0 over the capacitance limit
  [INFO RSZ-0034] Found 4 slew violations.            (repair_design at a 10% margin)
  [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
  eco fix: 4 cells added or resized
  eco fix: 8 nets routed again
  eco fix: 0 violations left by the detailed router
  eco fix: after the repair: 0 pins over the slew limit, 0 over the capacitance limit
  eco fix: clk worst setup slack 25.1 ps, TNS 0.0 ps, 0 failing endpoints
  eco fix: sched_clk worst setup slack 73.5 ps
  eco fix: 2752 s

Only 8 nets lost their wires, but the detailed router did not keep the other wires as they were: its first pass over the whole top took 19.5 minutes and left 817 violations, and three more passes took them to 0.
So the session moves wire beyond the nets that it changes, which shows in the clock layers below.
A second try of the session on the same ECO database (02:47 to 02:58, stopped in the router's second pass) first set every other routed net's wire type to FIXED, so that the router would keep them: the first pass again went over the whole top and again left 817 violations, so the router does not take that mark as a reason to keep a net, and the try's outputs were put back to the first try's.

Sign-off and the project's checks (step 4)
------------------------------------------

::

  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN dqm (not signed off): 28 passed; open: levels, goals; not applicable: lock, frozen, antenna, record

  PASS skew dqm: SS 85.8, TT 66.0, FF 63.6 ps, limit 100 ps
  PASS flat_timing dqm: worst setup WNS 6.9 ps, worst hold WNS 2.2 ps over 6 mode and corner runs, 699 s
  FAIL routing_rules dqm: clock wire above the leaf stage 86.62% on M6-M7 (5738.8 um), signal wire on reserved M7 tracks 0.00 um and 0 via boxes

Setup +25.1 ps at SS, hold +2.2 ps (TT), 147.06 mW at the bench's load, IR drop 1.645%, port-register skew 25.1 ps, 22,762 cells placed, router and DRC violations 0.
``levels`` stays open on the slice's die-area goal, ``goals`` on the top's own (118,192 um2 against 108,600), as in release 1.1.

Against release 1.1 (run release-1.1), on the same slice RTL and the same top RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1
     - top-x11
   * - sign-off setup at SS
     - +16.1 ps
     - +25.1 ps
   * - sign-off hold
     - +5.0 ps (FF)
     - +2.2 ps (TT)
   * - flat timing, setup and hold
     - +9.9 and +5.0 ps
     - +6.9 and +2.2 ps
   * - skew across the block at SS
     - 89.9 ps
     - 85.8 ps
   * - clock wire on M6 and M7
     - 91.01%
     - 86.62% (89.67% before the repair session)

The clock-layer figure fell twice (``scripts/check_routing_rules.py`` on the final database, the ECO database kept aside, and the repaired one):

* 6_final: 91.51%, 466.6 um off M6 and M7 in 264 nets, most in ``clknet_0__16000_`` (32.3 um).
* ECO database: 89.67%, 591.6 um in 284 nets, most in ``clknet_2_1_0_g_bank[0].u_link_ram.clk_regs`` (121.8 um). That net's wire is the same as on 6_final (104.6 um of M3, 16.8 um of M2, 88.9 um of M6, read from both DEF files), but on 6_final it also clocked one register, ``u_link_xbar.return_valid[3]``, so the check counted it as a leaf net. The ECO moved that register behind a delay buffer (``eco: 1 registers on clknet_2_1_0_... behind 1 delay buffers``), the net now reaches only buffers, and its leaf-style route counts as tree wire above the leaf stage.
* Repaired database: 86.62%, 767.6 um in 285 nets; the repair session's detailed router moved another 176 um of tree wire off the clock layers.

The other checks of the top on this database, as ``scripts/signoff_steps.txt`` runs them::

  PASS scan_shift dqm: 40 of 40 chains shift correctly, 21789 flops, longest 576, 100 s
  PASS x_after_reset dqm: 0 of 7 control outputs unknown after reset, ready at cycle 281, 20 s, slices as netlist
  PASS idle_power dqm: idle standard-cell power 4.3% of full load (limit 15%), final.v with parasitics, 753 s
  SLVT share 2.80% is within the limit of 28% (22,762 standard cells: LVT 16,387, RVT 5,738, SLVT 637)
  floorplan check passed

Not run: ``flow/eco_fix.tcl`` under make (the clone's make file predates it, so the session was run by hand with the same command line, and its 7_eco hash was left as the ECO wrote it), and the release bars.
