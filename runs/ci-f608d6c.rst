ci-f608d6c: CI after the ECO's slice margin
===========================================

``bash .ci/run`` on a clean checkout of commit f608d6c, with an empty HOME, beside the first hour of run release-1.0 (the slice's synthesis to routing) on the same machine.
Since run ci-cef09a9 the commits added ``scripts/integration_figures.tcl``, the slice margin and buffer-removal rule of the top's ECO (9d62f80, a stage that CI does not run) and records.

::

  PASS reference-model (0 s)
  PASS bench-dqm_slice (149 s)
  PASS bench-dqm (426 s)
  PASS place-dqm_slice (137 s)
  PASS check-place-slice (6 s)
  PASS floorplan-dqm_slice (0 s)
  PASS vt-dqm_slice (0 s)
  PASS early-dqm_slice (21 s)
  PASS synth-dqm (8 s)
  PASS early-dqm (13 s)
  PASS x-after-reset (2 s)
  11 passed, 0 failed

The run took about 760 s from start to end, the placement step slower than in run ci-cef09a9 (137 against 80 s) with the release run beside it.
