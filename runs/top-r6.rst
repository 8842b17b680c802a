top-r6: the top from its floorplan with the corrected abstract and cut rows
=========================================================================

The top's stages by hand from the floorplan to the final database with the flow of commit 7cee5dd (``LEVEL=dqm openroad -threads 4 -exit flow/STAGE.tcl``, detailed routing on 12 threads), on the abstract of the slice's ECO database of run slice-e6, written by the abstract stage with the hand-off views' LEF code (9f4a3c0).
The outline and the pins are those of run top-r5.

The power grid stage cut the one unfed row that run top-s5 found::

  pdn: row ROW_1115 unfed on its rail at y 304.560 from x 1.4 to 135.8 um, cut
  pdn: row ROW_1115 unfed on its rail at y 304.560 from x 141.2 to 279.9 um, cut

The tree stage hung the slices from the root net and delayed the top by three buffers ahead of the root buffer, on placement estimates::

  cts: slice registers at 599.2 ps on average at SS with a view insertion of 378.4 ps, the top's at 524.2 ps,
       3 buffers ahead of the root buffer, the top's now at 592.7 ps
  cts: clk 10 branches moved ahead of a delay buffer and 0 groups delayed, register arrivals at SS 498.6 to 647.5 ps

.. list-table::
   :header-rows: 1

   * - stage
     - top-r5
     - top-r6
   * - setup after the tree (clk, after repair)
     - -47.3 ps at global route (top-g6)
     - -4.3 ps
   * - global route, after repair
     - -47.3 ps, 0 overflow
     - +0.1 ps, 0 overflow
   * - detailed route
     - 0 violations, 6,190 s on 6 threads
     - 0 violations, 5,755 s on 12 threads beside the slice's ECO on 8
   * - final stage's extraction, clk
     - +1.4 ps
     - -19.2 ps on 3 endpoints
   * - final stage's extraction, sched_clk
     - +39.0 ps
     - +91.8 ps

The final database went on to the top's ECO stage (run top-e1) without a sign-off run of its own.
