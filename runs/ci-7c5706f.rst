ci-7c5706f: CI with the whole-packet slice and coverage
======================================================

``bash .ci/run`` on a clean checkout of commit 7c5706f, with an empty HOME.
The slice RTL is the one with whole-packet drops and draining broken queues, and both bench steps now run the coverage group too.

::

  PASS reference-model (0 s)
  PASS bench-dqm_slice (194 s)
  PASS bench-dqm (668 s)
  PASS place-dqm_slice (193 s)
  PASS check-place-slice (13 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (38 s)
  PASS synth-dqm (19 s)
  PASS early-dqm (26 s)
  PASS x-after-reset (4 s)
  11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - ci-b68b3dd
     - ci-7c5706f
   * - slice mutants, all modules and control logic
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - top mutants, all modules and control logic
     - 27 of 30, 16 of 20
     - 28 of 30 (2 more proved equivalent), 16 of 20
   * - slice coverage, lines and branches
     - not run
     - 828 of 828, 342 of 343 (99.7%)
   * - top coverage, lines and branches (slice modules included)
     - not run
     - 1,003 of 1,003, 404 of 409 (98.8%)
   * - throughput, enqueue latency
     - 295.01 Mcells/s, 5 cycles
     - 295.01 Mcells/s, 5 cycles
   * - slice cells (taps), area, utilisation at placement
     - 21,821 (3,500), 3,042 um2, 47.4%
     - 22,801 (3,774), 3,195 um2, 47.9% (65.3% with macros)

* The branches left uncovered are the ``else`` of the chase-return patch in ``dqm_context_update`` (a return for an entry with nothing pending), two arms in ``dqm_enqueue`` and one in ``dqm_link_xbar`` that the top bench does not reach, and one more listed in ``build/signoff/ci-dqm/coverage/uncovered.txt``.
* The whole run took about 19 minutes.
