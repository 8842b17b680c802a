bench-top-2: a LOST whose queue's link write waits at a full bank
==================================================================

In run ci-f64aa30 mutant 95 of the top's draw survived.
It holds ``entry_tag[i] == dequeue_tag`` at 0 in ``tag_in_flight`` of slice 1's ``dqm_link_write``, so a ``LOST`` no longer waits for the link writes of its queue.
The specification says that a ``LOST`` leaves only when no link write of its queue is held in the slice or waits at the top (*Interface of the dynamic queue manager*, section *Link errors*).
We found an input at the specified clocks that shows the mutant in a link entry, added it to the top bench, and left the RTL as it is.

Cause
-----

A write is acknowledged once its bank has committed it, and a bank holds two committed writes, which it writes into its array only in a cycle without a read.
While the other slices read a bank in every cycle and it holds two writes, a third write to it stays at the top unacknowledged for as long as the reads go on.
A ``LOST`` that leaves then stands for a buffer that the buffer block may present at once to another slice.
If that slice is ahead in the bank's write rotation, its write of the buffer's entry is committed first, and the broken queue's old write lands on the entry after it.
The new queue's chase would then follow the old link into the broken slice's buffers.

The ``lost_reuse`` phase of the ``reuse`` run was meant to build this race but no longer does on this RTL.
Its write of F5's entry meets a bank with no held write, so it is committed at once and acknowledged in the cycle after it leaves the slice, well before the first ``LOST``.
A trace module bound into the slices, in a build outside the repository, shows this for slice 0 (times in ns, rounded)::

  1899 push write addr 0d70 tag 0
  1900 lnk_wr addr 0d70
  1901 lnk_wr_ack
  1923 LOST compute tag 0 stall 0 count 0 sent 0

The new case
------------

``test_lost_in_flight`` runs for each slice as the broken one, as ``+test=lost_in_flight`` and as the last phase of the ``reuse`` run, which prints no figure.
The other three slices dequeue 64 cells each from queues in bank 0.
Meanwhile flow K on the broken slice takes two cells that write two entries in bank 0, which fill the bank's held writes and leave the next slice first in its write rotation.
Cell Y then ends flow F's packet and writes F5's entry in bank 0, and that write waits at the top.
F is dequeued whole, the read of F2's entry has a double-bit error, and F5 goes to the next slice as soon as the ``LOST`` that stands for it is back, as the fourth cell of flow G with one more cell behind it.
On the RTL the ``LOST`` results wait until the reads stop (trace of slice 1, stall high with one write sent and held)::

  1377 push write addr 0d48 tag 0
  1378 lnk_wr addr 0d48
  1399 LOST compute tag 0 stall 1 count 1 sent 1

Mutant 95 was applied by hand to a copy of the RTL in the build folder: a copy of ``dqm_link_write`` with the compare replaced by 0, used only by a copy of ``dqm_slice`` that slice 1 of a copy of ``dqm`` instantiates.
It was built with Verilator 5.046 and the bench's flags and run with the bench's command line.
Both ``lost_in_flight`` and ``reuse`` fail on it, and the other eleven runs pass::

  BENCH FAIL link write naming 00be landed on the entry of buffer 0d48, and names no later cell of the flow of any holder since the entry's last write (test lost_in_flight, cycle 1355, 1531.014 ns)
  BENCH FAIL link write naming 01a6 landed on the entry of buffer 3288, and names no later cell of the flow of any holder since the entry's last write (test reuse, cycle 5495, 6208.801 ns)

``signoff``'s own mutant 95 fails the ``reuse`` run with the same line.
Seeds 1 to 12 of ``lost_in_flight`` pass on the RTL and fail on the copy, in a build at -O0 with the trace module.

.. list-table::
   :header-rows: 1

   * - figure
     - ci-f64aa30
     - bench-top-2
   * - F5 back after F's commands, slice 1, RTL
     -
     - 147 to 150 cycles (seeds 1 to 12)
   * - F5 back after F's commands, slice 1, mutant 95
     -
     - 30 to 34 cycles (seeds 1 to 12)
   * - mutants caught, all
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 18 of 20
     - 19 of 20
   * - ``slice_mcells_per_s``
     - 295.01
     - 295.01

Commands
--------

Both runs were made on the tree of commit 2953b9e with two cores, on a machine shared with a layout run:

* ``signoff run signoff/dqm.toml -j 2 --only lock,design,bench --out build/signoff/bench-dqm`` passed lock, design and bench (16 of 16 items, 82 s).
* ``signoff run signoff/dqm.toml -j 2 --only lock,design,bench,mutants --out build/signoff/mutants-dqm`` passed all four groups, mutants in 782 s. Mutant 95 is caught by ``test=reuse,seed=4``, and ``build/signoff/mutants-dqm/mutants/runs/95.log.cmd`` repeats it alone.

The survivors are 9, 24 and 96, with the reasons of run bench-top-1 (96 was numbered 97 there).

Not checked
-----------

* Coverage and gate-level simulation were not run.
* The mutant was applied by hand in slice 1 only, although the case runs with each slice as the broken one.
* ``lost_reuse`` stays as it is, although it no longer holds its write at the top.
