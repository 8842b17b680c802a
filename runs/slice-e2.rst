slice-e2: the ECO stage without the wide clock rule, not routed through
========================================================================

``make THREADS=8 signoff-dqm_slice`` at commit d87a432, on the final database of run slice-r4 (the same database as slice-r3).
The ECO stage no longer gives the tree nets above the leaf stage a rule three tracks wide, and it now refuses parasitics from a sign-off run on another database.

The first attempt of the session read the parasitics in ``build/signoff/dqm_slice-final``, which came from an earlier final database.
OpenSTA matched most nets by name and warned only for the rest, and the stage repaired against the wrong delays (1,991 cells changed, a mean register arrival of 339.9 ps where the true one is 392.0 ps).
The stage now compares the database that the sign-off run judged with ``6_final.odb`` and stops otherwise::

  Error: eco.tcl, 30 eco: build/signoff/dqm_slice-final did not judge build/dqm_slice/6_final.odb

The second attempt, on parasitics of the right database, repeated the repair of slice-e1::

  signoff: clk worst setup slack -102.0 ps, TNS -8230.6 ps, 408 failing endpoints
  eco: 392.0 ps mean register arrival at SS, 4 leaf gates moved up, 25 registers moved to a nearer leaf buffer
      final |       0 |      94 |        0 |      0 |    11 |    +0.0% |  -50.702 |      -53.2 |      -53.2 |      2 | u_root_gate.gate/ENA
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 319 hold buffers.
  eco: 424 cells added or resized

Without the wide rule the detailed router converged much faster than in slice-e1:

.. list-table::
   :header-rows: 1

   * - router pass
     - slice-e1 (wide rule on 262 tree nets)
     - slice-e2
   * - 0
     - 6,177
     - 2,812
   * - 1
     - 3,150
     - 535

In the third pass the router stopped with ``[ERROR DRT-1231] Pin u_table.pending_index\[12\]$_DFF_P_/D does not have access point``, on a register that the ECO did not change, and the OpenROAD session ended there, in two runs alike.
A Tcl ``catch`` around ``detailed_route`` does not see this error, because the session ends inside the router, so the stage cannot retry by itself.
The next attempt destroys the wires of every net on the cells that abut a changed cell, or routes every signal net again on the kept guides.

Not measured: any routed figure of the ECO database.
The slice's sign-off figures stay those of its final database (run slice-r4).
