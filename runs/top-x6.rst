top-x6: a slew limit at the slice pins for the top's own stages, with the enable muxes
=====================================================================================

``make signoff`` in a clone of commit 994db8e with the two changes that commit 6bedef7 then took into the flow, run before that commit was made.
The clone's build folder held run release-1.0's slice databases, extraction and views, and trial top-x4's top databases.
Make judged the slice up to date by its inputs' content, wrote the slice's abstract again, and built the top from placement on, on 8 threads a stage.

The two changes:
- The slice's abstract, which the top's own stages read (not the hand-off views, which sign-off reads), gives every data input a ``max_transition`` of 100 ps.
  A by-hand OpenSTA session with the flat timing check's set-up on run release-1.0 had found 161 slice input pins over 100 ps at SS and up to 343 ps (``u_slice1/lnk_ret_data[0]``), and the slices' first cells behind them slowed far beyond the views' arcs, which are taken at an ideal edge: 135 ps in the hold buffer on ``sched_ready`` in run release-1.0, 176 ps in a BUFx2 on ``u_slice1/desc_valid`` in trial top-x4.
- The top's synthesis keeps enable muxes on the command FIFOs' read side and the bank arbiters' precedence registers, as in trial top-x4 (*Design review*, row 31).

::

  place: design repair 509, 358 and 81 slew violations, 1,283, 701 and 120 buffers
  cts: clk worst setup slack -45.5 ps after repair, 3.10% SLVT
  route: -78.2 -> +0.4 ps at global route (22 buffers removed); 0 violations after detailed routing
  final: clk worst setup slack -23.3 ps, 3 failing endpoints (release-1.0 -22.4 ps, 12)
  eco: sign-off parasitics -38.8 ps on 21 endpoints; -10.7 ps left with the slice margin in (u_slice2/rst_n)
  SIGNOFF OPEN dqm (not signed off): 29 passed; open: levels, goals

  mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
  func   SS            3.7          0.0       17.5          0.0
  func   TT          160.5          0.0        9.7          0.0
  func   FF          232.0          0.0        5.1          0.0
  shift  SS          745.8          0.0       28.3          0.0
  shift  TT          830.1          0.0       13.4          0.0
  shift  FF          871.5          0.0        5.1          0.0
  PASS flat_timing dqm: worst setup WNS 3.7 ps, worst hold WNS 5.1 ps over 6 mode and corner runs, 254 s

  FAIL skew dqm: SS clk 104.2 ps, limit 100 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - top-x6
   * - flat timing at SS, setup
     - -3.1 ps, one endpoint
     - +3.7 ps
   * - sign-off setup at SS, hold at FF
     - +16.2 ps, +5.0 ps
     - +11.2 ps, +5.1 ps
   * - skew across the block at SS, TT, FF (project's check)
     - 92.6, 84.0, 78.4 ps
     - 104.2, 78.3, 71.8 ps
   * - port-register skew, clock skew, clock slew (sign-off)
     - 22.4, 47.9, 39.7 ps
     - 24.6, 55.9, 43.4 ps
   * - worst slew
     - 286.0 ps
     - 289.7 ps (``output7983/A``)
   * - IR drop, power at the bench's load
     - 1.64%, 146.73 mW
     - 1.645%, 147.03 mW
   * - placed cells, SLVT share
     - 21,967, 1.90%
     - 22,531, 4.76%
   * - clock wire above the leaf stage on M6 and M7
     - 91.15%
     - 91.19%

Scan shift (40 of 40 chains), X after reset (ready at cycle 281), idle power (4.0% of full load: 1.478 of 36.508 mW of standard-cell power), the floorplan and the SLVT share pass.
The step runner's summary: ``9 passed, 3 failed`` (``signoff-dqm_slice`` and ``routing-rules-dqm`` on clock wire off its layers, and ``skew-dqm``), in 84 minutes on 8 threads a stage.
The sign-off steps' ``--record`` wrote ``runs/signoff.csv`` in the trial clone, and the committed copy is that file.
The slice's own run in this clone is release-1.0's slice again, SIGNOFF OPEN on its die-area goal, with clock wire on its layers at 94.09%.

Flat timing passes for the first time.
Skew across the block fails at SS, between ``u_slice1``'s registers at 501.1 ps and ``u_slice0``'s at 605.3 ps.
The ECO found ``u_slice0``'s clock pin 49.3 ps before the latest slice's and put two delay buffers ahead of it, and left ``u_slice1``'s, 18.3 ps early, as it was, since its rule acts from 20 ps, so ``u_slice0`` now comes last and ``u_slice1`` first.
The rule that places those buffers is in the ECO script, which the slice's ECO stage also reads, so a change to it reruns the slice's ECO as well, and there was no time for that in this session.
