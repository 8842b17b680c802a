ci-cef09a9: CI at the end of the clean-run pass
===============================================

``bash .ci/run`` on a clean checkout of commit cef09a9, with an empty HOME, alone on the machine.
Since run ci-5b9fe03 the commits changed records, documents and the pending list, and added and then took out again the slice views' input slew (run top-x1); the flow files are those of commit 1b9c679.

::

  PASS reference-model (0 s)
  PASS bench-dqm_slice (149 s)
  PASS bench-dqm (395 s)
  PASS place-dqm_slice (80 s)
  PASS check-place-slice (5 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (0 s)
  PASS early-dqm_slice (13 s)
  PASS synth-dqm (7 s)
  PASS early-dqm (9 s)
  PASS x-after-reset (2 s)
  11 passed, 0 failed

The run took 661 s from start to end.
