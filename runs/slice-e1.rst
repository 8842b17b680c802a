slice-e1: the ECO stage on the frozen slice, not routed through
===============================================================

``make THREADS=8 eco-dqm_slice ECO_SIGNOFF=build/signoff/dqm_slice`` on the final database of run slice-r3, with the parasitics of its full sign-off run.
Neither attempt produced ``7_eco.odb``.

The first attempt (flow of c2341a0) stopped as detailed routing began::

  [ERROR DRT-0222] Pin delaybuf_0_clk/Y is not visited by any guide

The clock trim had moved clock pins before ``global_route -start_incremental``, so incremental global routing never saw those nets change and left them with their old guides.
The trim now follows the start of incremental routing (d31c3c0).

The second attempt got through repair and incremental global routing::

  signoff: clk worst setup slack -102.0 ps, TNS -8230.6 ps, 408 failing endpoints
  eco: 392.0 ps mean register arrival at SS, 4 leaf gates moved up, 25 registers moved to a nearer leaf buffer
  [INFO RSZ-0034] Found 28 slew violations.
  [INFO RSZ-0038] Inserted 13 buffers in 28 nets.
      final |       0 |      94 |        0 |      0 |    11 |    +0.0% |  -50.702 |      -53.2 |      -53.2 |      2 | u_root_gate.gate/ENA
  [INFO RSZ-0032] Inserted 319 hold buffers.
      final |       0 |     319 |            0 |    +0.3% | -22.892 | -27.786 | u_link_chase.stage_cell[4]$_DFF_P_/D
  eco: 424 cells added or resized
  eco: 262 clock nets above the leaf stage routed again
  [INFO DRT-0199]   Number of violations = 6177.
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 3150.

On sign-off's parasitics, repair left two setup endpoints, the worst the root gate's enable at -50.7 ps, and hold repair stopped at -22.9 ps on a link return (RSZ-0064, unable to repair all hold checks within margin).
The ECO stage's own timer reads the starting point at -102.0 ps where sign-off read -73.1 ps, so its figures are not sign-off's.
The detailed router's first two passes left 6,177 and then 3,150 violations, where the full route of slice-r3 had 8,938 and then 1,466, so the wide rule on 262 tree nets slows its convergence.
The run was stopped in the third pass at the end of the session, and the effect of the rule on the tree's M4 wire is not known.
If the router does not converge, the rule comes out of the stage and the trim and repairs stay.

Not measured: any routed figure of the ECO database, and whether the router converges with 262 tree nets under the wide rule.
