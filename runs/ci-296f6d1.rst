ci-296f6d1: CI after the ECO's repair session
=============================================

``bash .ci/run`` on a clean checkout of commit 296f6d1, with an empty HOME, beside the top's stages of run clean-c1c80eb and the top's checks of trial top-x11 (02:25 to 02:43).
Since run ci-d269d56 the commits added the ECO's third session (``flow/eco_fix.tcl``, run from ``flow/flow.mk``), records and documents; CI runs no ECO, but reads ``flow/flow.mk``.

::

  PASS reference-model (1 s)
  PASS bench-dqm_slice (209 s)
  PASS bench-dqm (616 s)
  PASS place-dqm_slice (179 s)
  PASS check-place-slice (9 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (30 s)
  PASS synth-dqm (14 s)
  PASS early-dqm (19 s)
  PASS x-after-reset (4 s)
  11 passed, 0 failed

The run took 1083 s from start to end.

A second run on a clean checkout of commit 543d59f, after records, documents and the text of one pending row changed, passed 11 of 11 in 1093 s (03:52 to 04:10), beside the slice's sign-off of trial slice-x2.
