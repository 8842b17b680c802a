ci-f64aa30: CI passes 12 of 12 at f64aa30, with the top's per-slice reset registers and the link queues' reset gate
=================================================================================================================

``bash .ci/run`` on a clean clone of commit f64aa30 with an empty HOME, at priority 10, beside the slice's ECO stage and the top's placement of run layout-f64aa30, from 22:59 to 23:31 UTC.

::

  PASS reference-model (0 s)
  PASS unit-benches (155 s)
  PASS bench-dqm_slice (702 s)
  PASS bench-dqm (742 s)
  PASS place-dqm_slice (288 s)
  PASS check-place-slice (10 s)
  PASS floorplan-dqm_slice (1 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (32 s)
  PASS synth-dqm (21 s)
  PASS early-dqm (20 s)
  PASS x-after-reset (4 s)
  12 passed, 0 failed

Top bench figures from ``build/signoff/ci-dqm/report.json``: every throughput figure 295.01 Mcells/s, lines 100%, branches 98.86%, mutants 28 of 30 (93.3%) and 18 of 20 in control (90.0%).
The survivors are mutants 9 (``busy`` of slice 1's notification ring stuck at 0), 24 (slice 3's bit of ``~walk_pending`` stuck at 1 in ``core_ready``), 95 (``entry_tag[i] == dequeue_tag`` stuck at 0 in slice 1's ``tag_in_flight``) and 96 (no reset on the first stage of ``u_sched_running_sync``).
Mutants 9, 24 and 96 are the survivors that run bench-top-1 gives reasons for (96 was numbered 97 there).
Mutant 95 is new to the top's draw, which changed with the RTL; its reason has not been read.
The read-queue count mutant of commit 094c0b1's draw is gone, since the count's reset is now a gate of its own.

The CI steps do not run the lost-slot cases (``make wait-slots``), which fail on this RTL (run bench-wait-slots).

A second dry run at commit 28d2ea2, with the ``lost_in_flight`` phase in the top bench, passed 12 of 12 in 30 min 19 s at priority 19 beside the top's ECO (``real 30m18.972s``).

A third dry run at commit 6d4fab9, with the ECO's corrected Vt-swap check and close-out sessions in the flow, passed 12 of 12 in 20 min 31 s, nearly alone (``real 20m30.948s``); later commits change only documents and run records.
