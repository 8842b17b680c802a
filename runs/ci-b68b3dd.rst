ci-b68b3dd: first clean CI
==========================

``bash .ci/run`` on a clean checkout of commit b68b3dd (``STASH_DEPTH`` 16), with an empty HOME.

::

  PASS reference-model (1 s)
  PASS bench-dqm_slice (169 s)
  PASS bench-dqm (741 s)
  PASS place-dqm_slice (319 s)
  PASS check-place-slice (17 s)
  PASS floorplan-dqm_slice (2 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (51 s)
  PASS synth-dqm (32 s)
  PASS early-dqm (37 s)
  PASS x-after-reset (6 s)
  11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - ci-3f89702
     - ci-b68b3dd
   * - slice mutants, all modules
     - passed (not recorded)
     - 26 of 30 (86.7%)
   * - slice mutants, control logic
     - passed (not recorded)
     - 18 of 20 (90%)
   * - top mutants, all modules
     - 21 of 30 (70%)
     - 27 of 30 (90%)
   * - top mutants, control logic
     - passed (not recorded)
     - 16 of 20 (80%)
   * - slice setup WNS at placement
     - +1.1 ps
     - +9.2 ps
   * - slice cells (taps)
     - 22,450 (3,508)
     - 21,821 (3,500)

* The top's mutants now pass because the top bench gained table, pool and contention runs, which reach the slices' table logic.
* Run ci-8db898e, at ``STASH_DEPTH`` 32, stopped in its second step: the slice bench's table run failed on the RTL as Yosys reads it (a colliding family placed 35 flows where 36 fit) while it passes on the RTL. The depth went back to 16 for this run, and 32 is an open item in ``signoff/pending``.
* ``early-dqm`` judges the top without the slice's Liberty, so paths into and out of the slices are not judged there.
