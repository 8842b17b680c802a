ci-6bedef7: CI after the top's slew limit and enable muxes
==========================================================

``bash .ci/run`` on a clean checkout of commit 6bedef7, with an empty HOME, beside nothing but the idle-power step of trial top-x6.
Since run ci-9858d4e the commits changed both benches (the slice's input-latency check and the top's ready-timing and pool checks), the specification, the top's synthesis, the slice abstract that the top's stages read, and when make reruns sign-off's extraction.
A dry run at commit 828db09, between them, also passed 11 of 11 in about 690 s.

::

  PASS reference-model (0 s)
  PASS bench-dqm_slice (157 s)
  PASS bench-dqm (360 s)
  PASS place-dqm_slice (95 s)
  PASS check-place-slice (5 s)
  PASS floorplan-dqm_slice (0 s)
  PASS vt-dqm_slice (0 s)
  PASS early-dqm_slice (15 s)
  PASS synth-dqm (8 s)
  PASS early-dqm (8 s)
  PASS x-after-reset (2 s)
  11 passed, 0 failed

The run took about 650 s from start to end.
