slice-r1: first slice routed to GDS
===================================

``make THREADS=8 views-dqm_slice`` on the slice RTL of f83c8be, with the synthesis of e6050fd (the four leaf gates whose enable was tied high removed) and the route stage of 148a8eb.
The stages ran through final and GDS, and ``signoff run --only timing,layout`` judged the final database (``build/signoff/dqm_slice-tl1``).
Views, the ECO stage and drc were not run on it, because the RTL changed while its sign-off ran.

Tool lines::

  cts: clk 3 branches moved ahead of a delay buffer and 3 gates given one, register arrivals at SS 345.3 to 421.1 ps
  cts: clk worst setup slack -28.3 ps, TNS -155.4 ps, 15 failing endpoints
  groute: clk worst setup slack -278.1 ps, TNS -136019.7 ps, 1165 failing endpoints
  repaired: clk worst setup slack -43.3 ps, TNS -109.6 ps, 9 failing endpoints
  route: 0 violations left by the detailed router
  route: global route 127 s, repair 189 s, detailed route 2540 s
  final: clk worst setup slack 32.4 ps, TNS 0.0 ps, 0 failing endpoints
  fail setup/func/SS: -0.045484 ns (at least 0), u_context_update.entry_match[2]$_SDFF_PN0_/QN to u_context_update.entry_context[0][67]$_DFF_P_/D; 343 of 7969 endpoints miss, by 4.485 ns in all
  fail hold/func/SS: -0.027442 ns (at least 0), lnk_ret_data[14] to u_link_chase.stage_cell[14]$_DFF_P_/D; 6 of 7969 endpoints miss
  fail slew/func/TT: 233.36 ps (at most 60), u_notify.entry[2][34]$_DFF_P_/CLK; 133 of 3506 pins over
  fail port_buffers: 7 ports meet logic with no buffer or pad between: cmd_valid, desc_valid, lnk_wr_ack, scan_in[3], scan_in[6] and 2 more
  FAIL routing_rules dqm_slice: clock wire above the leaf stage 92.73% on M5-M6 (3309.8 um), signal wire on reserved M6 tracks 0.00 um and 0 via boxes

What we learned:

* Global route had no overflow, with M2 and M3 held back to 50% and 70% of their capacity, and the detailed router ended clean after 42 minutes on 8 threads.
* The final stage's own preview read +32.4 ps of setup where sign-off read -45.5 ps.
  Sign-off sets the kit's via resistances before extraction, and the technology LEF has none, so the flow's extraction left every via at zero.
  The slice's final and view stages now set them too (82c2f72).
* The setup misses are one cone, from the ``entry_match`` registers through a high-fanout select into ``entry_context``, 343 endpoints.
  The hold misses are link returns captured in ``u_link_chase``, whose clock arrives up to 60 ps after the mean that the port budget counts from.
* 104 leaf buffers stood more than 10 um from the middle of their registers, up to 45 um, and their routed nets gave the clock slew of 233 ps.
  The tree builder also spread the register arrivals by 76 ps at SS.
  Commit e72ca89 moves leaf buffers to their registers and balances the tree by leaf group.
* Of the 240.7 um of tree wire above the leaf stage that lies off M5 and M6, most are straight runs on M4 that the detailed router laid inside M6 guides (``clknet_0__19999_``, 11.8 um in one piece), and some follow M4 guides that incremental global routing gave to nets touched by repair.
  Commit e2ea06a routes the slice globally once more after repair, which removes the second kind only.
* Seven ports had no buffer, so placement now runs ``buffer_ports`` in the slice (e2ea06a).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r1 (sign-off, ``dqm_slice-tl1``)
     - limit
   * - setup WNS at SS, TT, FF (``func``)
     - -45.5, +47.5, +83.0 ps; TNS at SS -4,485 ps
     - 0
   * - hold WNS at SS, TT, FF
     - -27.4, -16.9, -15.7 ps
     - 0
   * - clock skew, sign-off's figure
     - 81.0 ps
     - 80 ps
   * - registers on port paths from the mean arrival
     - 53.9 ps (FF)
     - 56.5 ps
   * - clock slew at TT
     - 233.4 ps, 133 pins over
     - 60 ps
   * - static IR drop
     - 0.786% (VSS), 0.777% (VDD)
     - 1%
   * - power on ``+test=hazards`` at TT
     - 65.06 mW, 59.91 mW of it in the SRAM views
     - 
   * - router violations, routing check
     - 0, pass
     - 0
   * - placed cells, cell area, utilisation with macros
     - 25,242, 3,406 um2, 68.0%
     - 
   * - clock wire above the leaf stage on M5 and M6
     - 92.73% (240.7 um elsewhere)
     - 100%
   * - signal wire on reserved M6 tracks
     - none
     - none

The IR figure feeds each net over its 19 M6 pin shapes, which is how the top's M7 straps reach the slice.
All power and SRAM timing figures rest on the typical-only SRAM views and are estimates.
