ci-de6bd2e: CI after release 1.2's records
===========================================

``bash .ci/run`` on a clean checkout of commit de6bd2e, with an empty HOME, on an otherwise quiet machine (09:23 to 09:38).
Since run ci-296f6d1 the commits added records, documents, the pending rows' text and ``runs/signoff.csv`` as run release-1.2 wrote it; no RTL, constraint, flow or configuration file changed.

::

  PASS reference-model (1 s)
  PASS bench-dqm_slice (182 s)
  PASS bench-dqm (488 s)
  PASS place-dqm_slice (138 s)
  PASS check-place-slice (9 s)
  PASS floorplan-dqm_slice (0 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (24 s)
  PASS synth-dqm (13 s)
  PASS early-dqm (15 s)
  PASS x-after-reset (3 s)
  11 passed, 0 failed

The run took 874 s from start to end.
