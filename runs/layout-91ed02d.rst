layout-91ed02d: the top on main's RTL with its M7 strap ends drawn on, DRC clean, not signed off
================================================================================================

``make`` steps of the top from the step runner (``scripts/ci_steps.sh`` on a list of the top's steps of ``scripts/signoff_steps.txt``: ``final-dqm``, ``eco-dqm``, ``signoff-dqm`` and the top's checks) at commit 91ed02d, in the clone and build folder of run layout-ef432c7, 10:20 to 12:35.
The slice's stages all stood: its power grid stage ran again, since ``flow/pdn.tcl`` gained the hook ``level_pdn_finish``, and wrote a database equal byte for byte to that of run clean-d42c2fb (``sha256sum`` 8a5a104f...).
The slice's ECO stage was not run again, although ``flow/eco_fix.tcl`` is one of its inputs; in the slice that session finds nothing to repair (run layout-ef432c7), and this run did not check that its output is unchanged.
The top ran from its power grid stage.

Power grid
----------

pdngen ends the top's 0.032 um M7 straps at the slices' edges and the core's, and where an M8 strap runs along such an edge its V7 array reached the strap's end with 9 nm of enclosure (``V7.M7.EN.1`` wants 11 nm; 412 markers in run layout-ef432c7).
``flow/dqm.pdn.tcl`` now draws each such end on along its own track to 16 nm past the last cut::

  pdn: 1934 M7 strap ends drawn on past their last V7 cut
  pdn: 2 unfed rail stretches cut out of the rows

A script that reads every V7 cut of the grid against the M7 metal of its net (not committed) found 2,063 cuts with less than 11 nm of end enclosure on run layout-ef432c7's grid and none on this one.

Stages
------

::

  place: clk worst setup slack -119.0 ps, TNS -168.2 ps, 2 failing endpoints
  cts: clk worst setup slack -26.2 ps, TNS -9172.9 ps, 654 failing endpoints
  route: 0 violations left by the detailed router
  route: global route 66 s, repair 176 s, detailed route 2470 s
  eco: 377 cells added or resized
  eco: 22991 wires destroyed, routed again on their guides
  eco: 0 violations left by the detailed router
  eco: 44 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack 15.6 ps, TNS 0.0 ps, 0 failing endpoints
  eco fix: on the ECO's extraction: 0 pins over the slew limit, 0 over the capacitance limit
  eco fix: nothing to repair, build/dqm/7_eco.odb left as it is

The repair session found nothing on either of its two passes, so its new reroute of every signal wire (commit 91ed02d) did not run in this run.

Sign-off and checks
-------------------

``make THREADS=8 signoff-dqm`` on the ECO database (1675 s)::

  PASS  drc          3 of 3 items passed, 1512 s
          note: the deck ran on 250 of the die's 1247 windows; --seed draws others
  FAIL  gatesim      12 of 24 items passed, 438 s
          fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL scan_out changed 0.432 ns after a rising edge of clk (test workload, cycle 1, 0.997 ns)
  ERROR power        0 of 1 items passed, 327 s
  ERROR ir           0 of 1 items passed, 327 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail dqm_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL dqm (not signed off): 26 passed; failed: gatesim, power, ir, levels; open: goals; not applicable: frozen, antenna, record

Setup +18.3 ps and hold +6.9 ps over both modes and all three corners, clock skew 50.0 ps and port-register skew 23.8 ps by ``signoff``, 22,477 placed cells, 0 router and DRC violations.
The project's checks: flat timing passes (setup 11.4 ps, hold 6.9 ps), skew across the block passes (94.2, 74.7 and 63.7 ps at SS, TT and FF), and scan shift, Vt share and floorplan pass.
The routing-rules check reads 1,098 of 1,098 reserved M7 tracks open, with no supply or signal metal on them, and fails on the clock-layer figure alone (93.18% on M6 and M7, row ``dqm_clock_layers``).

What failed and was not mended in this run:

* gatesim: the top bench's output-edge check fails every run on the final netlist at 0.997 ns, before the reset has acted, on ``scan_out``, which in that netlist follows the last register of a scan chain. The check judges ``scan_out`` and every output from time zero; gate-level simulation starts from random register contents. The synthesized netlist passes all twelve runs.
* power and ir need the workload's activity from gate-level simulation, and stopped with it.
* levels: the slice's hand-off GDS under ``build/views`` was an older copy than the GDS that the slice's own sign-off judged, because the slice's ECO stage of run layout-ef432c7 wrote its GDS again (equal database, new file) while the views stage, whose inputs had not changed, stood.
* The project's four-state reset check (``scripts/check_x_after_reset.sh dqm``) found 5 of 7 control outputs unknown after reset on the final netlist (``desc*_ready`` from cycle 280, ``deq*_valid``, ``deq*_code`` and ``deq_ecc_count`` from 286, ``sch_ntf*_valid`` from 262). Its cause was not read in this run.
* The idle-power check stopped because the workload run failed on the netlists.

The top's rows in ``runs/signoff.csv`` that the step wrote were not taken, since the top is not signed off.
