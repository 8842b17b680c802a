ci-a581eef: CI on main's mended RTL
===================================

``bash .ci/run`` on a clean checkout of commit a581eef, with an empty HOME, beside run clean-d42c2fb's top route (00:49 to 01:08).
Its RTL is main's after release 1.2: the six mends and their bench cases, and the slice's new output ``lnk_rd_forwarded``.
Run ci-e6c6816, at an earlier commit of the same RTL before the displaced chain start case and the park check were merged, also passed 11 of 11 (1455 s, beside the slice's route).

::

  PASS reference-model (1 s)
  PASS bench-dqm_slice (204 s)
  PASS bench-dqm (581 s)
  PASS place-dqm_slice (258 s)
  PASS check-place-slice (9 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (29 s)
  PASS synth-dqm (14 s)
  PASS early-dqm (20 s)
  PASS x-after-reset (4 s)
  11 passed, 0 failed

The run took 1122 s from start to end.

.. list-table:: Bench figures under ``signoff`` (steps bench-dqm_slice and bench-dqm)
   :header-rows: 1

   * - figure
     - slice
     - top
   * - bench items
     - 15 of 15
     - 16 of 16
   * - lines, branches
     - 100%, 99.71%
     - 100%, 98.80%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - throughput
     -
     - 295.01 Mcells/s a slice in the workload, one-cell and spread-bank phases

The slice's survivors are 11, 23, 26, 97 and 108 and the top's 9, 24, 97 and 103, the same lines of RTL as the survivors that runs bench-slice-1 and bench-top-1 explain.

Run ci-739001b repeated it on a clean checkout of commit 739001b, which adds the top's M5 strap cap in ``flow/pdn.tcl`` (its slice branch unchanged) and records, beside the top's ECO (01:12 to 01:34)::

  PASS reference-model (0 s)
  PASS bench-dqm_slice (228 s)
  PASS bench-dqm (659 s)
  PASS place-dqm_slice (308 s)
  PASS check-place-slice (16 s)
  PASS floorplan-dqm_slice (2 s)
  PASS vt-dqm_slice (0 s)
  PASS early-dqm_slice (45 s)
  PASS synth-dqm (21 s)
  PASS early-dqm (29 s)
  PASS x-after-reset (6 s)
  11 passed, 0 failed

It took 1314 s.
