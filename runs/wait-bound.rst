wait-bound: a bound on the link write's wait at its bank
=======================================================

This trial is not on main. Its RTL, unit benches, models and documents are kept as ``runs/wait-bound.patch``, which applies to commit 261b536 (``git apply runs/wait-bound.patch``); it is not in the flow, CI or ``make``, and it was not laid out. It bounds the write's wait but still loses slots, and a drain turn lengthens a read's wait at its bank to four cycles (see What is left), so it is a step toward the mend, not the mend.

We ran the unit benches, the link and bank Murphi models and ``signoff run signoff/dqm.toml -j 3 --only lock,design,bench --out build/signoff/bench-dqm`` on the patched tree, three threads at a time on the shared machine.
The workload figures come from the bench binary that this ``signoff`` run built, run by hand with its own command line (``+test=workload +seed=N +period_ns=1.1299``) for seeds 1 to 120, and from the same bench built on the RTL of commit 261b536.
Coverage, mutants, gate-level simulation and the layout were not run.

Cause
-----

A slice waits for its write acknowledgements twice: for credits when it takes a descriptor, and when a dequeue finds its head's write unacknowledged.
The top let a write wait at its bank without bound.
The write waited behind its own slice's chase read of the same entry, which the slice forwards from that write, and a bank that held two writes committed none in any cycle in which it granted a read.
When the reads and writes of all four slices met at one bank, a write could wait seven cycles or more, and its slice lost a slot.

Fix
---

A read whose ``lnk_rd_forwarded`` bit is set is answered by the crossbar without its bank from the cycle after its request, so it neither takes a bank cycle nor holds a write back.
A bank that refuses a write for room takes the next cycle as a drain turn, in which it grants no read, writes its oldest held write into the array and commits a new one.
Turns are at least five cycles apart, so a read still waits at most four cycles at its bank.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of 261b536
     - drain turns
   * - crossbar bench, four writes meeting at bank 5, slice 0's write from request to commit
     - 7 cycles (fails)
     - 6 cycles
   * - crossbar bench, longest write at the head of its queue since a read last held it back
     - 8,008 cycles (fails)
     - 20 cycles
   * - crossbar bench, longest read bid at its bank
     - 3 cycles
     - 4 cycles
   * - top bench ``workload``, seeds 1 to 120 with a window short of one descriptor and one cell a slot
     - 30
     - 8
   * - top bench under ``signoff``
     - 16 of 16
     - 16 of 16

The bank model passes with 3,357 states and fails after 1,042 states without drain turns and after 1,625 with turns four cycles apart.
The link model passes with 7,508,437 states in 86 s, and fails after 3,954 states when writes never wait for reads of their entry and after 2,343 when only reads of other slices hold them back.

What is left
------------

Each of the 8 seeds that still lose a descriptor shows four unacknowledged writes at the slice's admission check, for example seed 28 in window 10 of the short-queue phase::

  BENCH FAIL short queues window 10: slice 0 took 1999 descriptors and gave 2000 cells in 2000 slots (test workload, cycle 94040, 106256.361 ns)

In that case four slices write bank 4 within a few cycles while three of them read it, and the bank commits a write only in its drain turns and in its few cycles without a read.
A copy with four held writes a bank (``HELD_WRITES`` 4) lost no slot in seeds 1 to 120 and passed the crossbar's unit bench.
Its area and timing were not looked at.

The pipeline model with returns up to six cycles after the request, which a drain turn allows, fails "dequeue waited for its head after a single bank wait" after 46,800 states.
No top bench run has shown that loss.

The trial also moves ``lnk_rd_forwarded``, a slice output, into the read request path (the head entry's id select, the read request decode, the write-clear compare and ``read_granted``), where it was read only in the return cycle before. That path was not timed.
