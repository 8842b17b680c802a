ci-9858d4e: CI after release 1.0's records
==========================================

``bash .ci/run`` on a clean checkout of commit 9858d4e, with an empty HOME, alone on the machine.
Since run ci-f608d6c the commits added the records of run release-1.0, the README's and the integration notes' figures from it and the pending list's reasons; no RTL, constraint, flow or configuration file changed.

::

  PASS reference-model (1 s)
  PASS bench-dqm_slice (154 s)
  PASS bench-dqm (420 s)
  PASS place-dqm_slice (88 s)
  PASS check-place-slice (6 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (0 s)
  PASS early-dqm_slice (17 s)
  PASS synth-dqm (9 s)
  PASS early-dqm (10 s)
  PASS x-after-reset (3 s)
  11 passed, 0 failed

The run took about 710 s from start to end.
