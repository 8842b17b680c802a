ci-46f7372: CI at the commit of run layout-ef432c7
==================================================

``bash .ci/run`` on a clean checkout of commit 46f7372, with an empty HOME, at ``nice -n 15`` beside the top's ECO stage of run layout-ef432c7 (05:41 to 06:16).
Its RTL, benches and checks are those of run ci-739001b; the flow files that differ are ``flow/pdn.tcl`` (commit 758f320, the top's M5 straps) and ``flow/eco_fix.tcl`` (commit 46f7372), and CI reads the first through the slice's placement.

::

  PASS reference-model (0 s)
  PASS bench-dqm_slice (724 s)
  PASS bench-dqm (925 s)
  PASS place-dqm_slice (358 s)
  PASS check-place-slice (14 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (46 s)
  PASS synth-dqm (19 s)
  PASS early-dqm (20 s)
  PASS x-after-reset (4 s)
  11 passed, 0 failed

The run took 2112 s from start to end, the longest so far, since it ran at low priority beside a detailed route on 14 threads.
Bench figures are those of run ci-a581eef: slice 100% of lines and 99.71% of branches, mutants 90% of all and of control; top 100% and 98.80%, mutants 93.3% of all and 90% of control, throughput 295.01 Mcells/s in every phase.

The same ``bash .ci/run`` at f1f95a9, which adds run layout-ef432c7's records and figures and changes no RTL, bench, check or flow file, passed 11 of 11 steps in 1044 s with the machine otherwise idle (07:16 to 07:34): reference-model 0 s, bench-dqm_slice 186 s, bench-dqm 545 s, place-dqm_slice 246 s, check-place-slice 8 s, floorplan-dqm_slice 1 s, vt-dqm_slice 0 s, early-dqm_slice 23 s, synth-dqm 15 s, early-dqm 17 s, x-after-reset 3 s.
