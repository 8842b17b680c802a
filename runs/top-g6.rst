top-g6: the slices' registers clocked with the top's
===================================================

The tree stage and global route by hand at commit 18279a2 (``LEVEL=dqm openroad -threads 6 -exit flow/cts.tcl``, then ``flow/route.tcl`` with ``ROUTE_STOP_AT_GROUTE=1``), on the placement and slice views of run top-r4.

The tree stage now takes the slices' clock pins off before the tree builder runs, as it does for the SRAMs.
Each slice then gets a buffer at its clock pin, fed from the net that the root buffer reads, and the top's registers are delayed by a chain of buffers ahead of the root buffer until they meet the registers inside the slices, taken as the slice pin's arrival plus the view's insertion delay (``max_clock_tree_path``, 379.6 ps at SS)::

  cts: slice registers at 601.6 ps on average at SS with a view insertion of 379.6 ps, the top's at 528.8 ps,
       3 buffers ahead of the root buffer, the top's now at 597.3 ps

The banks are hung after the chain, with no lead at the top, since run top-r4 showed the request and the return of the link loop about equal with the banks clocked with the registers.

.. list-table::
   :header-rows: 1

   * - item
     - top-r4
     - top-g6
   * - slice clock pins at SS
     - 300.7 to 344.5 ps (tree builder)
     - about 222 ps on average (root net)
   * - top register arrivals at SS after the tree
     - 516 to 569 ps
     - 501.3 to 628.4 ps
   * - bank clock arrivals at SS
     - 569 to 618 ps
     - 537.8 to 622.0 ps
   * - setup after the tree's repair
     - +0.2 ps
     - +0.1 ps
   * - global route overflow
     - 173 (stopped)
     - 0
   * - setup at global route, before and after repair
     - not reached
     - -241.5 ps (73 endpoints), -47.3 ps (1 endpoint)
   * - hold at global route after repair
     - not reached
     - +10.0 ps
   * - SLVT share
     - 
     - 3.68%

The second balance, after the banks were hung, left the top's registers spread over 127 ps (501.3 to 628.4 ps), against 39 ps before the chain; the balance's two rounds there did not converge, and the cause is not yet traced.
The bank clocks spread over 84 ps, because each bank can only be fed from the few nets of the crossbar's gate.
In a separate session that routed the database again with other layer settings, the returns into slices 0 and 1 read up to -165 ps and the banks 6 and 7 were clocked 30 to 40 ps after the slices' registers, so the loop's balance is sensitive to where each bank lands.
The route stage started detailed routing on this database (run top-r5).
