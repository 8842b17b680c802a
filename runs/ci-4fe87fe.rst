ci-4fe87fe: CI after the top's second ECO change
================================================

``bash .ci/run`` on a clean checkout of commit 4fe87fe, with an empty HOME, at low priority beside the top's ECO stage (run top-e2) and the flat timing check of run top-e1.
Since run ci-bd61125 the commits changed the ECO stage (the port-register search, block skew trims and estimates on changed nets), the top's planted fault build, the block skew check's default database, records and documents.

::

  PASS reference-model (0 s)
  PASS bench-dqm_slice (235 s)
  PASS bench-dqm (578 s)
  PASS place-dqm_slice (124 s)
  PASS check-place-slice (8 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (0 s)
  PASS early-dqm_slice (21 s)
  PASS synth-dqm (11 s)
  PASS early-dqm (15 s)
  PASS x-after-reset (3 s)
  11 passed, 0 failed

The steps took 996 s in all.
