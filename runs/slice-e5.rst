slice-e5: the ECO stage on slice-r6, with hold delay on a shared input
=======================================================================

``flow/eco.tcl`` by hand (``ECO_SIGNOFF=build/signoff/dqm_slice-final``, eight threads) on the final database of run slice-r6.
The first attempt stopped at once on ``RSZ-3006``: the route stage saves the clock gates dont_touch, and design repair could not buffer a gate's enable (fixed in 9f50ef9).
The second went through in 3,771 s, added or resized 118 cells and routed every signal wire again with no router violation.

Setup repair on sign-off's parasitics took the worst endpoint from -43.8 to +0.5 ps on its estimates.
The new split of hold (bd8f67a) then gave ``stage_id`` a buffer of its own::

  eco: u_link_chase.stage_id$_DFF_P_/D (-28.1 ps of hold) split from a net with 11.3 ps of setup

Hold repair after the split still ended at -7.4 ps on ``u_link_chase.lnk_rd_id`` (RSZ-0064), and on the way it put ``hold7771`` on the buffered ``lnk_ret_id`` net ahead of its three loads, where it costs 98.8 ps.

.. list-table::
   :header-rows: 1

   * - item (flow extraction, SS)
     - slice-r6 final
     - slice-e5
   * - worst setup
     - -43.8 ps, 52 endpoints
     - -83.6 ps at ``lnk_rd_valid``, 24 endpoints, TNS -0.22 ns
   * - setup of ``stage_id``, ``lnk_rd_id``
     - met
     - -77.3 ps, -33.7 ps
   * - worst hold
     - -28.1 ps
     - +8.7 ps

So the hold split alone is not enough: the repair must also be kept off the shared input nets.
The ECO stage now holds every net that an input port or its port buffer drives to more than one load through hold repair (4c5f3b4), and it runs again on the same final database (run slice-e6).
The database of this run is not the slice's hand-off.
