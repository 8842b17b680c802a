top-r5: the top routed on the new RTL
=====================================

The route stage by hand at commit 18279a2 (``LEVEL=dqm openroad -threads 6 -exit flow/route.tcl``) on the tree of run top-g6, then the final stage by hand (``flow/final.tcl``), on the slice abstract of run slice-r6's final stage.
The final stage merged the slice's ECO GDS of run slice-e6.
It is the first routed top on the RTL after the first full pass.

Global routing had no overflow, repair at global route left -47.3 ps on one endpoint, and the detailed router ended with no violation after 6,190 s on six threads (6,467 violations after the first pass, 918 after the second)::

  route: 0 violations left by the detailed router
  final: clk worst setup slack 1.4 ps, TNS 0.0 ps, 0 failing endpoints
  final: sched_clk worst setup slack 39.0 ps, TNS 0.0 ps, 0 failing endpoints

The final stage's own extraction reads +1.4 ps of setup on ``clk`` and +0.15 ps of hold, against -103.6 ps and -21.8 ps on the first full pass (run top-r2), with the slice abstract of its final stage, not of its ECO database.

.. list-table::
   :header-rows: 1

   * - item
     - top-r2 (RTL of 762dfe8)
     - top-r5
   * - setup at SS, ``clk``
     - -103.6 ps (sign-off)
     - +1.4 ps (final stage's extraction)
   * - hold
     - -21.8 ps at FF (sign-off)
     - +0.15 ps (final stage's extraction)
   * - router violations
     - 0
     - 0
   * - die
     - 269.2 x 403.8 um
     - 280.704 x 421.056 um

Not yet run on this database: ``signoff run`` (timing with sign-off's parasitics in both modes, IR drop on the new grid, DRC, LVS, electrical), the top's ECO, the hand-off views and the project's own checks (flat timing, skew across the block, idle power, clock layers, scan shift).
The top's other figures in the README therefore stay those of run top-r2 or of the trials, and are marked so.
