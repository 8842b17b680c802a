ci-2921f57: CI passes 12 of 12 with the crossbar's write-wait mend
=================================================================

``bash .ci/run`` on a clean clone of commit 2921f57 with an empty HOME, in 36 min 4 s (2,164 s), beside the top's layout runs layout-5fee292 and layout-2921f57 on the same machine.

::

  PASS reference-model (2 s)
  PASS unit-benches (91 s)
  PASS bench-dqm_slice (344 s)
  PASS bench-dqm (1065 s)
  PASS place-dqm_slice (498 s)
  PASS check-place-slice (20 s)
  PASS floorplan-dqm_slice (2 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (46 s)
  PASS synth-dqm (48 s)
  PASS early-dqm (41 s)
  PASS x-after-reset (6 s)
  12 passed, 0 failed

Figures from ``build/signoff/ci-dqm_slice/report.json`` and ``build/signoff/ci-dqm/report.json``: slice bench lines 100%, branches 99.71%, mutants 27 of 30 and 18 of 20 in control; top bench lines 100%, branches 99.09%, mutants 28 of 30 and 19 of 20 in control, as in run wait-mend.

``signoff``'s ``lock`` check reported not applicable at both levels, since the clone had no copy of the locked limits beside it.
The CI steps do not run the lost-slot cases (``make wait-slots``); run wait-mend ran them on this crossbar.
