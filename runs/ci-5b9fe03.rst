ci-5b9fe03: CI after the ECO's second session
=============================================

``bash .ci/run`` on a clean checkout of commit 5b9fe03, with an empty HOME, at low priority beside the top's recorded sign-off of run clean-1b9c679.
Since run ci-87163fe the commits changed the ECO stage (outputs written before extraction, the SLVT swap in a session of its own), the make rule of that stage and the pending list.

::

  PASS reference-model (1 s)
  PASS bench-dqm_slice (151 s)
  PASS bench-dqm (408 s)
  PASS place-dqm_slice (94 s)
  PASS check-place-slice (6 s)
  PASS floorplan-dqm_slice (0 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (14 s)
  PASS synth-dqm (9 s)
  PASS early-dqm (9 s)
  PASS x-after-reset (2 s)
  11 passed, 0 failed

The run took 695 s from start to end.
