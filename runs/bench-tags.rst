bench-tags: the tag of a packet turned away by a live queue
===========================================================

A copy of the RTL with one operator changed in ``dqm_enqueue`` passed every run of both benches::

  old: decided_tagged <= compute || (matched && found_hit);
  new: decided_tagged <= compute && (matched && found_hit);

Since ``compute`` needs ``!matched``, the new line holds ``decided_tagged`` at 0, and every ``DROP`` and ``OVER`` result then carries tag 0.
The specification gives such a result the queue's tag, or 0 for a flow with no queue (*Interface of the dynamic queue manager*, section *Dequeue result ports*, table *Result codes*).
So the fault shows at the ports of both levels: a packet that a live queue turns away, at its limit or because it is broken, comes out with tag 0 in place of the queue's.
We added the missing case to both benches and left the RTL as it is.

Cause
-----

* Every queue that the benches turned away at its limit held tag 0.
  The free pool hands out the lowest free tag, and the limit cases start their queues on an empty slice: the first queue of the slice bench's ``limits`` run, and the queue after the 512 flows are drained in the top bench's ``pool`` run.
* The slice bench's result check takes tag 0 for any ``DROP`` or ``OVER``.
  The bench follows the queues by their notifications, and a cell after a turned-away first cell finds no queue, and gives tag 0, once the queue is released, which the bench may hear of later.
  Its ``limits`` run had two turned-away first cells of queues with tags other than 0, at limits of one on class 5 (tag 2) and on class 2 (tag 3), and on the changed RTL both passed with tag 0 (seen with a print in a copy of the bench, outside the repository).
* The top bench checks the tag of every ``OVER`` whose flow's queue is live against that queue's tag, but met no such result with a tag other than 0.

The new case
------------

Both benches end a run with a queue whose tag is not 0, at a limit of one cell, and a packet of three cells offered to it: the queue's limit check turns away the first cell (``compute``), and the packet's record the other two while the table still finds the queue (``matched && found_hit``).
Each of the three ``OVER`` results must carry the queue's tag, the queue must keep its one cell, and the case fails if the queue holds tag 0.

* Slice bench, end of the ``limits`` run: a limit of one on class 4, with the earlier queues of the run still live, so the new queue takes tag 3.
* Top bench, end of the ``pool`` run: in each slice, a limit of one on the class of the last queue of the run, which holds one cell and a tag other than 0 (tag 1 in the failure below).

A new array in each bench, ``turned_away_tag``, keeps the tag of each buffer's last ``DROP`` or ``OVER`` result.

Three copies of the RTL, each with line 288 of ``dqm_enqueue`` changed as below, were built with Verilator 5.046 and the bench's flags, and run with the command lines of the twelve runs of each bench.
Each copy fails the slice bench's ``limits`` run and the top bench's ``pool`` run, and passes the other 22 runs; main's RTL passes all 24::

  compute && (matched && found_hit)   (the fault above)
    BENCH FAIL cell 0 of a packet turned away by its live queue has tag 0, the queue's is 3 (test limits, cycle 1090, 1232.156 ns)
    BENCH FAIL OVER with tag 0 for a queue with tag 1 (test pool, cycle 4678, 5285.107 ns)
  compute                             (the record's term lost)
    BENCH FAIL cell 1 of a packet turned away by its live queue has tag 0, the queue's is 3 (test limits, cycle 1090, 1232.156 ns)
    BENCH FAIL OVER with tag 0 for a queue with tag 1 (test pool, cycle 4681, 5288.497 ns)
  matched && found_hit                (the limit check's term lost)
    BENCH FAIL cell 0 of a packet turned away by its live queue has tag 0, the queue's is 3 (test limits, cycle 1090, 1232.156 ns)
    BENCH FAIL OVER with tag 0 for a queue with tag 1 (test pool, cycle 4678, 5285.107 ns)

At the top the general check fails first, at the result itself; the case's own check would judge once the run has settled.

Each new check was also seen to fail on its own, on copies of the benches in the build folder, each run alone:

* the top's tag check, with the general check's ``OVER`` tag compare switched off, on the first copy of the RTL: ``BENCH FAIL slice 0: cell 0 of a packet turned away by its live queue has tag 0, the queue's is 1 (test pool, cycle 4723, 5337.083 ns)``;
* the top's check that the queue's tag is not 0, on main's RTL, with every queue drained and the run's last flow queued again before the case: ``BENCH FAIL slice 0: the queue for the turned-away tags holds tag 0 (test pool, cycle 4784, 5406.007 ns)``;
* the slice's check that the queue's tag is not 0, on main's RTL, with every queue drained before the case: ``BENCH FAIL the queue for the turned-away tags was not placed, or holds tag 0 (test limits, cycle 1118, 1263.793 ns)``.

The count of three ``OVER`` results and one queued cell was not seen to fail on its own.

Under ``signoff``
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - bench-tags
   * - slice bench runs passed
     - 12 of 12
     - 12 of 12
   * - top bench runs passed
     - 12 of 12
     - 12 of 12
   * - slice mutants caught, all and control
     - 27 of 30, 18 of 20 (layout-ef432c7)
     - 27 of 30, 18 of 20
   * - top mutants caught, all and control
     - 28 of 30, 19 of 20 (bench-top-2)
     - 28 of 30, 19 of 20
   * - slice bench coverage, lines and branches
     - 100%, 99.7% (ci-46f7372)
     - 100%, 99.7% (852 of 852, 346 of 347)
   * - top bench coverage, lines and branches
     - 100%, 98.8% (ci-46f7372)
     - 100%, 99.1% (1,107 of 1,107, 434 of 438)

``signoff``'s draw does not hold this fault; its survivors are those of runs ci-a581eef and bench-top-2 (slice 11, 23, 26, 97 and 108; top 9, 24 and 96).

Commands
--------

On the tree of commit 3ef3466, the two side by side, with nothing else running:

* ``signoff run signoff/dqm_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/m43-slice``: the four groups pass, bench 15 of 15 items in 101 s, coverage in 104 s, mutants in 254 s.
* ``signoff run signoff/dqm.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/m43-top``: the four groups pass, bench 16 of 16 items in 137 s, coverage in 172 s, mutants in 571 s.

The three copies were made and run in the build folder, outside the repository, with the bench's sources and Verilator flags (``--binary --timing --timescale 1ns/1ps``) and ``+period_ns=1.1299``.

Not checked
-----------

* Gate-level simulation was not run; the RTL is unchanged.
* The ``DROP`` that a broken queue gives its packet's first cell also carries the queue's tag. The top bench judges its tag through the check that a ``DROP`` with tag 0 has no live queue; the slice bench takes tag 0 there too, and neither bench has a case for it with a tag other than 0.
* The slice bench's result check still takes tag 0 for any ``DROP`` or ``OVER`` outside the new case.
