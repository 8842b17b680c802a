slice-e6: the ECO stage on slice-r6 with the shared input nets held
====================================================================

``flow/eco.tcl`` by hand at commit 4c5f3b4 (``ECO_SIGNOFF=build/signoff/dqm_slice-final``, eight threads) on the final database of run slice-r6, the database that run slice-e5 started from.
The stage took 5,329 s and the detailed router ended with no violation.

The only change from slice-e5 is that the 22 nets which an input port or its port buffer drives to more than one load are dont_touch through hold repair.
Hold repair then put its delay on the branches, with 83 hold buffers, and met every hold check on its estimates (+0.8 ps); ``stage_id`` kept the buffer of its own from the split::

  eco: u_link_chase.stage_id$_DFF_P_/D (-28.1 ps of hold) split from a net with 11.3 ps of setup
  eco: 22 shared input nets held through hold repair
  eco: clk worst setup slack -8.5 ps, TNS -54.9 ps, 25 failing endpoints

.. list-table::
   :header-rows: 1

   * - item (the stage's own extraction, SS)
     - slice-r6 final
     - slice-e5
     - slice-e6
   * - worst setup
     - -43.8 ps, 52 endpoints
     - -83.6 ps, 24 endpoints
     - -8.5 ps, 25 endpoints, TNS -54.9 ps
   * - worst hold
     - -28.1 ps
     - +8.7 ps
     - +6.0 ps

This database is the slice's hand-off, and sign-off judged it with ``signoff run signoff/dqm_slice.toml -j 8 -D stage=7_eco --record``.

Sign-off ended ``SIGNOFF FAIL dqm_slice (not signed off): 27 passed; failed: slack; open: goals``:

.. list-table::
   :header-rows: 1

   * - item
     - slice-r5
     - slice-e6
   * - setup at SS, functional
     - -23.4 ps, 57 endpoints
     - -5.4 ps, 23 endpoints, TNS -42.6 ps (leaf gate enables and ``entry_context``)
   * - output setup at SS
     - met at 560 ps
     - -4.9 ps on ``lnk_rd_addr[10]`` at 740 ps
   * - hold, both modes
     - -35.7 ps (SS), -46.9 ps (shift)
     - -2.2 ps at SS on ``lnk_ret_id`` into ``lnk_rd_id``, met at TT and FF
   * - setup at TT and FF
     - met
     - +60.1 ps and +94.1 ps
   * - skew, port-register skew, clock slew
     - 70.2 ps, pass, pass
     - 62.7 ps, 43.9 ps, 35.7 ps
   * - IR drop
     - 0.453%
     - 0.435%
   * - power at load, TT
     - 28.15 mW
     - 28.16 mW
   * - DRC, LVS, equivalence, gate-level simulation, mutants, coverage
     - pass
     - pass (gate-level 24 of 24, mutants 90% and 90%, coverage 100% and 99.7%)
   * - placed cells, utilisation of the core
     - 30,716
     - 30,793, 67.1% with macros

The rows of ``signoff/pending`` for the slice's setup and hold were written for slice-r5 when the run started, so slack fails rather than stands open; they now carry these figures, and a row for the output miss was added.
The project's own checks on this database (``make checks-dqm_slice``): skew 67.5, 56.8 and 51.4 ps at SS, TT and FF (limit 80), scan shift 8 of 8 chains (longest 576), no control output unknown after reset, SLVT 0.61%, utilisation 54.1% of the free area, floorplan pass, no signal wire on reserved M6 tracks, and clock wire above the leaf stage 93.29% on M5 and M6 (fails against 100%, 373.9 um elsewhere in 270 nets, from 94.80% in slice-r5, since the ECO routed every wire again).
