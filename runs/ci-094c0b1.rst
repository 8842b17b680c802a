ci-094c0b1: CI passes 12 of 12 at 094c0b1, the unit benches among them
======================================================================

``bash .ci/run`` on a clean clone of commit 094c0b1 (branch of the held link writes, before its merge) with an empty HOME, at priority 10, beside the top's final and ECO stages of run layout-07d80ab.
Commits after it change only documents and run records.

::

  PASS reference-model (1 s)
  PASS unit-benches (43 s)
  PASS bench-dqm_slice (209 s)
  PASS bench-dqm (663 s)
  PASS place-dqm_slice (655 s)
  PASS check-place-slice (11 s)
  PASS floorplan-dqm_slice (2 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (59 s)
  PASS synth-dqm (134 s)
  PASS early-dqm (127 s)
  PASS x-after-reset (4 s)
  12 passed, 0 failed
  real	31m48.583s

Top bench figures from ``build/signoff/ci-dqm/report.json``: 12 runs in 12.2 s of simulation, every throughput figure 295.01 Mcells/s (the new short-queue phase included), lines 100%, branches 98.85%, mutants 28 of 30 (93.3%) and 17 of 20 in control (85.0%).
