link-order: buffer reuse across slices, and the top bench under coverage
=========================================================================

We ran ``signoff run signoff/dqm.toml -j 3`` on the RTL of f83c8be and again after commits 4a40ecf to 92446a2.
The groups were ``design,bench`` (folders ``link-bench-base`` and ``link-bench``), ``coverage`` (``link-cov-base`` and ``link-cov``) and ``design,bench,mutants`` (``link-mutants``).
The link Murphi model was translated and run with the commands of ``make model``, but on 3 threads.

Buffer reuse across slices
--------------------------

A second review of the plan gave this case.
Slices 1 to 3 keep bank 0 reading in every cycle, and slice 0 dequeues cell A while the write of A's entry waits at the top.
The buffer block then gives A at once to slice 1, where C joins behind it.
If slice 1's write lands first, the entry holds B.
The new run ``dqm_tb +test=reuse`` builds this at the top's ports under both orders of bank 0's write rotation.
It passes on the design as it stands::

  reuse round 0: buffer 00d0 left slice 0 91 cycles after its command
  reuse round 1: buffer 0ad8 left slice 0 90 cycles after its command
  BENCH PASS

We then took the stall on a sent write out of ``dqm_link_write``, and its ``CELL`` assertion with it, in a copy outside the repository::

  reuse round 0: buffer 00d0 left slice 0 10 cycles after its command
  BENCH FAIL CELL with buffer 01af that is not queued (test reuse, cycle 791, 893.186 ns)

All 30 seeds tried failed this way.
With the assertion left in, the run stops first at ``dqm_link_write.sv:184``.
The rule of design review row 17 already covers the case, so the design was not changed (row 20).
The bench allows twelve runs at most, so the two random runs became one run of two rounds (``+test=random +seed=3 +rounds=2``).

The link model already moved buffers between slices.
It did let a slice's second read hold back writes at its bank, although in the crossbar that read does not bid until the slice's older read is granted.
With reads in request order the model found counterexample L3, a newer use's write passing such a read.
The crossbar note now shows that timing rules this out, with five cycles to spare, and the model takes that as its one timing rule.

The state walk in the top bench
-------------------------------

The first coverage run failed::

  ERROR coverage     1 of 2 items passed, 69 s
          error run: run test=sched_reset,seed=8 of dqm_tb does not pass: BENCH FAIL first-cell report
          for flow 168dedd554 whose queue (tag 2) is live (test sched_reset, cycle 2782, 3143.497 ns)

The coverage build orders the bench's processes differently, so the same seed makes other traffic.
A queue's last cell left in the cycle in which the scheduler reset was asserted, so its release report was lost.
A new cell of the flow, taken after the walk, then kept the bench from seeing the release.
Other seeds showed two more faults of the bench.
In some, a queue released unseen had started again on another tag before the walk.
In others, its tag had gone to another flow.
On the old bench, 17 of the first 40 seeds of ``sched_reset`` failed in the normal build.
The bench now keeps a flow's tag only when the walk reports it with the same generation and class.
Any other flow is matched to the remaining notifications by count, class and head cell.
All of the first 100 seeds pass, as do seeds 1 to 20 of every other run except ``table`` (not swept).

Mutants
-------

The first mutant run with the reuse run in place caught 27 of 30 and 16 of 20 in control.
Three survivors were in the top's own logic:

* ``bank_returning[2]`` stuck at 1
* bit 2 of the syndrome stuck at 1 in bank 3's check-bit compare
* bit 1 of a read queue's count stuck at 0 on a push

The random runs reach them in some orderings and not in the mutant build's.
The ecc run now reads, in every bank, one entry corrupted in each of the seven check bits, as the last word that its bank returns.
The contention run ends with two queues a slice in bank 0, which puts both of a slice's reads in its top queue.
The second run caught all three.

These mutants survive.

* ``u_notify.busy`` stuck at 0 only narrows a root clock gate's enable, which other terms keep open.
* The ``rst_n`` of a scheduler-running synchroniser stuck at 1 is hidden, because the synchroniser settles within two edges while ``clk`` runs through the reset.
* Bit 1 of ``count - 1`` in a two-entry read queue is 0 whenever it is used.
* An inverted seed select writes seeds on limit writes and not on seed writes, which cannot be seen at the pins (design review row 19).

Coverage
--------

Coverage counts every RTL module under the top, slice modules included, and each module once however many instances it has.
It reaches 957 of 957 lines and 374 of 377 branches.
We took the top's own modules out of the same coverage data, counting lines the same way.
They reach 175 of 175 lines and 64 of 66 branches (our count, which finds 365 branches in all where ``signoff`` counts 377).
No exclusion was needed.
Three branches are not reached:

* the saturation of ``deq_ecc_count``, which takes 65,535 corrected reads
* the ``test_mode`` bypass of the reset synchronisers, which the bench does not use
* one branch in the slice's ``dqm_context_update``, line 227

.. list-table::
   :header-rows: 1

   * - figure
     - f83c8be
     - 92446a2
   * - top bench runs
     - 12 of 12 pass (link-bench-base)
     - 12 of 12 pass (link-bench)
   * - ``FIGURE slice_mcells_per_s``
     - 295.01
     - 295.01
   * - ``sched_reset``, seeds 1 to 40
     - 23 pass
     - 40 pass
   * - coverage
     - run fails on ``sched_reset`` (link-cov-base)
     - lines 100%, branches 99.2% (link-cov)
   * - top mutants
     - 27 of 30, 16 of 20 (ci-b68b3dd)
     - 29 of 30, 17 of 20 (link-mutants)
   * - link model
     - 7,202,665 states, 109 s, reads in any order
     - 17,150,645 states, 251 s, reads in request order

Left unchecked:

* No testbench checks the timing margin that keeps a newer use's write behind an older read of its entry.
* The link model waits for every write to a returned buffer's entry, where the RTL cancels unsent ones. With cancellation and two read ids the model did not finish in five minutes.
* ``make model`` itself was not run, and the pipeline model, which did not change, was not run again.
