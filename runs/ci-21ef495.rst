ci-21ef495: CI after the timed slice-pin delay chains
=====================================================

``bash .ci/run`` on a clean checkout of commit 21ef495, with an empty HOME, alone on the machine but for the two ``signoff run --release`` runs of run clean-f791451 in their last minutes.
Since run ci-6bedef7 the commits changed the top's ECO (``flow/eco.tcl``, the new ``flow/eco_block_skew.tcl`` and the ECO stage's inputs in ``flow/flow.mk``), records and documents; CI runs no ECO.

::

  PASS reference-model (0 s)
  PASS bench-dqm_slice (153 s)
  PASS bench-dqm (380 s)
  PASS place-dqm_slice (96 s)
  PASS check-place-slice (5 s)
  PASS floorplan-dqm_slice (0 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (15 s)
  PASS synth-dqm (8 s)
  PASS early-dqm (10 s)
  PASS x-after-reset (2 s)
  11 passed, 0 failed

The run took 670 s from start to end.
