Murphi models
=============

Two Murphi models check the link protocol and the slice pipeline at the smallest sizes at which their requests collide.
``model/link.m`` is a message model of the link requests, returns and acknowledgements between two slices and two banks.
``model/pipeline.m`` follows one slice cycle by cycle, with its table, stash, free pool, contexts, link writes and link chase, against a bank that can hold a read back.
Both check ownership, data, order and deadlock, and both carry a reference of what the queues must hold, kept apart from the design state that is checked against it.

We wrote them from the interface specification and the plan's slice and top-level sections, without the RTL.
What they forced us to decide is listed below, with how the RTL now stands on each point.

Running
-------

``make model`` (``model/model.mk``, included by the top Makefile) translates each model with ``rumur --threads 4 --deadlock-detection stuck``, compiles the C with ``gcc -O2 -mcx16`` and runs it under a 300 s limit.
The logs are in ``build/model_murphi``.
A model fails on a broken property, an assertion, a message that its receiver does not expect, a ``cover`` that is never reached, or the time limit.
We use the Debian package ``rumur`` 2025.02.02, and ``make model`` is not part of CI.

.. list-table:: Results of the models (the shared 15-core machine under load)
   :header-rows: 1

   * - model
     - state
     - states
     - rules fired
     - time
     - result
   * - link
     - 136 bits
     - 22,647,945
     - 116,066,612
     - 264 s on 4 threads (run wait-mend)
     - no error, every cover reached
   * - pipeline
     - 340 bits
     - 396,957
     - 12,922,866
     - 85 s on 4 threads (run wait-mend)
     - no error, every cover reached

Both models use scalarsets with rumur's default symmetry reduction, so the counts are of states up to renaming of slices, read ids, flows and buffers.

Link model
----------

The model has two slices, two banks and two buffers, one in each bank.
Messages move between independent rules with no timing, so every order of arrival that a clocked design can produce is among the orders checked.

* A buffer is taken by one slice at a time (the buffer block's rule), may get one link write when a successor joins it, may get one chase read, and is returned on the ``deq`` port.
  The data of a write is the epoch of the buffer's current use, so a write left over from an earlier use shows as wrong data.
* Each slice holds its unacknowledged writes, sends them in order within its credits, and forwards the youngest matching one to a chase read.
  It has two read ids, and the top applies its reads in request order, so a read that waits behind the slice's older read is not a bid at its bank.
* The top has a write queue per slice, and per bank an arbiter that rotates among slices, with one pointer per bank.
  Reads are granted one at a time, forwarded ones through the rotation too, where the crossbar answers them without their bank. A write at the head of its queue is granted whenever no read bid of its own entry is at the bank, other than one that the writer's own slice forwards, and it is committed at once.
  The bank state stands for the crossbar's held writes and its array together, as reads see them.
  Every write enters the queue and may wait there for any number of steps, which stands for other writes to its bank and for a bank whose four held writes are full.
* Returns and acknowledgements are messages to the slice.
  A return for an id with no read out, an acknowledgement with no write out, a second return for one id and a write into a full top queue are errors.

The properties are these.

* No slice holds an unacknowledged write to a buffer that another slice now owns (ownership).
* A read that was not forwarded finds in the bank the entry of the buffer's current use, and forwarded data is that entry too (data).
* Every commit is the oldest sent write of its slice that is not yet committed, so the acknowledgements come in write order (order).
* In every state with work outstanding, one of the steps that retire work (send, grant, return, acknowledge) can be taken (deadlock).
  Each such step shrinks the outstanding work, so every state can drain.

The model leaves out the SEC-DED code and errors, the return mux and all cycle timing but one rule.
A write from a newer use of a buffer is not sent to the top while a read of its entry from an older use waits behind another read of its slice.
The crossbar does not order these two, and only timing keeps the write behind the read (the derivation is in the crossbar note).
Without the rule the model finds counterexample L3.
It has two credits, not four, and with two buffers a slice never has more writes than that, so the credit stall itself is checked only in the pipeline model.
A buffer returns only once every write to its entry is acknowledged, where the RTL cancels a write that has not left the slice and waits only for sent ones.
A cancelled write never reaches the top.
A version that cancelled unsent writes did not finish in five minutes with two read ids (over 66 million states, with the queue still growing), and passed with one read id (933,421 states in 10 s), both with reads in any order.
It keeps one rotation pointer per bank, where the crossbar has one for reads and one for writes.
Either form lets either slice's write go first, depending on the earlier grants, but a run with two pointers did not finish within five minutes, so the crossbar's own form is not checked.

Pipeline model
--------------

One step of the model is one cell slot of three cycles, and inside the step the cycles run in order.
The model's schedule is below, with ages counted from the cycle that takes the descriptor and the command.

.. list-table::
   :header-rows: 1

   * - age
     - event
   * - 0
     - descriptor and command taken, or a replayed command in place of the lane's
   * - 2
     - ways read (the stash is flops and is read at age 3)
   * - 3
     - hit or miss from the way read and the stash
   * - 4
     - hit dropped if the slot ahead releases that tag, else allocation of a tag and a table entry, and the insert
   * - 6
     - merged update of the slot's enqueue and dequeue, link write, release decision
   * - 7
     - table delete and tag free of a released queue

Chase reads go out one a cycle.
A read started from a context waits one cycle in the request register, and a read chained from a return leaves in the cycle the return becomes usable.
A return is usable two to five cycles after its request left, that is two cycles plus a bank wait of up to three, chosen freely for every read.
Link writes are committed after any number of slots, at a slot boundary, and acknowledged at once.

The sizes are two flows on one table index with one way and one stash slot, two tags, five buffers, two read ids and four write credits.
Five buffers is the least at which the chase needs two reads in a row, and the least at which a dequeue can find its head still on a link read.

The properties are these.

* No tag is held by two flows, a flow with a live queue never starts a second one, and a cell never joins another flow's queue or a free tag (tag ownership).
* A buffer is queued once and returned once, on its ``CELL`` or its ``DROP`` (buffer ownership).
* Every ``CELL`` gives the head of the reference queue, and every context holds its queue's count, tail and known head cells (data).
* The reference queue is first in, first out, so the data check is also the order check.
* A command gives ``CELL`` or ``EMPTY`` as the reference does for its tag and generation at the start of the slot, a queue is released exactly when the merged count is zero, and ``DROP`` comes only when no tag or no table entry is free.
* A queue whose known cells have run out always has a chase read out or about to go out, and a chase read never lacks the context it refills (deadlock).
* After a single bank wait since the chase last caught up, no dequeue has to wait for its head.

The model leaves out the hash (both flows share the index by construction), class limits and ``OVER``, configuration writes, link errors and ``LOST``, the notification lane, resets and the state walk, the ``deq`` port's one result a cycle, and SRAM port counts.
It takes context forwarding as complete, so every update and refill of a tag is seen by the next update of that tag.
It forgets a link entry as soon as no chase can read it, so a read of such an entry fails.
A joining cell that becomes a known cell at once writes no link entry, as in the RTL, so the same check shows that no chase reads an entry that was left unwritten.
The model applies a slot's enqueue before its dequeue, so it still writes the entry when a cell joins three known cells and the slot's dequeue takes the head, where the RTL counts two cells and writes none.
The generation is one bit, since commands carry only the current or the previous generation.
Commands with an old generation come only in slots without a descriptor, which halves the run time.

Two outstanding chase reads are never reached at this size (a ``cover`` for them fails).
They need two queues that are both behind, which takes about eight buffers.
In an earlier version of the model one more buffer multiplied the states by about nine (238,813 at four buffers, 2,076,285 at five), so we did not try eight.
The model also cannot tell a chain that reissues from the return pins from one that reissues a cycle later (both pass), so it does not replace the top bench's throughput measurement.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - #
     - decision
     - why
     - in the RTL
   * - 1
     - A fresh link write goes straight to its bank only while the slice's write queue at the top is empty.
     - Counterexample L1.
     - As built (plan, link crossbar section).
   * - 2
     - The slice decides forwarding when it requests a read, from the youngest unacknowledged write to that entry, sent or not.
     - A decision made when the return arrives depends on the return coming before the acknowledgement.
     - As built.
   * - 3
     - No link write of a buffer's entry may reach its bank after that buffer has left on the ``deq`` port. The model holds the buffer's ``CELL`` until every such write is acknowledged.
     - Counterexample L2.
     - As built. The slice cancels writes that are not yet sent and holds the dequeue while a sent one is unacknowledged (design review row 17).
   * - 4
     - A write waits while a read bid of its own entry is at the bank.
     - A buffer can leave while its own chase read waits at the top, and a later write from its next owner must not pass that read (change 3 in the table of checks).
     - Built for every read but one that the writer's own slice forwards. A read bid from the queue whose ``lnk_rd_forwarded`` bit is set, or a fresh read that meets its own slice's unacknowledged write of the entry, holds back none of that slice's writes, and from the queue it is answered without its bank. Writes to other entries are committed into the bank's four held writes unless the bank holds four and a read that takes bank data bids there.
   * - 5
     - A descriptor is taken only while the slice's link writes, held and in flight, stay within its credits.
     - Counterexample P1. The interface specification lists no such condition for ``descN_ready``.
     - Built as a limit of four held writes with a buffer of seven. The interface specification should name it.
   * - 6
     - The tag and the table entry released in a slot are free for a new flow in the next slot.
     - Counterexample P2, and the interface specification's rule that the tag is free from the next slot on.
     - The table forwards the deleted entry. The free pool gives the tag back three cycles later, so either the pool forwards it or the interface specification must say the slot after next.
   * - 7
     - A dequeue whose head is still on a link read takes no cell, and its command is replayed in the next slot ahead of the lane.
     - Counterexample P3.
     - As built.
   * - 8
     - The link write of a joining cell is in the slice's forwarding set no later than the update that makes the cell countable.
     - Otherwise a chase read can reach the bank before the write (change 11 in the table of checks).
     - As built.
   * - 9
     - The chase read of a dequeued buffer's entry goes out before that buffer leaves the slice.
     - After it leaves, the entry may be rewritten by its next use.
     - As built (a dequeue waits a slot for it).
   * - 10
     - A command for a tag that is free at the start of the slot gives ``EMPTY`` even when the slot's enqueue allocates that tag, and a one-cell queue is released only if no cell of its flow joins in the slot.
     - Confirms the interface specification (changes 13 and 14).
     - As built.
   * - 11
     - A read that waits behind its slice's older read must be a bid at its bank before the next use of its buffer can send a write of that entry.
     - Counterexample L3.
     - Holds by timing, with five cycles to spare (crossbar note). Nothing in the RTL enforces it.

Counterexamples
---------------

Each sequence is written at the design's sizes, so that a testbench can replay it.
The models found them in reduced form.

L1, a bypass that passes a queued write
  Literal reading of the rule that a write meeting no other request at its bank is written at once.

  1. In cycle t a slice sends a link write of entry A (bank 0) while bank 0 holds four writes and grants a read that takes bank data, so the write waits in the slice's top queue.
  2. In cycle t+1 the slice sends a write of entry C (bank 1), which is idle, and the write goes straight in.
  3. The acknowledgement in t+2 is for C, but the slice takes it for A and stops forwarding A.
  4. A chase read of A requested in t+2 returns A's old entry.

  The write of C must wait behind A's, so that acknowledgements come in write order.

L2, a late write from the buffer's previous slice
  Found with the release rule as the RTL now has it (unsent writes cancelled).

  1. Slice 1 holds queue A, B. B's join sends the write of entry A, which waits at the top because bank(A) holds four writes and keeps granting other slices' reads that take bank data.
  2. Slice 1 dequeues A, and A leaves on ``deq1_*`` as ``CELL`` while the write still waits.
  3. The buffer block gives A to slice 0. A cell C joins A there, and slice 0 sends the write of entry A = C.
  4. Bank(A) writes a held write into its array, and the write rotation grants slice 0 first. Slice 0 gets its acknowledgement.
  5. Slice 1's write then lands, and entry A holds B.
  6. Slice 0's chase read of A, requested after its acknowledgement, returns B, a buffer of slice 1's queue.

  A's ``CELL`` must leave only after the write of entry A is acknowledged, or that write must never reach the bank.
  ``dqm_tb +test=reuse`` replays it with reads of the other slices keeping bank(A) busy.

L3, a write that passes a read held behind its slice's older read
  Found once the model applied a slice's reads in request order, without the timing rule above.

  1. Slice 1 holds buffers A and B in two banks, both with their successors written.
  2. It requests the chase read of B, which waits at bank(B), and then the read of A, which waits behind it.
  3. A leaves on ``deq1_*``, and the buffer block gives it to slice 0, where a cell joins behind it.
  4. Slice 0 sends the write of entry A. No read of A bids at bank(A), so the write is committed at once.
  5. The read of B is granted, then the read of A, which returns slice 0's entry.

  In the design step 4 comes at least nine cycles after the read of A was requested, and that read is a bid at bank(A) four cycles after its request at the latest.

P1, a link write with no credit
  1. Cells 1 to 6 of one flow come in six consecutive slots.
  2. The other slices keep the banks of the written entries busy with reads, so no write of this slice is acknowledged.
  3. The joins of cells 2 to 5 use the four credits, and cell 6's write has none.

  ``desc_ready`` must fall before the write that would exceed the credits is made.

P2, a released tag and entry not yet free
  1. Every other tag is held (511 live queues), or the four ways and the stash at flow F's indexes hold other flows.
  2. In slot k a command takes the only cell of F's queue and releases its tag.
  3. In slot k+1 a new cell of F arrives.

  By the interface specification F starts a new queue, with the released tag at the next generation, in the released entry.
  Without the forwarding the cell is dropped with ``DROP``.

P3, a dequeue whose head is still on a link read
  1. One flow gets cells in slots 0 to 4 and in slot 6.
  2. Commands for it come in every slot from 3 to 8.
  3. The chase reads of the queue come back three cycles late (the longest bank wait), twice in a row.
  4. The command of slot 8 finds no known head cell at its update.

  The command must take no cell and be replayed in the next slot, with no result for the first try.

Checks seen to fail
-------------------

Every check was seen to fail on a changed copy of its model, run the same way.
The changed copies are not kept.
Change 19 was run on the link model as it now stands, change 3 on the model with held writes before a write could pass its own slice's forwarded read, and changes 2 and 18 on the model before held writes, once it applied reads in request order (change 2 failed after 49 states). The others were run before the link model applied reads in request order.

.. list-table::
   :header-rows: 1

   * - #
     - change
     - model
     - first failure
     - states
   * - 1
     - fresh write bypasses a non-empty queue
     - link
     - write committed out of order
     - 147
   * - 2
     - buffer returned with its entry write unacknowledged
     - link
     - no write to another slice's buffer
     - 71
   * - 3
     - writes do not wait behind a read bid of their own entry
     - link
     - read older than the slice's own acknowledged write
     - 5,626
   * - 4
     - no forwarding from unacknowledged writes
     - link
     - read older than the slice's own acknowledged write
     - 42
   * - 5
     - rotation that never grants the last winner again, even alone
     - link
     - no deadlock
     - 75
   * - 6
     - unsent writes cancelled at return, sent ones not waited for
     - link
     - read older than the slice's own acknowledged write
     - 92,854
   * - 7
     - three credits and no credit check on descriptors
     - pipeline
     - link write with no credit left
     - 2,005
   * - 8
     - released tag and entry not handed to the next slot
     - pipeline
     - cell dropped while a tag and a table entry were free
     - 3,215
   * - 9
     - no compare of the hit with the release of the slot ahead
     - pipeline
     - cell joined another flow's queue
     - 4,587
   * - 10
     - no replay, the dequeue goes on without a head
     - pipeline
     - dequeue found its head still on a link read
     - 21,269
   * - 11
     - no forwarding from unacknowledged writes
     - pipeline
     - chase read of a link entry never written
     - 629
   * - 12
     - no generation compare
     - pipeline
     - dequeue result differs from the reference
     - 1,855
   * - 13
     - dequeue checked after the slot's own allocation
     - pipeline
     - dequeue result differs from the reference
     - 24,653
   * - 14
     - one-cell queue released though a cell of its flow joins
     - pipeline
     - queue released with cells left
     - 1,589
   * - 15
     - two known cells (no next-but-one)
     - pipeline
     - dequeue waited for its head after a single bank wait
     - 44,358
   * - 16
     - chase reads started only from returns
     - pipeline
     - a live queue can always reach its head
     - 1,607
   * - 17
     - allocation ignores the free map
     - pipeline
     - tag given to two flows
     - 68
   * - 18
     - a newer use's write sent while an older read of its entry waits behind another read
     - link
     - read older than the slice's own acknowledged write
     - 19,428
   * - 19
     - writes wait for no read bid of their entry from their own slice, forwarded or not
     - link
     - read older than the slice's own acknowledged write
     - 3,688

Two changes did not fail, and we record them as limits of the pipeline model.

* A buffer let go before its entry's chase read goes out. At this size that read always goes out in the same cycle, before the buffer can come back.
* A chained read that waits a cycle before it leaves. One bank wait is still made up within five buffers.
