top-r2: the top routed, merged and through a full sign-off run
==============================================================

The top at commit 16bd3d8 (route stage) and d87a432 (views, sign-off configuration) on the RTL of the freeze (762dfe8), built by ``make`` from the floorplan on, with the slice's abstract written from its final database (run slice-r4).
Figures of the sign-off run are in ``runs/signoff.csv`` and below.

Slice views
-----------

OpenROAD's ``extract_parasitics`` writes the parasitics to the database but does not annotate the timer, and ``flow/views.tcl`` wrote its Liberty without reading them back.
The hand-off views of run slice-r3 therefore gave the slice's clock pin 178 to 254 ps of insertion at SS and 2.1 fF, where the abstract written from the extracted SPEF gives 257 to 403 ps and 15.9 fF.
Run top-r1 was built on those views, so its tree was balanced to a slice that arrives 150 ps too early, which was most of its flat skew of 215.3 ps.
The view, final and ECO stages now read the SPEF back before timing (commit d87a432); the rebuilt views equal the abstract.

Routing
-------

At global route the slices' ``desc_valid`` pins missed by up to 121.2 ps.
That pin's setup time in the slice view (163.7 ps) is the slice's root clock gate enable, which is clocked about 400 ps before the slice's registers, so routing at the top cannot meet it.
The route stage now judges those pins apart, as the slice's stage judges its root gate (commit 16bd3d8)::

  groute: clk worst setup slack -144.5 ps, TNS -1901.1 ps, 78 failing endpoints
  repaired: clk worst setup slack -121.2 ps, TNS -1796.7 ps, 38 failing endpoints
  route: root gate enable u_slice3/desc_valid setup slack -121.2 ps
  route: root gate enable u_slice1/desc_valid setup slack -79.7 ps
  route: root gate enable u_slice2/desc_valid setup slack -41.4 ps

The other endpoints were worst at the link banks' clock gate enables (-78.2 ps, from a slice's ``lnk_rd_addr`` through the arbiters) and at bank 4's address pins (-44.1 ps).
For this first pass the top goes on to detailed routing at up to 100 ps short.
The repair at global route also holds every pin of the top to the library's 320 ps, because the slice view sets no slew limit on its pins and a gate had driven 150 um of wire into ``u_slice3/desc_valid`` with 393 ps of slew there.
Global routing had no overflow, and the detailed router ended with no violation after about 75 minutes on six threads (the whole stage took 86 minutes).
The stage log of the detailed router was lost, because a second ``make`` started by mistake on the same stage truncated it; the database and its empty DRC report are those of the first run.

Final stage::

  final: clk worst setup slack -90.6 ps, TNS -2355.5 ps, 105 failing endpoints
  final: sched_clk worst setup slack 170.0 ps, TNS 0.0 ps, 0 failing endpoints
  worst slack min -21.78

Sign-off
--------

``signoff run signoff/dqm.toml -j 10 --record`` at commit 3e9e600, on the final database and the slice's rebuilt views:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, design, size, structure, equiv, placement, grid, parasitics, bench (16 of 16), crossings, corners, power, clocks, constrained, exceptions, macros, sdc, rtl, coverage, routing, gatesim (24 of 24), lvs, mutants, drc, goals, faults
     - PASS
   * - slack
     - FAIL, setup -103.6 ps at SS on 105 endpoints (``desc3_valid`` to ``u_slice3/desc_valid``); hold -6.3, -14.4 and -21.8 ps at SS, TT and FF in the functional mode; in shift, removal -310.7 ps (``sched_rst_n`` to the scheduler reset synchroniser), hold -269.8 ps between the two clocks and output hold -22.1 ps
   * - electrical
     - FAIL, 68 pins over 320 ps at SS (worst 388.3 ps at ``wire815/A``), and 290 ports with no buffer
   * - ir
     - FAIL, 6.15% on VDD and 5.89% on VSS against 2%, worst over ``u_slice3`` and ``u_slice2``
   * - levels
     - OPEN, the slice's run (slice-r4) says OPEN
   * - verdict
     - ``SIGNOFF FAIL dqm (not signed off): 27 passed; failed: ir, slack, electrical; open: levels``

Each miss is now a row in ``signoff/pending``. A second run with those rows, without ``--record``, gave ``SIGNOFF OPEN dqm (not signed off): 28 passed; open: ir, slack, electrical, levels``, so every miss is matched by a row.

The top's power at the bench's load is 295.7 mW, and the idle power check reads 215.8 mW of it in the SRAMs' typical views, so the slices draw about three times the density that the top's grid was sized for.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift (``scripts/check_scan_shift.sh``)
     - ``6_final.odb`` of both levels
     - PASS, 40 of 40 chains, 18,073 flops, longest 465, 64 s; with the kit's zero-delay register models 3 of 40 chains came out shifted by a bit, so the check now simulates registers that switch 10 ps after the edge
   * - X after reset (``scripts/check_x_after_reset.sh``)
     - sign-off's final netlists of both levels
     - PASS, 0 of 7 control outputs unknown, ready at cycle 281
   * - SLVT share (``flow/vt_share.py``)
     - ``6_final.odb``
     - 9.48% of 18,809 cells (limit 28%)
   * - floorplan (``scripts/check_floorplan.py``)
     - ``6_final.odb``
     - PASS, 13.5% of the area left free by macros, 1,049 of 4,194 M7 tracks reserved, 40 chains
   * - routing rules (``scripts/check_routing_rules.py``)
     - ``6_final.odb``
     - FAIL, 87.84% of the tree wire above the leaf stage on M6 and M7 (738.4 um elsewhere); no signal wire on the reserved M7 tracks
   * - skew across the block (``scripts/check_skew.tcl``)
     - ``6_final.odb`` of both levels with sign-off's SPEF
     - FAIL, 147.6 ps at SS, 114.3 ps at TT, 99.8 ps at FF (limit 100); earliest register in ``u_slice2``, latest in ``u_slice1``. Read with the slice's parasitics estimated from placement, as the check did by default, it gave 109.0 ps at SS, so ``make signoff`` now passes it the slice's SPEF
   * - flat timing (``scripts/check_flat_timing.tcl``)
     - sign-off's final netlists and SPEF of both levels
     - FAIL, functional setup -117.9 ps at SS (TNS -34.6 ns, the slices' own misses included), +83.7 ps at TT and +178.9 ps at FF; functional hold -6.3, -14.4 and -21.8 ps; shift hold -301.8, -226.7 and -187.2 ps. The first run read the SDC before the clocks were propagated, so the port budgets counted from the ideal edge and gave -651.5 ps; the check now sets the tree as built first
   * - idle power (``scripts/check_idle_power.py``)
     - sign-off's final netlists of both levels
     - PASS, 3.3% of full load (1.133 mW idle, 34.071 mW at load) with sign-off's SPEF at TT, and 4.0% without parasitics; the SRAMs' 7.2 and 215.8 mW are left out. The run with SPEF first stopped, because OpenROAD flattened the slices on linking and ``read_spef -path u_slice0`` found no instance, so the check now links the hierarchy when it reads parasitics

Not run: the top's ECO stage, so the top's slew, hold and setup misses stand as routed.
