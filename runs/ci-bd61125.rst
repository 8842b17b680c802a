ci-bd61125: CI after the link return budget and the ECO changes
===============================================================

``bash .ci/run`` on a clean checkout of commit bd61125, with an empty HOME, at low priority beside the slice's sign-off and the top's ECO.
It is the first CI run with the 400 ps budget on ``lnk_ret_valid`` and ``lnk_ret_id`` in the slice's constraints and sign-off configuration.
The dry run at 79d4492 before it failed one step, the early sign-off of the placed slice, on the configuration's old 880 ps entry for those pins (``sdc input_delay/func``), fixed in cbb7cfb.

::

  PASS reference-model (1 s)
  PASS bench-dqm_slice (217 s)
  PASS bench-dqm (648 s)
  PASS place-dqm_slice (190 s)
  PASS check-place-slice (12 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (34 s)
  PASS synth-dqm (19 s)
  PASS early-dqm (21 s)
  PASS x-after-reset (4 s)
  11 passed, 0 failed

The steps took 1,148 s in all.
Later commits change the ECO stage, the by-hand patch script, the top's planted fault and the block skew check, which CI does not run, and the records, the pending list and the documents.
