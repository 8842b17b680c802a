place-355eae1: both levels placed on the final trial RTL
========================================================

``make place-dqm`` on a clean checkout of commit 355eae1, which places the slice, writes its abstract (clock arcs zeroed, so the slice clock is ideal at the top), then synthesizes, floorplans and places the top.

::

  dqm_slice  place: clk worst setup slack 2.1 ps, TNS 0.0 ps, 0 failing endpoints
  dqm_slice  place: 21781 cells and 3500 taps, 3033.4 um2 of cells
  dqm_slice  place: utilisation of the area left free by macros and halos 47.3%
  dqm_slice  place: utilisation counted with macros 65.1%
  dqm        place: clk worst setup slack 3.3 ps, TNS 0.0 ps, 0 failing endpoints
  dqm        place: sched_clk worst setup slack 178.5 ps, TNS 0.0 ps, 0 failing endpoints
  dqm        place: 15295 cells and 13334 taps, 2437.0 um2 of cells
  dqm        floorplan: channel u_slice0 to u_slice1  11.90 um
  dqm        floorplan: channel u_slice2 to band      11.87 um
  dqm        floorplan: channel g_bank[0] to g_bank[1]  12.00 um
  dqm        chain 38 sched_clk 338 ... chain 39 sched_clk 337

.. list-table::
   :header-rows: 1

   * - figure
     - top-p1
     - place-355eae1
   * - top setup WNS, ``clk``
     - +5.8 ps
     - +3.3 ps
   * - top setup WNS, ``sched_clk``
     - +210.3 ps
     - +178.5 ps
   * - top cells
     - 15,225
     - 15,295

* Both levels are within the 5% of the period (57 ps on ``clk``, 63 ps on ``sched_clk``) that the trial allows at placement, and meet setup outright, with no SLVT.
* The top's figure leaves out real slice clock latency and the paths inside the slices; flat timing across the hierarchy needs the routed slice.
* Pictures: ``runs/dqm_place.png`` and ``runs/dqm_slice_place.png``.
