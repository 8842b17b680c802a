top-g5: the top with the precedence arbiter and the slice's tighter link request budget
=====================================================================================

``ROUTE_STOP_AT_GROUTE=1 ROUTE_SETUP_LIMIT_PS=250 make THREADS=6 route-dqm`` at commit 94b6a82, on a slice abstract from the slice's tree stage of run slice-r6, so the slice's insertion delay is an estimate.
Two changes since run top-g4 aim at the link request path:

* Each bank arbiter keeps its rotation as a registered precedence between slices (94b6a82), so a grant is two gate levels behind the bids.
* The slice is held to 740 ps outside its pins on the link requests, from 560 (67a49fd).

.. list-table::
   :header-rows: 1

   * - stage
     - top-g4
     - top-g5
   * - placement, setup at SS (ideal clocks)
     - -63.7 ps, 728 endpoints
     - -43.8 ps, 2 endpoints, TNS -78.5 ps
   * - tree, register arrivals at SS
     - 478.4 to 585.6 ps
     - 515.9 to 569.2 ps
   * - tree, bank clock arrivals at SS
     - 406 to 547 ps
     - 452.8 to 501.8 ps
   * - tree, setup at SS after repair
     - -172.8 ps, 1,133 endpoints, TNS -129.0 ns
     - -0.2 ps, 2 endpoints
   * - global route overflow
     - 152
     - 0
   * - global route, setup at SS before and after repair
     - not reached
     - -36.0 ps (448 endpoints) and -10.8 ps (55 endpoints, TNS -217.7 ps)
   * - hold at global route, after repair
     - not reached
     - +10.0 ps
   * - SLVT share after the tree
     - 5.97%
     - 2.73%

The first attempt stopped after the repair at global route on ``DPL-0036``: two repair buffers on nets that cross a slice (``wire8935``, ``wire8947``) lay beyond the placer's stock reach of 500 sites and 100 rows.
The route stage now lets the top's placer reach half a slice (640789f), and the second attempt went through to the same figures.

The overflow at slice0's west pins in top-g4 is gone on the same floorplan: the descriptor port buffers and the hold buffers on their port nets now sit at the die edge (x 0.1 to 1.1 um), and no net runs into the pin gcells inside the slice.
We have not changed the floorplan for it, so the gcell alignment at slice0's west edge (the slice starts 0.03 um into a gcell) remains a risk for a later placement.

At global route the worst endpoints were the result ports (``deq0_addr[6]``, -15.6 ps, a path from slice0 across the top to the east edge), ``desc3_ready`` and one bank address bit (-0.2 ps), read by a separate session on the repaired database.
