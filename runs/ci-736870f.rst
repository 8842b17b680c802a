ci-736870f: CI passes 12 of 12 at 736870f, with the turned-away tag cases in both benches
=========================================================================================

``bash .ci/run`` on a clean clone of commit 736870f with an empty HOME, alone on the machine, in 28 min 54 s (``real 28m53.896s``).

::

  PASS reference-model (1 s)
  PASS unit-benches (63 s)
  PASS bench-dqm_slice (252 s)
  PASS bench-dqm (866 s)
  PASS place-dqm_slice (425 s)
  PASS check-place-slice (14 s)
  PASS floorplan-dqm_slice (2 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (40 s)
  PASS synth-dqm (30 s)
  PASS early-dqm (34 s)
  PASS x-after-reset (6 s)
  12 passed, 0 failed

Figures from ``build/signoff/ci-dqm_slice/report.json`` and ``build/signoff/ci-dqm/report.json``: slice bench lines 100% (852 of 852), branches 99.71% (346 of 347), mutants 27 of 30 and 18 of 20 in control; top bench lines 100% (1,107 of 1,107), branches 99.09% (434 of 438), mutants 28 of 30 and 19 of 20 in control.
These equal the by-hand runs of run bench-tags.

The CI steps do not run the lost-slot cases (``make wait-slots``), which fail on this RTL (run bench-wait-slots).
