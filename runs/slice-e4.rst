slice-e4: the ECO stage on run slice-r5
=======================================

``flow/eco.tcl`` by hand (``ECO_SIGNOFF=build/signoff/dqm_slice``, eight threads) on the final database of run slice-r5 and the parasitics that its sign-off extracted, at commit ea7ab65.
It added or resized 106 cells, moved 20 registers to a nearer leaf buffer and routed every signal wire again on its guides; the detailed router ended with no violation, and the stage took 5,295 s.
``signoff run signoff/dqm_slice.toml -j 12 -D stage=7_eco`` (not recorded) judged the result:

.. list-table::
   :header-rows: 1

   * - item
     - slice-r5
     - slice-e4
   * - setup at SS
     - -23.4 ps on 57 endpoints, TNS -0.38 ns
     - -114.4 ps on 6 endpoints, TNS -0.27 ns, all ``lnk_ret_id`` to ``u_link_chase.lnk_rd_id``
   * - setup at TT
     - met
     - -9.3 ps on 1 endpoint, the same path
   * - hold, both modes, every corner
     - -35.7 ps at SS (functional), -46.9 ps (shift)
     - met, worst +7.2 ps
   * - port-register skew, clock and signal slew, IR drop
     - pass, 0.453%
     - pass, 0.454%

The run ended ``SIGNOFF FAIL dqm_slice (not signed off): 27 passed; failed: slack, record; open: goals``, with the hold row of ``signoff/pending`` matching nothing on this database.
Hold repair put its delay on the shared part of ``lnk_ret_id``, whose early bound is 0 because it comes from a register at the top, so the late-clocked ``stage_id`` met hold and the setup path from the same pin to ``lnk_rd_id`` lost about 100 ps.
The buffers belong on the branch to ``stage_id`` alone; the ECO does not yet place them so.
Since its worst setup is worse, the ECO database is not the slice's recorded run, and the top has not read it.
