ci-5f4b4d3: CI passes 12 of 12 with the crossbar's forwarded flag selected by the read queue's head
=================================================================================================

``bash .ci/run`` on a clean clone of commit 5f4b4d3 (RTL of commit 92e3947) with an empty HOME, in 36 min 15 s (2,175 s), beside the top's ECO of run layout-5fee292 and the tree stage of trial top-w2.

::

  PASS reference-model (1 s)
  PASS unit-benches (82 s)
  PASS bench-dqm_slice (314 s)
  PASS bench-dqm (1063 s)
  PASS place-dqm_slice (534 s)
  PASS check-place-slice (15 s)
  PASS floorplan-dqm_slice (3 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (65 s)
  PASS synth-dqm (48 s)
  PASS early-dqm (43 s)
  PASS x-after-reset (6 s)
  12 passed, 0 failed

Figures from ``build/signoff/ci-dqm_slice/report.json`` and ``build/signoff/ci-dqm/report.json``: slice bench lines 100%, branches 99.71%, mutants 27 of 30 and 18 of 20 in control; top bench lines 100%, branches 99.09%, mutants 28 of 30 and 19 of 20 in control, as in run ci-2921f57.
Later commits change only the README and run records.
``signoff``'s ``lock`` check reported not applicable at both levels, since the clone had no copy of the locked limits beside it.
The CI steps do not run the lost-slot cases (``make wait-slots``), which ran on the crossbar of b439cde in run wait-mend; 92e3947's crossbar is equal to it by Yosys's equivalence check (run layout-2921f57), and its unit benches pass.
