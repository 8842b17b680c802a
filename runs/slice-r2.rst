slice-r2: the merged slice RTL routed, with the balanced tree
=============================================================

``make THREADS=8 views-dqm_slice`` on the RTL of f092ed7 (whole-packet drops and draining broken queues) with the flow of 3431a39: the context SRAM row against both core edges (95eaca7), port buffers at placement, leaf buffers moved to their registers and the tree balanced by leaf group (e72ca89).
Sign-off judged the final database with ``--only timing,layout`` (``build/signoff/dqm_slice-final``).

Tool lines::

  floorplan: die 127.008 x 104.800 um, core 124.848 x 102.600 um
  place: clk worst setup slack 9.2 ps, TNS 0.0 ps, 0 failing endpoints
  place: 22801 cells and 3774 taps, 3194.7 um2 of cells
  cts: 323 leaf buffers moved to the middle of their registers
  cts: clk 33 branches moved ahead of a delay buffer and 93 groups delayed, register arrivals at SS 349.0 to 393.0 ps
  cts: clk 1 branches moved ahead of a delay buffer and 28 groups delayed, register arrivals at SS 357.8 to 404.3 ps
  cts: clk worst setup slack -9.3 ps, TNS -25.2 ps, 5 failing endpoints
  repaired: clk worst setup slack -38.1 ps, TNS -389.8 ps, 28 failing endpoints
  route: 0 violations left by the detailed router
  route: global route 92 s, repair 139 s, detailed route 3480 s
  fail setup/func/SS: -0.026303 ns (at least 0), u_link_chase.stage_id$_DFF_P_/QN to u_context_update.u_store.gen_pair[1].u_high.u_macro/wdata_in[36]; 200 of 8397 endpoints miss, by 1.496 ns in all
  fail hold/func/FF: -0.009264 ns (at least 0), lnk_ret_data[0] to u_link_chase.stage_cell[0]$_DFF_P_/D; 6 of 8397 endpoints miss
  fail slew/func/TT: 126.06 ps (at most 60), u_context_update.older_context[104]$_DFF_P_/CLK; 3 of 3717 pins over
  FAIL skew dqm_slice: SS clk 85.8 ps, limit 80 ps
  FAIL routing_rules dqm_slice: clock wire above the leaf stage 92.65% on M5-M6 (5381.6 um), signal wire on reserved M6 tracks 0.00 um and 0 via boxes

A first attempt at this run stopped at global route.
A full global route after repair, meant to lay the tree's guides on M5 and M6 again, took setup from -38.2 ps (17 endpoints) to -74.1 ps (531 endpoints), because repair had sized the logic for the incremental routes, and the stage stops past -60 ps.
We dropped it (3431a39), and the rerun above went on to detailed routing.

What changed against slice-r1:

* Moving the leaf buffers took the clock slew at TT from 233 ps on 133 pins to 126 ps on 3 pins.
  The three are the far end of one leaf net whose registers lie 26 um apart on both sides of a context SRAM column.
* The balance held register arrivals within 46.5 ps at SS on estimates, but routed, two gated branches under ``clkbuf_leaf_17_gated_clk`` came out 25 to 35 ps after all others, and the spread read 85.8 ps at SS (64.3 at TT, 55.7 at FF).
* Setup at SS improved from -45.5 to -26.3 ps, hold from -27.4 to -9.3 ps (now at FF only), and the port buffers check passes.
* The tree has more wire above the leaf stage, since the leaf buffers moved down to their registers, and 395.6 um of it lies off M5 and M6, mostly straight M4 runs inside M6 guides.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``func``)
     - slice-r1
     - slice-r2
     - limit
   * - setup WNS at SS, TT, FF
     - -45.5, +47.5, +83.0 ps
     - -26.3, +51.9, +79.6 ps
     - 0
   * - setup TNS at SS
     - -4,485 ps, 343 endpoints
     - -1,496 ps, 200 endpoints
     - 0
   * - hold WNS at SS, TT, FF
     - -27.4, -16.9, -15.7 ps
     - +11.4, +1.3, -9.3 ps
     - 0
   * - clock slew at TT
     - 233.4 ps, 133 pins
     - 126.1 ps, 3 pins
     - 60 ps
   * - skew at SS, ``scripts/check_skew.tcl`` on sign-off parasitics
     - not run (sign-off's figure 81.0 ps)
     - 85.8 ps
     - 80 ps
   * - port registers from the mean arrival
     - 53.9 ps
     - 53.1 ps
     - 56.5 ps
   * - static IR drop
     - 0.786%
     - 0.466%
     - 1%
   * - placed cells, cell area, utilisation with macros
     - 25,242, 3,406 um2, 68.0%
     - 26,131, 3,581 um2, 68.3%
     - 
   * - clock wire above the leaf stage on M5 and M6
     - 92.73%
     - 92.65% (395.6 um elsewhere)
     - 100%

The ECO stage was started on this database and stopped when the RTL changed again at 762dfe8.
