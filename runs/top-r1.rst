top-r1: the top on the routed slice's views, through the tree and into repair at global route
============================================================================================

The top at commit 87d8f0a on the RTL of the freeze (762dfe8), with copies of the routed slice's views (the merged slice, die 127.008 by 104.800 um) read through ``SLICE_VIEWS``.
Floorplan, scan, power grid, placement and the clock tree ran as the flow has them.
The route stage was started twice and did not reach detailed routing before this pass ended, so the top has no routed database, GDS, views or sign-off run yet.

Tool lines::

  floorplan: die 268.416 x 402.624 um, core 266.220 x 400.410 um
  floorplan: 409 M6 tracks added over u_slice2 from 1.432 um, 8 nm off the grid
  floorplan: 196 port nets run straight to a slice pin and are kept from repair
  place: clk worst setup slack -42.2 ps, TNS -59.6 ps, 2 failing endpoints
  cts: clk worst setup slack -93.2 ps, TNS -606.2 ps, 40 failing endpoints
  cts: sched_clk worst setup slack 152.6 ps, TNS 0.0 ps, 0 failing endpoints
  cts: 13492 LVT, 5013 RVT, 598 SLVT cells, SLVT share 3.13%
  route: 346 leaf clock nets routed globally as signals
  Total          5903418        521958            8.84%             0 /  0 /  0
  groute: clk worst setup slack -127.6 ps, TNS -964.4 ps, 56 failing endpoints
  groute: sched_clk worst setup slack 156.1 ps, TNS 0.0 ps, 0 failing endpoints

* Global routing now converges with no overflow in 73 s (top-g2).
* The tree builder took the slices' insertion delay from their views: slice clock pins arrive at 293 to 328 ps at SS and the top's registers at 666 to 712 ps, against a slice insertion of about 390 ps.
* Repair at global route is the bottleneck.
  ``repair_timing -setup -repair_tns 100 -max_passes 50`` ran for 25 minutes on 60 endpoints (worst ``desc3_ready``, -119.7 ps) and was stopped.
  A run with the slice's final timing views and five passes reached -97.9 ps at global route, left 49 setup endpoints (``RSZ-0062``), and then found 862 hold endpoints to repair.
  The worst paths are the far-slice ports (``desc3_ready``, ``u_slice3/desc_valid``), which now run through the band channel and the channel between the south slices, about 150 um each way.
* The stage stops before detailed routing when setup at global route is more than 60 ps short, which this design is now.
  A copy of the stage with five setup passes and that limit lifted, run outside the flow to see how far the top gets, ended repair at ``repaired: clk worst setup slack -97.9 ps, TNS -305.4 ps, 10 failing endpoints`` and ``worst slack min -5.94``, found no antenna violation, and was stopped at the end of this pass in the detailed router's setup, after about 45 minutes.

Figures of this run that the project's own checks gave:

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - SLVT share (``flow/vt_share.py``)
     - ``4_cts.odb``
     - 3.13% of 19,103 cells (limit 28%)
   * - utilisation (``scripts/check_floorplan.py``)
     - ``4_cts.odb``
     - 13.6% of the area left free by macros, 78.5% counted with macros; floorplan check passed
   * - skew across the block, flat (``scripts/check_skew.tcl``)
     - ``4_cts.odb`` of the run before the channel blockages, top parasitics estimated from placement, slice's extracted SPEF
     - FAIL, 215.3 ps at SS, 191.5 ps at TT, 179.7 ps at FF (limit 100)

The skew run shows each slice's own spread as 85.8 ps, but the slices' earliest registers at 652.9 (``u_slice2``), 698.2, 747.4 and 782.4 ps (``u_slice3``), so most of the figure is the spread between slices.
The slice's timing view gives its clock pin a fixed insertion whatever the slew there, so the top's tree cannot see how a weak driver at one slice's pin slows that slice's whole tree.

Not run: detailed routing, final, GDS, views, sign-off, flat timing with extracted parasitics, the routing-rule check and the flat skew on a routed top.
