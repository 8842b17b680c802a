ci-3793fbf: CI passes 11 of 11 at 3793fbf
==========================================

``bash .ci/run`` on a clean clone of commit 3793fbf with an empty HOME, beside the top's power grid, placement, clock tree and global-route stages of another run, which ran at the lowest priority.

::

  PASS reference-model (0 s)
  PASS bench-dqm_slice (229 s)
  PASS bench-dqm (679 s)
  PASS place-dqm_slice (318 s)
  PASS check-place-slice (10 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (29 s)
  PASS synth-dqm (18 s)
  PASS early-dqm (22 s)
  PASS x-after-reset (5 s)
  11 passed, 0 failed
