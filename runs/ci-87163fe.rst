ci-87163fe: CI after the step runner's background steps
=======================================================

``bash .ci/run`` on a clean checkout of commit 87163fe, with an empty HOME, at low priority beside the slice's ECO stage of the clean ``make signoff`` (run clean-87163fe), on a new machine with an empty build cache.
Since run ci-4fe87fe the commits changed the step runner (steps that run in the background, and the list read whole before the first step), the sign-off step list, the ECO's SLVT swap and thread counts, the routing thread counts, records and documents.
The CI list has no background step, so its steps run one after another as before.

::

  PASS reference-model (0 s)
  PASS bench-dqm_slice (153 s)
  PASS bench-dqm (403 s)
  PASS place-dqm_slice (91 s)
  PASS check-place-slice (5 s)
  PASS floorplan-dqm_slice (0 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (14 s)
  PASS synth-dqm (7 s)
  PASS early-dqm (10 s)
  PASS x-after-reset (1 s)
  11 passed, 0 failed

The run took 686 s from start to end.
