The slice counts its cycles in a one-hot phase register, cycle 0, 1 and 2 of every slot.
A descriptor is taken only in cycle 0 and a dequeue command only in cycle 1.
After that every step of both has a fixed cycle, so the two never compete for a table way, a context port or the result port, and no arbitration is needed inside the slice.
The only variable timing is in the link chase and the link writes, which follow the top's arbiters.

Slot timing
-----------

S is the cycle in which the descriptor of a slot is taken.
The command of the same slot is taken in S+1.
Work of the next slot starts in S+3, so each row below also holds the earlier and later slots' steps three rows up and down.

.. list-table::
   :header-rows: 1

   * - cycle
     - phase
     - enqueue
     - dequeue
   * - S
     - 0
     - descriptor taken into the arrival register
     -
   * - S+1
     - 1
     - table lookup, with the four ways hashed from the arrival register and read and the stash searched
     - command taken into the command register
   * - S+2
     - 2
     - table compares the four entries, the stash and the inserts and deletes in flight, and the packet records are searched
     - context read for the command's tag
   * - S+3
     - 0
     - table and record results, then a hit, an allocation (free pool ``alloc`` and table insert), a cell of a packet being turned away, ``DROP`` or ``OVER`` of a new flow (recorded when the packet goes on) or a configuration write, the queue's class limit selected, and the context read for the hit tag or the free tag
     - context compute, which gives ``EMPTY``, ``LOST`` or ``CELL``, shifts the slots, starts a chase and decides the release
   * - S+4
     - 1
     - context compute, which sets count, tail, slot and the open bit, makes the link write of the old tail and registers the first-cell test
     - context written, result on the ``deq`` port, tag released, first chase read out (``lnk_rd_valid``)
   * - S+5
     - 2
     - context written unless the first-cell test turned the cell away, ``lnk_wr_valid``, a ``DROP``, ``OVER``, ``APPLIED`` or ``REFUSED`` result registered, a packet turned away by the test recorded, slot report pushed
     - table delete of a released queue
   * - S+6
     - 0
     - the ``deq`` result of S+5, ``ntf_valid``
     -

The dequeue result leaves in cycle 1 and the enqueue result in cycle 0, so the ``deq`` port never has two results for one cycle.
Both leave from one register set.

Memory access schedule
----------------------

Every memory port has one fixed user in each cycle of the slot.

.. list-table::
   :header-rows: 1

   * - phase
     - context read
     - context write
     - table
   * - 0
     - enqueue
     - chase entry written back
     - insert
   * - 1
     - state walk
     - dequeue result
     - lookup
   * - 2
     - dequeue
     - enqueue result
     - delete

The eight register files form four pairs, selected by tag bits 8:7, with the row in bits 6:0.
We read and write a whole pair at once, since the write mask is tied to all ones.
The context layout, low half in the first register file of the pair:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid (queue allocated)
   * - 1
     - broken
   * - 3:2
     - generation, kept while the tag is free
   * - 6:4
     - class of the first cell
   * - 17:7
     - table location
   * - 32:18
     - cell count
   * - 46:33
     - tail address
   * - 68:47
     - slot 0, the head cell
   * - 90:69
     - slot 1, next
   * - 112:91
     - slot 2, next-but-one
   * - 115:113
     - pending flags of slots 2, 1 and 0
   * - 116
     - open: the tail cell has no end-of-packet bit
   * - 127:117
     - zero

A slot holds a cell in the format of a link entry: address in 21:8, bytes in 7:1, end of packet in 0.
Only as many slots as the count covers, at most three, hold cells.

Context read-modify-write
-------------------------

The context loop is as long as the slot: read in one cycle, compute in the next, write in the third.
A compute in cycle x cannot see in the SRAM the results computed in x-1 and x-2, since those are written in x and x-1.
We keep both results in registers (``newer`` and ``older``) and forward from them.

* The read cycle compares its tag with the tags that the compute cycle will hold in the chase entries and in the two result registers, and registers the outcome.
  The data from the SRAM then passes a single AND-OR level before the compute, and the 9-bit compares stay off the SRAM path.
* An entry allocated in the read cycle itself is missed by that compare.
  The newer result holds the same context then, so the data is still right.
* Priority is chase entry, then newer, then older, then the SRAM.

Only short work is left after the SRAM data in the compute cycle.

* The table keeps the queue's class with the key and tag (bits 51:49 of a way entry, and beside the tag in the stash).
  The enqueue selects its class limit from it in S+3, so the compute compares the count against a register.
* The enqueue compute keeps its result whatever the first-cell test gives, and registers the test.
  The SRAM write and the forwarding valid bit are cleared in S+5 if the cell was turned away, since no compute follows in that cycle.
* The enqueue outcome and its slot report start from registers in S+5.
  The link write leaves from the compute, and only its valid bit waits for the first-cell test.

Because the dequeue of a slot computes one cycle before its enqueue, an enqueue and a dequeue of one tag in one slot make one merged update.
The dequeue takes the head as it was before the slot, and the enqueue sees its result through the newer register.
A command for a tag that is free at the start of the slot gives ``EMPTY`` even when the slot's enqueue allocates that tag.

The release decision is the one place where the dequeue looks ahead.
A dequeue of a one-cell queue releases it only if no cell of the same flow joins in the slot.
In S+3 the table's result for the slot's descriptor is already there, so the dequeue compares the hit tag with its own.
The cell joins if the queue's open bit is set (the rest of a packet), or else if the queue is not broken and the class limit is not 0, since the count it will see is 0.
A cell whose packet is being turned away never joins, so the enqueue side leaves it out of the compare.
A broken queue with its open bit set is not released, which keeps it for the rest of the packet.

The first-cell test and the open bit add one gate level after the count compare, which the limit check already had.
Neither widens the context, since the open bit takes one of the twelve zero bits of the pair.

Table loop
----------

Lookups are in phase 1, inserts in phase 0 and deletes in phase 2.

* The insert of a new flow, in S+3, is in the way or stash before the next slot's lookup reads them in S+4.
* The delete of a released queue, in S+5, falls in the compare cycle of the next slot's lookup, and the table forwards it, so a cell of the released flow in the next slot misses and starts a new queue.
* The lookup of a slot (S+1) cannot see its own slot's delete (S+5).
  That is why the dequeue keeps a one-cell queue alive when a cell of the same flow joins in the slot.

The free pool takes its allocation in S+3 and the release in S+4.
A released tag is free again three cycles later, so a new flow in the next slot may take another tag, and the tag at the next generation after that.

Packet records
--------------

A packet that is turned away must stay out to its end, and its flow may have no queue, so the enqueue side keeps four records of flow key and code.
Each record is made by the first turned-away cell of a packet that has no end-of-packet bit, and freed by the packet's end cell.

* The records are compared with the arrival register in phase 2 (S+2), and the match and its record are registered for the decide in S+3.
  A matched cell is turned away in S+3 with the recorded code and without a context read, and an end cell frees its record at the end of S+3.
* A new flow turned away in S+3 is recorded at the end of S+3, before the next slot's compare.
* A first cell turned away by the compute is known in S+4 and recorded at the end of S+5 from registers.
  The next slot's compare, in S+5 itself, also compares its key with the key held in the decided stage, so a back-to-back cell of that packet matches.
  When that record replaces another, the replaced record is masked out of the same compare, so the replaced flow's next cell starts a packet.
* A new record takes the first free place, and with none free it replaces the places in turn.

The compares are 39 bits wide against registers and end in a register, so they stay off the context and table paths.

Link chase
----------

A dequeue that leaves three or more cells needs the new next-but-one, which is the link entry of the old next-but-one.
The compute marks slot 2 pending and starts a chain for the queue.
While anything is pending, the queue's context lives in one of four chase entries, and the entry is the authoritative copy.
Every compute of that tag reads the entry and writes its result back to it.

* The first read of a chain goes from the compute in S+3 straight to the request register, so ``lnk_rd_valid`` is high in S+4.
  The address is loaded on every dequeue compute, and only the valid bit and the id bookkeeping wait for the late decision.
  Uncontended, the return is at the pins in S+5 and registered at once, and the entry is patched in S+6.
  S+6 is the next slot's dequeue compute, which finds the slot filled, with no cycle to spare.
* A return fills the first pending slot.
  If the bank kept the read waiting, the next dequeue shifts the pending slot forward and adds a new one behind it.
  When the late return then comes, its own address goes straight back out as the next read of the chain (the reissue).
  The chain then runs at one read every two cycles and gains a cycle on every read, so a wait of three cycles is made up within three reads.
* Only a dequeue whose head is still pending has to wait.
  Its command stays in the command register and is read again in the next slot, with ``cmd_ready`` low.
  That needs the chain to be about six cycles behind.
* Two read ids allow two chains of different queues in flight.
  A waiting entry takes the first free id.
* A cell joining a queue of one or two cells with a pending slot before its own is left pending too, and the chain reads it from its link entry.
  Any other cell that joins a queue of one or two cells goes straight into its slot, so the old tail's entry is never read and is not written.

The return is captured in the return register in the cycle it reaches the pins, and the entry patch, the id and entry bookkeeping and the forwarding all work from that register.
The reissue is the one exception, because it loads the request register straight from the pins.
The return budget leaves about 200 ps inside the slice, and the pins are about 50 um from the logic band, past the context SRAMs, which leaves room for a few gates and not for the bookkeeping.

* Every return at the pins loads its address and id into the request register, so the wide select is ``lnk_ret_valid`` alone.
* The valid bit of the request comes from ``lnk_ret_valid``, ``lnk_ret_err`` and ``lnk_ret_id`` and a per-id flag settled from registers beforehand.
* A read issued from a waiting entry or a chain start is booked in its cycle.
  If a return meets it at the pins, the issue is displaced, booked back in the next cycle, and its id and entry read as free meanwhile.
  With no other entry waiting and no return at the pins, it issues again in that next cycle on the first free id, so the read of a displaced chain start is out in S+5 instead of S+4.
* A forwarded read is not reissued.
  Its return takes the slow path through the entry, which issues the next read two cycles later.

We kept the pins path because a chain that is reissued only from the return register runs at one read a slot, the same rate as the dequeues, and never makes up a wait.
With every slice draining one backlogged queue for the whole measurement window (a copy of the top bench's workload with the focus held on the backlog), that version ran at 291.1 and 291.7 Mcells/s a slice for two seeds, against 295.01 for the version above.
The direct start is kept for the same reason.
A start from a waiting entry patches the slot a cycle later, and with the registered reissue it cost one slot in 1,500 of the top bench's workload (294.81 Mcells/s).

An entry is written back to the SRAM in phase 0, the slot's free write, as soon as nothing pends and no read is out.
It is let go at the end of phase 1 if nothing became pending in between.
When every dequeue opens a new chain and the banks keep reads waiting up to three cycles, an entry lives at most eight cycles, so three entries are busy at once.
We keep four.
A dequeue that needs a new chain while all four are busy waits a slot, as above.

An uncorrectable error on a return whose data the entry takes from the bank marks the context broken and clears its pending flags.
The error of a forwarded return has no effect.
The chain stops, and every later dequeue of the queue gives ``LOST``.
The first-cell test turns away every packet that starts on a broken queue, so the queue drains and is released once it holds no cells and its open bit is clear.
A command for it while it is kept with no cells gives ``EMPTY``, through a zero compare on the count beside the generation compare.

Returned buffers
----------------

No link write or link read may name a buffer after it has left on the ``deq`` port as a ``CELL``.
The buffer block may hand that buffer out again at once, possibly to another slice, and a late write would overwrite the link entry of its new use, or a late read would follow it into another queue.
The top orders writes only within a slice, so such a write can land after the new owner's own write to that entry.

* A cell that joins a queue emptied by the same slot's dequeue writes no link entry.
  The merged queue then holds only the new cell, which needs none.
  The compute sees this case as a count of zero in a valid context.
* The dequeue compute compares its head with every held link write.
  A write not yet sent (for want of credits) is cancelled when the head leaves, and is not sent in that cycle meanwhile.
  A cancelled write is dropped when it reaches the head of the unsent writes, in a cycle without an acknowledgement.
* A write already sent and not yet acknowledged holds the dequeue back a slot, since it may still wait in the top's write queue.
  The write popped in that cycle and the one acknowledged at the pins in that cycle do not count.
  Because only entries that the chase reads are written, the old tail of a written entry is in slot 2 or beyond, or is itself still pending.
  In the first case the tail is at least two dequeues from the head, so a write that leaves the slice at once (S+5) has seven cycles before the tail's dequeue compute (S+12 at the earliest), and the dequeue goes on if the write is committed by S+11.
  The top commits it by S+8 unless its bank holds four writes and grants reads that take bank data (section *Write wait*).
  In the second case the chain is already behind, and the dequeue may wait for the write as for the chain.
* A dequeue whose head's own link entry is still to be read (slot 1 pending behind a known head, and no read out for it) waits a slot, as a head that is still pending does.
  A return in its own cycle counts as no read out unless it was reissued.
* A ``LOST`` names no buffer, and the buffer block hands out again the oldest of the queue's buffers that has not come back.
  Each held write therefore keeps the tag of its queue, and a ``LOST`` waits a slot while any write of its tag is held, sent or not, with the same two exceptions.
  A ``LOST`` cancels no write, since the slots of a broken queue can hold a buffer that has come back and been queued again.

Two assertions check these rules.

* ``dqm_slice`` holds the last eight buffers returned as ``CELL`` and fails if ``lnk_wr_addr`` or ``lnk_rd_addr`` names one of them before a descriptor brings it back.
  It failed in the slice bench with the first rule taken out, and in the top bench's contention test without the return-cycle term of the last rule.
* ``dqm_link_write`` fails if a ``CELL`` on the ``deq`` port has a held write to its entry that was not cancelled.
  With the stall on a sent write taken out, it fails in the slice bench's ``hazards`` run, whose queue of four cells has the write of its third cell's entry acknowledged up to 40 cycles late.
  The slice bench fails there on its own too, because it checks that a ``CELL`` never leaves while a write of its entry waits unacknowledged.

Forwarding from unacknowledged link writes
------------------------------------------

Link writes leave in order and stay in a six-entry buffer until their acknowledgement.
The admission check passes with at most three unacknowledged, and one acknowledged write not yet popped and two more slots' writes can be held behind them then.
A new write goes straight to the output register when no older one waits and fewer than four are unacknowledged.
``lnk_wr_ack`` is registered at the pin, so a credit comes back one cycle later than the top gives it.

While a read request is out, its address is compared with every held write that was not cancelled, and the newest match is recorded for its read id.
The per-id flags leave the slice as ``lnk_rd_forwarded``, so that the top does not count a corrected error on a return that the slice throws away.
A matching return is replaced by the recorded data, its error flag is dropped, and it takes the slow path instead of the reissue.
A chase address always has its successor in the queue already, so the write that a chase read needs is in the buffer before the read leaves.

Enqueue latency
---------------

Without contention the link write of a joining cell leaves the slice register five cycles after the descriptor was taken (S to S+5 in the slot table).
It is committed in its bank at the end of S+5, six cycles after acceptance and well inside the specification's 10.
Only a shortage of write credits can delay it.

Admission
---------

Both ready outputs come from registers set one cycle ahead, gated with the phase, ``sched_ready`` and ``rst_n``.

* ``desc_ready`` is high in phase 0 when the clear has ended, no state walk is due or running, at most three link writes are unacknowledged (counting one acknowledged at the pins in the cycle of the check) and at most one notification is queued, where a command in the command register counts as a queued notification.
* ``cmd_ready`` is high in phase 1 on the same walk and notification conditions, and when no command is held over from an earlier slot.

Link writes are pushed in S+4 and slot reports in S+5.
When the descriptor check is made, in the cycle before S, two slots' writes and three slots' reports can still be on their way.
The write check keeps ``desc_ready`` low while four writes are unacknowledged, as the interface specification states.
Four unacknowledged writes at the check need a write that waited at the top for more than eight cycles after it left the slice.
The top commits a write within three cycles unless its bank holds four writes and grants reads that take bank data, so that needs six such cycles (section *Write wait*).
The command check is made a cycle later and also leaves room for three reports.
A held command pushes its report in the slot in which it completes, however late, and that slot may have no descriptor.
The descriptor check therefore counts the command register as a queued report, so the held command's report always has room.
While ``ntf_ready`` stays high the queue is empty in phase 2, because each word leaves in the phase 0 after its push, so this costs no slot.
The notification queue is a ring of four, and a transfer is followed by two idle cycles, so the lane sees at most one notification a slot.

Clear after reset
-----------------

After ``rst_n`` rises the table clears its ways, one row of all four a cycle for 256 cycles, and empties the stash.
At the same time the slice writes zeros to one row of all eight register files a cycle, so all 512 contexts are free with generation 0 after 128 cycles.
``slice_ready`` and the admission open when both are done.

State walk
----------

A fall of ``sched_ready`` seen after the core reset makes a walk due.
From then on descriptors and commands are refused and slot reports are dropped, but work in flight finishes.
When ``sched_ready`` is back and no stage, chase entry or read is busy, the walk starts.

* It reads one tag a slot, in phase 1, the read slot that no other user has.
* For every valid context it pushes a queue state notification in phase 2, with tag, generation, class, count and the head's bytes and end of packet.
  Slot reports are pushed in phase 2 too, but never while a walk is due.
* After tag 511 it pushes the end-of-walk notification and waits until that has left the queue before it reopens the slice.

The walk takes about 1,540 cycles when the lane keeps up.
A new fall of ``sched_ready`` during the walk abandons it, and it starts again from tag 0.
A reset of both sides together starts without a walk, since the fall is then never seen after the core reset.

``slice_ready`` is low while a walk is due or running, and it also follows a fall of ``sched_ready`` (*Interface of the dynamic queue manager*, section *Slice ports*).
The top counts a slice as ready only after it has seen its ``slice_ready`` low since ``sched_ready`` last rose.
Without the second condition, a scheduler side that comes back after the clear has ended, with no walk due, would never see it low.

Clock gating
------------

The whole slice, including the phase register, runs on the output of its root gate.
The gate is enabled by the reset, the clears, any unit with work in flight, a due walk, and for three cycles after the last activity, which covers the free pool's search.
Link returns and acknowledgements only come while a read or write is out, which keeps the gate open, so they are left out of the enable.
The gate can close only in phase 2, so an idle slice parks there with both ready outputs low.

The root gate is clocked about 400 ps ahead of the registers behind it, so its enable is taken from registers alone.
A descriptor or command at the pins and a change of ``sched_ready`` set a wake-up register (``wake``) on the free-running clock, and that register holds the gate open in the next cycle.
A request at a parked slice therefore opens the gate one cycle after it arrives, and the slot goes on from phase 0.
The descriptor is taken two cycles after it arrives and a command three cycles after, while the latency from acceptance is unchanged.
The reset enters the enable directly, because it is a register at the top with no logic on its way (250 ps of input budget), and every register must see the first edge of a two-cycle reset.

Each SRAM wrapper has its own gate, enabled by the access, because the SRAM views draw 1.345 pJ on every clock edge whether the macro is accessed or not.
A context RAM has one gate for each of its two clock pins.
The gate's enable is the macro's own enable pin, so an access is never lost, and the table clear, which enables every way in each of its 256 cycles, still writes every row.
That enable is decided in its own cycle from the slice's registers through a few gates, with ``rst_n`` in the table's and ``sched_ready`` in the state walk's read, since moving each decision a cycle earlier would change the enqueue, dequeue and context pipelines.
