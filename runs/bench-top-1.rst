bench-top-1: command lane ready timing, and the top bench's surviving mutants
=============================================================================

We ran ``signoff run signoff/dqm.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/bench-dqm`` on the tree of commit dced737, since ``make bench-dqm`` runs the bench alone and no coverage or mutants.
The figures before are those of run release-1.0, whose RTL and bench match 1ddd353.
Single tests were run by hand with Verilator and the bench's own command line (``+test=NAME +seed=N +period_ns=1.1299``), and the failing case on a copy of the RTL outside the repository.
Gate-level simulation and the other sign-off groups were not run.

Command lane ready after a reset
--------------------------------

Design review row 29 found ``sch_cmdN_ready`` low one ``sched_clk`` cycle longer than the specification allowed after a reset with ``sch_cmdN_valid`` held high.
The RTL stays as it is.
The specification (*Interface of the dynamic queue manager*, section *Scheduler ports (north edge)*) now reads:

  ``sch_cmdN_ready`` is low while either reset is asserted and until the lane has been resynchronised after it, which is at the sixth rising edge of ``sched_clk`` after the last reset is released.
  It is also low in the first cycle of ``sch_cmdN_valid`` after a cycle without it, and in the first cycle after the lane has been resynchronised, while the lane's clock gate opens.
  A command held on ``sch_cmdN_valid`` through a reset is therefore taken at the eighth rising edge of ``sched_clk`` after the release.

The counts come from simulation, and they agree with the RTL's chain of two synchroniser flops, the lane reset register, two more flops and the lane-open register, then the wake-up register.
The top bench now counts ``sched_clk`` edges from the release.
It fails a transfer before the eighth edge, ready low at the eighth with valid held through the reset, ready high in the first cycle of valid after a cycle without it, and ready low in the second cycle while at most four commands are outstanding.
Run ``idle_resets`` holds a command on every lane through each reset alone and checked 24 rises of each kind, and it fails if either count is zero.
All twelve runs pass, and seeds 21 to 24 of ``idle_resets``, ``sched_reset``, ``core_reset``, ``pool``, ``random`` and ``config`` pass as well.

In a copy whose ``dqm_reset_control`` takes one more ``sched_clk`` register before ``command_lane_open``, both ``idle_resets`` and ``sched_reset`` fail::

  BENCH FAIL sch_cmd0_ready low at sched_clk edge 8 after the reset, with sch_cmd0_valid held through it (test idle_resets, cycle 341, 384.747 ns)

Mutants
-------

The pool test now sends a three-cell packet of a new flow against a class limit of 0, expects three ``OVER``, raises the limit and expects the flow's next packet to be queued, since the end cell frees the packet's record (section *Packets*).
Mutant 2, where the end cell never clears the record in slice 0, now fails that run::

  BENCH FAIL OVER for new flow buffer 08a3 with a class limit of 32767 (test pool, cycle 4576, 5169.857 ns)

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - bench-top-1
   * - mutants caught, all
     - 27 of 30
     - 28 of 30
   * - mutants caught, control
     - 18 of 20
     - 18 of 20
   * - line coverage
     - 100% (1038 of 1038)
     - 100% (1038 of 1038)
   * - branch coverage
     - 98.79% (408 of 413)
     - 99.03% (409 of 413)
   * - ``slice_mcells_per_s``
     - 295.01
     - 295.01

The verdict was SIGNOFF PARTIAL, with lock, design, bench, coverage and mutants passing.
We found no input at the specified clocks that makes the other four survivors differ at the ports.

* Mutant 9 (``busy`` of slice 1's notification ring stuck at 0). The lane takes a word in every ``sched_clk`` cycle and the ring gets at most one push a slot, so each entry leaves in the next cycle, the first of a slot, where the root gate is always open. Only a scheduler clock below about 300 MHz would fill the lane, and the bench keeps the specified 800 MHz.
* Mutant 24 (slice 3's bit of ``~walk_pending`` stuck at 1). Each slice registers ``slice_ready`` from ``sched_ready``, so ``slice_ready`` is low in the cycle in which ``sched_ready`` rises, and ``walk_pending`` is cleared before ``core_ready`` reads it.
* Mutant 97 (no reset on the first stage of ``u_sched_running_sync``). That stage then follows the scheduler side's lane reset while the core side's is low, and ``sched_ready`` rises one ``clk`` cycle early in release phases where the scheduler side came out first. This moves the start of the state walk and the return of ``descN_ready`` by a cycle, and the specification gives the order of those events but no cycle count.
* Mutant 103 (bit 1 of ``count - 1`` stuck at 0 in slice 1's read queue at the top). A slice has at most two chase reads outstanding, so the queue only counts down from 1 or 2, where that bit is 0 anyway.
