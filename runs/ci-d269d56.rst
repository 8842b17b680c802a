ci-d269d56: CI after the ECO's SDC order
========================================

``bash .ci/run`` on a clean checkout of commit d269d56, with an empty HOME, beside the top's stages of trial slice-x1 on eight threads (21:47 to 22:05).
Since run ci-21ef495 the commits changed the ECO stage (``flow/eco.tcl``, a comment in ``flow/vt_swap.tcl``), the views (``flow/views.tcl``), records and documents; CI runs neither.
A run at f2cc91d, beside the slice's ECO of run clean-f2cc91d, had also passed 11 of 11 (19:43 to 20:00).

::

  PASS reference-model (1 s)
  PASS bench-dqm_slice (208 s)
  PASS bench-dqm (589 s)
  PASS place-dqm_slice (175 s)
  PASS check-place-slice (10 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (37 s)
  PASS synth-dqm (18 s)
  PASS early-dqm (22 s)
  PASS x-after-reset (5 s)
  11 passed, 0 failed

The run took 1067 s from start to end, against 670 s for ci-21ef495 alone on the machine; the machine ran the flow's stages about 1.6 times slower than in release-1.1 all session (run clean-f2cc91d).
