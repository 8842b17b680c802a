link-lost: a LOST held for its queue's link writes, and the order of reads and writes at the banks
==================================================================================================

We ran ``signoff run --only lock,design,bench,coverage,mutants`` at both levels, with one or two threads, on 4eae4f8 with the change of b559382 (folders ``bench-slice-a2`` and ``bench-top-a2``), on b559382 itself (``bench-slice-c1`` and ``bench-top-c1``), and at the top on b559382 with the bench of edac36b (``bench-top-b3``).
The twelve runs of that bench also pass on 4418dee.
The failing cases were run with Verilator on copies outside the repository, with the top bench's own command line (``+test=NAME +seed=N +period_ns=1.1299``).
Gate-level simulation and the Murphi models were not run.

A LOST and its buffer's link write
----------------------------------

Design review row 23 found that a ``LOST`` did not wait for a link write of its broken queue, because the stall of row 17 compares the head address, which a broken queue no longer has.
The new run ``lost_reuse`` builds the case at the top's ports.
Flow F on one slice is broken by a double-bit error while the other slices keep bank 0 reading, a cell that ends F's packet makes the write of F5's entry wait at bank 0, and F5 goes to the next slice as soon as its ``LOST`` is back.
That slice is ahead in bank 0's write rotation, so a late write of the broken queue lands last.
On the RTL of 4eae4f8 every seed from 1 to 6 failed::

  lost reuse: buffer 0080 came back from slice 0 at cycle 654
  BENCH FAIL CELL with buffer 011e that is not queued (test lost_reuse, cycle 791, 893.186 ns)

With the bank checks below in the bench, the same run stops at the late write itself::

  BENCH FAIL link write naming 011e landed on the entry of buffer 0080, which no queue of that flow holds (test lost_reuse, cycle 718, 811.268 ns)

Each held link write now keeps its queue's tag, and a ``LOST`` waits a slot while any write of its tag is held in the slice or unacknowledged at the top.
A ``LOST`` also no longer cancels an unsent write that matches the stale head slot of its broken queue.
F5 now comes back at cycle 738, 84 cycles later, once the write of its entry has landed, and the run passes.

The first top mutant runs after the fix left ``entry_tag[i] == dequeue_tag`` stuck at 0 in slice 1 alive, since the run broke a queue on slice 0 only.
The reuse run now repeats ``lost_reuse`` with the broken queue on each slice in turn.

The run ``stale_head``, also part of the reuse run, covers the cancellation.
After its second ``LOST``, flow T's slots keep showing T2, which then joins flow Q on the same slice.
Four writes of that slice wait at bank 0, so the write of T2's entry for the cell behind it is held unsent when T's next ``LOST`` is taken.
In a copy with the cancellation on a ``LOST`` put back, seeds 1 to 6 failed, for seed 4 with::

  BENCH FAIL CELL with buffer 00f4 that is not queued (test stale_head, cycle 743, 838.951 ns)

Buffer 00f4 is T3, which Q read from T2's old entry.
On the design all six seeds pass.

Reads overtaken at a bank
-------------------------

The crossbar note derives a five-cycle margin that keeps a newer use's write behind an older read of the same entry, and no bench checked it.
The bank model now lists every access that it applies, and the top bench judges each one against the buffers it has handed out (``entry_read_order`` and ``entry_write_owner``, described in the crossbar note).
The new run ``read_reuse``, also part of the reuse run, has slice 3's read of buffer A's entry wait behind its own older read at bank 0 while A is dequeued, and sends A at once to slice 1, whose write of A's entry goes to an idle bank 7.
On the design, for seed 4::

  read reuse: buffer 00af back at cycle 3859, its entry last read at cycle 3854 and written by slice 1 at cycle 3871

In a copy of the RTL whose bank arbiters hold their read pointer at slice 0, slice 3's reads at bank 0 wait as long as slices 0 to 2 read there::

  BENCH FAIL a write of buffer 00af's next use (cycle 3871) overtook an older read of its entry in bank 7 (buffer back at cycle 3859) (test reuse, cycle 3946, 4458.585 ns)

All twelve runs also passed for seeds 21 to 35 (``table`` left out, whose seeds 28, 33 and 35 already fail on the bench without these changes), with no false alarm from either check; ``stale_head`` was added after that sweep, and the reuse run that holds it passed for the same seeds.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``lost_reuse``, seeds 1 to 6
     - 6 fail
     - 6 pass
   * - ``read_reuse`` with the arbiters' read pointer held
     - not checked
     - fails at ``entry_read_order``
   * - ``stale_head``, seeds 1 to 6
     - 6 fail
     - 6 pass
   * - slice mutants
     - 27 of 30, 18 of 20 (ci-7c5706f)
     - 27 of 30, 18 of 20 (bench-slice-a2); 26 of 30, 18 of 20 (bench-slice-c1)
   * - slice coverage, lines and branches
     - 100%, 99.7% (ci-7c5706f)
     - 100%, 99.7% (bench-slice-a2 and bench-slice-c1)
   * - top mutants
     - 28 of 30, 16 of 20 (ci-7c5706f)
     - 28 of 30, 16 of 20 (bench-top-a2); 27 of 30, 16 of 20 (bench-top-c1); 27 of 30, 17 of 20 (bench-top-b3)
   * - top coverage, lines and branches
     - 100%, 98.8% (ci-7c5706f)
     - 100%, 98.8% (bench-top-a2, bench-top-c1 and bench-top-b3)

Left unchecked:

* ``entry_read_order`` judges a read only where the new holder has no later cell or more than two cells ahead of the buffer. A stale read of a buffer that heads its new queue is caught only through the cells that the old slice then gives.
* The link Murphi model does not model ``LOST``, and it was not extended for the new rule, which row 23 asked for.
