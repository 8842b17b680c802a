slice-r4: the slice rebuilt by make, with views that carry its parasitics
=========================================================================

Commit 16bd3d8 changed ``flow/route.tcl`` for the top, so ``make`` routed the slice again from its clock tree database on eight threads, as the content of the stage's inputs asks.
The result is the database of run slice-r3 byte for byte (``cmp`` of ``6_final.odb`` against the copy that slice-r3's sign-off judged), so the slice's flow repeats exactly at a fixed thread count::

  route: 0 violations left by the detailed router
  route: global route 78 s, repair 127 s, detailed route 2576 s

The final stage now reads its SPEF back before its report, which gives the figures that the earlier report lacked::

  final: clk worst setup slack -102.0 ps, TNS -8230.6 ps, 408 failing endpoints

The hand-off views were written again with the parasitics read back (commit d87a432), and now equal the abstract that the top reads: 257 to 403 ps of clock insertion at SS and 15.9 fF at the clock pin, where the views of slice-r3 gave 178 to 254 ps and 2.1 fF.

``signoff run signoff/dqm_slice.toml -j 8 --record`` then judged the final database in both modes:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, grid, crossings, equiv, bench, lvs, parasitics, corners, coverage, macros, routing, constrained, exceptions, sdc, power, gatesim (24 of 24), ir, drc, rtl, mutants, goals, faults
     - PASS
   * - slack
     - OPEN, setup -73.1 ps at SS on 380 endpoints, hold -14.8, -16.7 and -24.5 ps at SS, TT and FF on link returns
   * - clocks
     - OPEN, port-register skew 61.4 ps against 56.5 ps, clock slew 81.9 ps at TT on 15 pins
   * - electrical
     - OPEN, 40 pins over 320 ps at SS, worst 368.8 ps
   * - verdict
     - ``SIGNOFF OPEN dqm_slice (not signed off): 26 passed; open: slack, clocks, electrical``

The figures equal those of slice-r3, and ``runs/signoff.csv`` did not change.
The project's scan shift check, with its new register models, passes 8 of 8 chains on this database.
