top-g4: the top with port buffers beside the slices, judged at global route
===========================================================================

``ROUTE_STOP_AT_GROUTE=1 ROUTE_SETUP_LIMIT_PS=250 make THREADS=6 route-dqm`` at commit 0169561, after the fixes of run top-g3: west and east strips a halo and six rows wide for the port buffers, and the height left over at 3:2 given to the north and south margins with no rows, since a thin band of rows there stopped pdngen on PDN-0179.
The slice abstract is still that of the slice's tree stage (run slice-r5), so the slice's insertion delay is an estimate.

The die is 280.704 x 421.056 um (118,193 um2), against 277.632 x 416.448 um in top-g3 and the goal of 108,600 um2.
The feed points were rebuilt for it (120 a rail).

.. list-table::
   :header-rows: 1

   * - stage
     - top-g3
     - top-g4
   * - placement, setup at SS (ideal clocks)
     - -69.2 ps, 870 endpoints
     - -63.7 ps, 728 endpoints
   * - tree, register arrivals at SS
     - 461.5 to 588.5 ps
     - 478.4 to 585.6 ps
   * - tree, setup at SS after repair
     - -148.7 ps, 1,118 endpoints
     - -172.8 ps, 1,133 endpoints, TNS -129.0 ns
   * - global route overflow
     - 46,822
     - 152
   * - SLVT share after the tree
     - 9.01%
     - 5.97%

The port nets no longer cross the slices.
What overflow is left lies in 86 gcells at slice0's west pins (x 2.85 to 4.56 um, y 359 to 366 um), on ``desc0_data`` nets between their buffers and the slice pins, where the pin gcells lie inside the slice and have no horizontal capacity.
The route stage stopped there on GRT-0116, as it does on any overflow.

The setup misses are those of top-g3: link requests from the slices through the crossbar's arbitration to the banks' ``addr_in`` and ``wd_in``, and the write-queue entries on the same paths.
Register arrivals at the top still spread by about 107 ps at SS after the balance, which moved 55 branches ahead of delay buffers and delayed none.

Not reached: repair at global route, detailed routing, the final stage, sign-off and the IR drop of the new grid.
