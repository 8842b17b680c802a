ci-ea7ab65: CI on the RTL after the first full pass
===================================================

``bash .ci/run`` on a clean checkout of commit ea7ab65, with an empty HOME, beside the slice's ECO stage on eight threads.
The RTL has the seeded hash, ``STASH_DEPTH`` 32, the wake-up registers, SRAM clocks gated in the slice's wrappers and a ``LOST`` that waits for its queue's link writes, and the slice's placement now buffers every port and follows the cells at 52% of the free area.

::

  PASS reference-model (1 s)
  PASS bench-dqm_slice (249 s)
  PASS bench-dqm (740 s)
  PASS place-dqm_slice (205 s)
  PASS check-place-slice (11 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (33 s)
  PASS synth-dqm (18 s)
  PASS early-dqm (19 s)
  PASS x-after-reset (5 s)
  11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - ci-7c5706f
     - ci-ea7ab65
   * - slice mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - top mutants, all and control
     - 28 of 30, 16 of 20
     - 27 of 30 (one more proved equivalent), 17 of 20
   * - slice coverage, lines and branches
     - 828 of 828, 342 of 343
     - 850 of 850, 344 of 345 (99.7%)
   * - top coverage, lines and branches (slice modules included)
     - 1,003 of 1,003, 404 of 409
     - 1,027 of 1,027, 406 of 411 (98.8%)
   * - throughput, enqueue latency
     - 295.01 Mcells/s, 5 cycles
     - 295.01 Mcells/s, 5 cycles
   * - slice cells (taps), area, utilisation at placement
     - 22,801 (3,774), 3,195 um2, 47.9%
     - 26,999 (3,938), 3,898 um2, 48.5% (63.9% with macros)

* The whole run took about 22 minutes.
* A dry run before it (a clean checkout of 6d6717a) failed only its lock item, because the copy of the locked limits beside that checkout was stale; it was not recorded as a run.
