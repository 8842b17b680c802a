Interface of the dynamic queue manager
======================================

The dynamic queue manager (``dqm``) keeps one linked-list queue of cell buffers for every active flow of four 100GbE ports.
It has four identical slices (``dqm_slice``), one per port.
Each slice takes descriptors on its own west-edge link, returns buffer addresses and result codes on its own east-edge port, and talks to the scheduler over its own command and notification lanes on the north edge.
This note gives what is seen at the ports of both levels, and is the reference for the testbenches.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 885 MHz (period 1.1299 ns)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``sched_clk``
     - in
     - scheduler clock, 800 MHz (period 1.25 ns), asynchronous to ``clk``
   * - ``sched_rst_n``
     - in
     - scheduler reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - test mode, 0 in functional mode; forces every clock gate on and bypasses the reset synchronisers
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - scan chains; bits 31:0 are the slices' chains (eight a slice, slice N on bits 8N+7:8N), bits 39:32 the top's own

All ports other than ``sched_clk``, ``sched_rst_n``, the ``sch_*`` ports and the scan ports belong to ``clk``.
The ``sch_*`` ports belong to ``sched_clk``.
Every output other than ``scan_out`` changes only at rising edges of its own clock, from the first edge at which a reset is asserted, and before that it is not specified.
The scan ports are test ports, timed in shift mode against the clock of each chain: ``sched_clk`` for chains 39 and 38, ``clk`` for the others (Integration notes, *Scan*).

Descriptor ports (west edge)
----------------------------

.. list-table::
   :header-rows: 1

   * - port (N = 0 to 3)
     - direction
     - description
   * - ``descN_valid``
     - in
     - a descriptor is offered
   * - ``descN_ready``
     - out
     - the slice takes the descriptor in this cycle if ``descN_valid`` is high
   * - ``descN_data[63:0]``
     - in
     - the descriptor

A descriptor is transferred in a cycle in which both ``descN_valid`` and ``descN_ready`` are high.
The sender must hold ``descN_valid`` and ``descN_data`` until the transfer.
``descN_ready`` can be high in at most one cycle of every three, because a slice takes at most one descriptor a cell slot.
It is low during the core reset (from the edge given in *Resets*), while the tables are being cleared after it, while the scheduler side is in reset, and until the state walk after a scheduler reset has ended.
It is also low while the slice's notification queue ahead of the lane may lack room for the reports of its slots in flight, and while four of the slice's link writes are unacknowledged.
A slice with nothing in flight stops its clock, and its ready outputs are then low.
A descriptor offered to such a slice is taken two cycles later, and a dequeue command three cycles later.

.. list-table:: Descriptor format
   :header-rows: 1

   * - bits
     - field
   * - 63:25
     - flow key (39 bits)
   * - 24:11
     - buffer address (14 bits); bits 13:11 of the descriptor (address bits 2:0) select the link bank
   * - 10:8
     - class
   * - 7:1
     - bytes in the cell, 1 to 64
   * - 0
     - end of packet

A key whose top seven bits (descriptor bits 63:57) are all ones is reserved, and the descriptor is a configuration write of its own slice.
It carries no buffer.

.. list-table:: Configuration write format
   :header-rows: 1

   * - bits
     - field
   * - 63:57
     - 7'h7F
   * - 56:53
     - register select
   * - 40:25
     - value
   * - others
     - ignored

.. list-table:: Configuration registers (per slice)
   :header-rows: 1

   * - select
     - register
     - reset value
     - description
   * - 0 to 3
     - hash seed of way 0 to 3
     - 16'h0000
     - value bits 15:0; applied only while the slice holds no queue
   * - 8 to 15
     - queue limit of class 0 to 7
     - 15'h7FFF
     - value bits 14:0, in cells
   * - others
     - none
     -
     - refused

Every configuration write returns exactly one result on the ``deq`` port: ``APPLIED`` when it took effect, or ``REFUSED`` for a seed write while the slice holds a queue, or for an unused select.
A seed write is refused while any tag is allocated, because a new seed would move a live flow to another table index and split it over two tags.
A queue limit applies to every descriptor accepted after the configuration write.

Dequeue result ports (east edge)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port (N = 0 to 3)
     - direction
     - description
   * - ``deqN_valid``
     - out
     - a result, at most one a cycle, with no back-pressure
   * - ``deqN_code[2:0]``
     - out
     - result code, below
   * - ``deqN_addr[13:0]``
     - out
     - buffer address
   * - ``deqN_bytes[6:0]``
     - out
     - bytes in the cell
   * - ``deqN_eop``
     - out
     - end of packet
   * - ``deqN_tag[8:0]``
     - out
     - queue tag
   * - ``deq_ecc_count[15:0]``
     - out
     - corrected single-bit link errors since the core reset, all banks, saturating at 16'hFFFF

.. list-table:: Result codes
   :header-rows: 1

   * - code
     - name
     - cause
     - address, bytes, end of packet
     - tag
   * - 0
     - ``CELL``
     - a dequeue took a cell
     - the cell's
     - the queue's
   * - 1
     - ``DROP``
     - a new flow found no table entry and no stash slot, or no free tag; or a packet started on a broken queue (see *Packets*)
     - the descriptor's
     - the queue's, or 0 for a flow with no queue
   * - 2
     - ``OVER``
     - a packet started on a queue at or over its class limit, or a new flow's class limit is 0 (see *Packets*)
     - the descriptor's
     - the queue's, or 0 for a flow with no queue
   * - 3
     - ``EMPTY``
     - a dequeue command for a free tag, an old generation, or a broken queue that holds no cells; nothing changed
     - 0
     - the command's
   * - 4
     - ``LOST``
     - a dequeue of a queue marked broken by an uncorrectable link error
     - 0
     - the queue's
   * - 5
     - ``REFUSED``
     - a configuration write that was not applied
     - 0
     - 0
   * - 6
     - ``APPLIED``
     - a configuration write that was applied
     - 0
     - 0

Every accepted descriptor gives either one enqueue report on the notification lane or one ``DROP``, ``OVER``, ``REFUSED`` or ``APPLIED`` result.
Every dequeue command gives exactly one ``CELL``, ``EMPTY`` or ``LOST`` result.
A dropped cell's buffer returns on the ``deq`` port, so the buffer block never loses a buffer to a drop.
The buffer block must never present a buffer address that is still queued in any slice; the block does not check this, and two queues would then be cross-linked.
A buffer may be presented again, to any slice, as soon as it has left as ``CELL``, or as soon as the ``LOST`` that stands for it has left.

Scheduler ports (north edge)
----------------------------

.. list-table::
   :header-rows: 1

   * - port (N = 0 to 3)
     - direction
     - description
   * - ``sch_cmdN_valid``
     - in
     - a dequeue command for slice N is offered
   * - ``sch_cmdN_ready``
     - out
     - the command lane takes it in this cycle
   * - ``sch_cmdN_data[10:0]``
     - in
     - bits 10:9 generation, bits 8:0 tag
   * - ``sch_ntfN_valid``
     - out
     - a notification from slice N, at most one a ``sched_clk`` cycle; the scheduler must take it, there is no back-pressure
   * - ``sch_ntfN_data[47:0]``
     - out
     - the notification, below
   * - ``sch_core_ready``
     - out
     - the core side is out of reset, its tables are cleared, and any state walk has ended

``sch_cmdN_ready`` is low during either reset (from the edge given in *Resets*) and until the lane has been resynchronised after it, which is at the sixth rising edge of ``sched_clk`` after the last reset is released.
It is also low in the first cycle of ``sch_cmdN_valid`` after a cycle without it, and in the first cycle after the lane has been resynchronised, while the lane's clock gate opens.
A command held on ``sch_cmdN_valid`` through a reset is therefore taken at the eighth rising edge of ``sched_clk`` after the release.
Commands wait in the lane while the slice is busy; the lane holds at least eight.
The slice takes at most one command a cell slot.

.. list-table:: Notification format
   :header-rows: 1

   * - bits
     - slot report (kind 0)
     - queue state (kind 1)
   * - 47:46
     - kind: 0 slot report, 1 queue state, 2 end of state walk
     - kind
   * - 45
     - enqueue valid
     - tag (45:37)
   * - 44
     - enqueue allocated a new queue (first cell)
     -
   * - 43:35
     - enqueue tag
     - generation (36:35)
   * - 34:33
     - enqueue generation
     - class (34:32)
   * - 32:30
     - enqueue class, the cell's own (the queue keeps its first cell's)
     - cell count (31:17)
   * - 29:23
     - enqueue bytes
     - head cell bytes (16:10)
   * - 22
     - enqueue end of packet
     - head cell end of packet (9)
   * - 21
     - dequeue valid
     - 0 (8:0)
   * - 20
     - dequeue released the queue (last cell)
     -
   * - 19:11
     - dequeue tag
     -
   * - 10:9
     - dequeue generation
     -
   * - 8:2
     - dequeue bytes
     -
   * - 1
     - dequeue end of packet
     -
   * - 0
     - dequeue was a lost cell
     -

A slice sends at most one notification a cell slot.
A slot report carries the slot's enqueue, its dequeue, or both; a slot with neither sends nothing.
A dequeue report is sent for ``CELL`` and ``LOST`` results only.
A lost cell is reported with bytes and end of packet 0.
Bits that a kind does not use are 0.
A queue state notification of a broken queue has head cell bytes and end of packet 0, since its head is lost.

Queue behaviour
---------------

Enqueue
~~~~~~~

A descriptor whose key is in the slice's table joins that flow's queue at its tail.
A descriptor whose key is not in the table allocates a free tag, whose generation then advances by one (modulo 4), inserts the key into a free way of the table or else into the stash, and starts a queue of one cell.
The enqueue report then has its first-cell flag set.
Which free tag, way or stash slot is used is free.
Cells of one flow leave in the order in which they were accepted.

Packets
~~~~~~~

A packet is a run of one flow's cells that ends with a cell whose end-of-packet bit is set.
The buffer block must send the cells of a packet in order and end every packet with such a cell.
Cells of different flows may come in any mix.
The slice accepts or turns away a packet whole, so that a receiver that builds frames by the end-of-packet bit never joins two packets.

A cell starts a packet unless its queue's last cell has no end-of-packet bit or a packet of its flow is being turned away.
The slice tests a packet only at its first cell, against the first of these that applies.

.. list-table::
   :header-rows: 1

   * - first cell
     - outcome for the packet
   * - its queue is broken
     - turned away with ``DROP``
   * - its queue already holds as many cells as the limit of the queue's class (the class of the queue's first cell), or more
     - turned away with ``OVER``
   * - its flow has no queue and the class limit of the cell is 0
     - turned away with ``OVER``
   * - its flow has no queue and no tag is free, or none of its four table entries and no stash slot is free
     - turned away with ``DROP``
   * - otherwise
     - queued

The later cells of a queued packet join the queue whatever its count and limit, so a queue can hold up to its limit plus the length of one packet less one cell.
The later cells of a packet that was turned away get the same code, even when room appears before the packet's end.

The slice keeps a record of each packet that is being turned away, with its flow key and code, because the flow may have no queue.
It has four records, and a packet's end cell frees its record.
A new record takes the first free one, and with none free it replaces them in turn (record 0 first after a core reset, then 1, 2, 3 and 0 again).
The replaced flow's next cell is then taken as the first of a packet.
A port sends one packet at a time, so only one record is in use in normal operation.

A queue whose cells have all left is released, even in the middle of a packet.
The rest of that packet then starts a new queue, or is turned away when it cannot start one.
Every earlier cell of the packet has then left as ``CELL`` already, so the ``DROP`` or ``OVER`` follows them in that flow's order.
The receiver must then give up the flow's frame in progress.
It knows the flow and the packet of the turned-away cell from its buffer address, which the buffer block gave out with the flow key.

Table hash
~~~~~~~~~~

The table index of way ``w`` (0 to 3) is the XOR of one 8-bit row for every key bit that is 1.
Row ``i`` of way ``w`` is the CRC of key bit ``i`` alone, with each of its bits inverted by one bit of that way's seed.
The tests need it to build keys that collide.

* ``C[w][0] = P``, and ``C[w][i+1] = {C[w][i][6:0], 1'b0} ^ (C[w][i][7] ? P : 8'h00)``
* ``P`` is 8'h07, 8'h1D, 8'h2F and 8'h9B for ways 0 to 3
* ``R[w][i][b] = C[w][i][b] ^ seed[S[w][i][b]]``, and ``index[w] = ^`` of ``R[w][i]`` over every ``i`` with ``key[i]`` set

The seed bit ``S[w][i][b]`` comes from a 16-bit Galois LFSR that starts at 16'hACE1 and steps as ``state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000)``.
The rows are filled in the order way 0 to 3, key bit 0 to 38, index bit 0 to 7.
For each row bit the LFSR steps four times and ``state[3:0]`` names the seed bit.
If the same row already uses that seed bit, the next higher one (modulo 16) that it does not use is taken, so the eight bits of a row use eight different seed bits.

With every seed at 0 the index is the CRC-8 of the key with polynomial ``P``.
Under fixed seeds the index is linear in the key, so the keys that share all four indexes with a given key differ from it by the members of a subspace of at least 2\ :sup:`7` key differences.
Which differences those are depends on the seeds, because each index bit holds products of a key bit and a seed bit.
New seeds therefore separate keys that shared their four rows before, and a set of 4 + ``STASH_DEPTH`` such keys that filled its way entries and the stash is in general spread over other rows.
Note that under seeds of 0 the three polynomials of even weight give three index parities that all equal the key's parity, so the subspace then has 2\ :sup:`9` members.
A row is all zero under one seed in 256 for its way, and that key bit then does not move that way's index.

Throughput
~~~~~~~~~~

Each slice takes one descriptor and one dequeue command every three cycles (295 M of each a second at 885 MHz) for any mix of flows and tags, including back-to-back cells of one flow and back-to-back dequeues of one queue, with buffer addresses spread over the link banks.
Each buffer may be in any bank, as a free list hands them out.

Dequeue
~~~~~~~

A dequeue command names a tag and the generation that the scheduler was given in that tag's first-cell report.
If the tag is allocated and its generation matches, the head cell leaves as ``CELL`` and the queue's count falls by one.
The dequeue that takes the last cell releases the queue: the dequeue report has its release flag set, the table entry is deleted in that slot, and the tag can be allocated again from the second slot after it.
A broken queue is the one exception (see *Link errors*).
A new flow in the very next slot takes another free tag, or is dropped with ``DROP`` when the released tag was the only one.
A command for a free tag, with another generation, or for a broken queue that holds no cells changes nothing and gives ``EMPTY``.

Enqueue latency
~~~~~~~~~~~~~~~

A cell that joins a queue of three or more cells, counted after the slot's dequeue, writes the link entry of the old tail.
A cell that joins a queue of one or two cells goes straight into the queue's context and writes no link entry, unless the old tail itself is still to come back from a link read, in which case it writes the old tail's entry too.
No link entry is written when the old tail leaves in the same slot, because the queue then holds only the new cell.
A link write that has not left the slice when its old tail leaves is dropped, and no link write or read names a buffer after that buffer has left as ``CELL``.
Without contention, that link write leaves the slice at most 7 cycles after the first cycle of ``descN_valid``, and is committed in its bank one cycle later, at most 8 cycles after that first cycle, inside the 10 that the scheduler's accounting assumes.
The 7 cycles are a wait of up to 2 cycles for the first cycle of the descriptor's slot, in a running slice as in a parked one, and 5 cycles from acceptance.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an enqueue and a dequeue of one tag in one slot
     - one merged update; the dequeue takes the head as it was before the slot, the enqueue's limit test sees the count that the dequeue leaves, and the queue is released only if the merged count is zero; a command for a tag that is free at the start of the slot gives ``EMPTY``, even if the slot's enqueue allocates that tag
   * - a dequeue that releases a queue, and a cell of the same flow in the next slot
     - the cell misses in the table and starts a new queue with another free tag (the released tag returns to the pool one slot later)
   * - a new flow inserted in one slot, and a cell of the same flow in the next slot
     - the second cell hits and joins the queue
   * - two new flows whose keys share all four table indexes, in consecutive slots
     - both are placed, in two ways or in the stash, as long as room is left
   * - a cell joining a queue, and a dequeue of that queue's old tail three cycles or more later
     - the dequeue returns the cells in order; a link entry is never read older than the slice's own earlier write to it
   * - back-to-back dequeues of one queue, with its buffers spread over the banks
     - one ``CELL`` a slot as long as the queue holds cells
   * - a buffer that leaves one slice as ``CELL`` and is presented at once to another slice, while the write of its link entry from its old queue still waits at a bank that other slices keep reading
     - the old write is committed before the ``CELL`` leaves, so the entry holds only what the new queue writes; the dequeue waits meanwhile, as long as the reads go on
   * - a buffer that a ``LOST`` stands for, presented at once to another slice, while a link write of the broken queue still waits at a bank that other slices keep reading
     - every link write of the broken queue is committed before the ``LOST`` leaves, so the entry holds only what the new queue writes; the ``LOST`` and the slice's later dequeues wait meanwhile, as long as the reads go on
   * - a seed write while any queue is allocated
     - ``REFUSED``; nothing changes
   * - a seed write with no queue allocated
     - ``APPLIED``; later lookups use the new seed
   * - a seed write in the slot whose dequeue releases the last queue, and another in the next slot
     - the first gives ``REFUSED`` and the second ``APPLIED``
   * - a queue limit written while queues of that class hold more cells than the limit
     - ``APPLIED``; queued cells stay, packets in progress go on as they started, and later packets of those queues are turned away with ``OVER`` until their counts fall below the limit
   * - a packet turned away whose queue is released before the packet's end
     - the rest of the packet is still turned away with the same code, and the flow's next packet starts a new queue
   * - a first cell turned away, and a cell of the same flow in the next slot
     - the second cell is turned away with the same code unless the first had its end-of-packet bit set
   * - a dequeue command with an old generation, after its tag was released and allocated again
     - ``EMPTY``; the new queue is unchanged

Link errors
~~~~~~~~~~~

Link entries carry SEC-DED.
A single-bit error on a link read whose data the slice takes from the bank is corrected, counted in ``deq_ecc_count``, and otherwise invisible.
An uncorrectable error on such a read marks the queue broken.
A read of an entry that one of the slice's own unacknowledged writes covers takes that write's data, and its error has no effect and is not counted.
The queue keeps its tag, because commands for it may be in flight.
Every later dequeue of a broken queue returns ``LOST``, with a dequeue report whose lost flag is set.
Cells that were already in the queue's head fields when the error struck may still leave as ``CELL`` before the first ``LOST``.

A broken queue takes no new packet: the first cell of every packet that arrives for it is turned away with ``DROP``, and the rest of that packet with it.
The cells of a packet that was in progress when the error struck still join the queue and leave as ``LOST``.
The queue is released by the dequeue that takes its last cell once no packet is in progress.
Until then it is kept even when it holds no cells, so its ``LOST`` results end at a packet boundary.
The flow's next packet then starts a new queue.
The ``LOST`` results follow the queue's order, so a receiver gives up the frame in progress of that queue at the first one.

A ``LOST`` result names no buffer, because the buffers behind the bad entry are known only from the entry that failed.
The block does not look for them.
The buffer block rebuilds its free list from its own record of the buffers it gave out: for each, the slice and the flow key, in the order given.
Each ``LOST`` with tag T on a slice stands for the oldest buffer of T's flow on that slice that has not come back.
T's flow is that of the ``CELL`` that T gave before its first ``LOST``, which every broken queue gives, since only a dequeue that takes a cell starts the link read that can fail.
A ``LOST`` leaves only when no link write of its queue is held in the slice or waits at the top, so no entry of a buffer that it may stand for is written after it.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` asserted
     - every queue is lost; both halves of every command and notification lane are flushed; every port closes (below)
   * - ``rst_n`` released
     - each slice clears its table (256 cycles) and contexts, then raises ``descN_ready``; all tags are free with generation 0; ``sch_core_ready`` rises once all slices are ready
   * - ``sched_rst_n`` asserted
     - the queues stay; both halves of every lane are flushed and notifications in flight are lost; the slices hold ``descN_ready`` low and take no command; slot reports made while the scheduler side is in reset are not sent
   * - ``sched_rst_n`` released
     - once the lanes are resynchronised, each slice walks its 512 tags and sends a queue state notification for every allocated queue, then an end-of-walk notification; it then raises ``descN_ready`` and takes commands again, and ``sch_core_ready`` rises
   * - both asserted
     - as ``rst_n``

The first transfer accepted after a reset ends is handled normally.
A port never accepts a transfer while the logic behind it is in reset.

A reset closes each port at a rising edge of the port's own clock, because the buffer block and the scheduler are not reset with the logic behind it.
The table gives that edge, counted from the assertion.
The signal is low after the edge, so a transfer can still be made at it.
An assertion that arrives within the setup time of the edge can close the port one edge later.

.. list-table:: Edge at which each port closes after a reset is asserted
   :header-rows: 1

   * - signal
     - clock
     - ``rst_n``
     - ``sched_rst_n``
   * - ``descN_ready``, and ``desc_valid`` at each slice
     - ``clk``
     - first
     - first
   * - ``deqN_valid``
     - ``clk``
     - first
     - stays open
   * - ``sch_cmdN_ready``, ``sch_ntfN_valid``, ``sch_core_ready``
     - ``sched_clk``
     - first
     - first

Slice ports
-----------

``dqm_slice`` has the ports below.
Its clock is ``clk``, and its ``rst_n`` is a registered synchronous reset from the top.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``, ``rst_n``
     - in
     - core clock; synchronous reset, active low
   * - ``sched_ready``
     - in
     - the scheduler side is out of reset and its lanes are resynchronised
   * - ``slice_ready``
     - out
     - high when the table clear after the core reset has ended, ``sched_ready`` is high and no state walk is due or running. It falls one cycle after ``sched_ready`` falls, or two in a parked slice, and stays low until the walk has ended
   * - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     -
     - descriptor link, as ``descN_*``
   * - ``deq_valid``, ``deq_code[2:0]``, ``deq_addr[13:0]``, ``deq_bytes[6:0]``, ``deq_eop``, ``deq_tag[8:0]``
     - out
     - results, as ``deqN_*``
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[10:0]``
     -
     - dequeue commands from the command lane; taken when both are high
   * - ``ntf_valid``, ``ntf_ready``, ``ntf_data[47:0]``
     -
     - notifications to the notification lane; taken when both are high
   * - ``lnk_wr_valid``, ``lnk_wr_addr[13:0]``, ``lnk_wr_data[21:0]``
     - out
     - link write: the entry at the address gets the data
   * - ``lnk_wr_ack``
     - in
     - one pulse for each committed write, in the order of the writes
   * - ``lnk_rd_valid``, ``lnk_rd_addr[13:0]``, ``lnk_rd_id``
     - out
     - link read request; at most two outstanding, with different ids
   * - ``lnk_rd_forwarded[1:0]``
     - out
     - one bit a read id, high while that id's read will be answered from a held write instead of the bank
   * - ``lnk_ret_valid``, ``lnk_ret_id``, ``lnk_ret_data[21:0]``, ``lnk_ret_err``
     - in
     - link read return, at most one a cycle, in any order between ids; ``lnk_ret_err`` marks an uncorrectable error
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     -
     - scan

A link entry holds 22 bits: the next cell's buffer address (21:8), bytes (7:1) and end of packet (0).
The slice has four write credits: it sends a link write only while fewer than four of its writes are unacknowledged.
All link outputs of the slice come straight from registers, and the top has no register between a slice and a bank on either path.
A read request that meets no other read at its bank is applied to the bank at the end of its own cycle, and its return is at the slice's pins in the next cycle, straight from the bank through the SEC-DED decoder and the return mux.
The slice must capture the return in a register at once, so the data is usable in the slice two cycles after the request left the slice register.
A read that loses arbitration waits at the top and returns later.
A read whose ``lnk_rd_forwarded`` bit is set is replaced by its slice. From the cycle after its request, when that bit is settled, such a read is answered without its bank as soon as it is its slice's oldest read at the top, and it holds back none of its own slice's writes.
Every other read takes bank data.
In its request cycle a read holds back no write of its own slice to the same entry either, because the slice forwards it from that unacknowledged write.
A write that meets no other write and no read bid of its entry at its bank is committed at the end of its own cycle (one cycle after the request left the slice), unless the bank holds four writes and a read that takes bank data bids there in that cycle, and ``lnk_wr_ack`` is high in the cycle after the commit.
Each bank holds up to four committed writes until it writes them in cycles without a read that takes bank data, and reads take them in place of the bank's word, so reads hold a bank's writes back only while it holds four.
A write that meets another slice's write at its bank, or another slice's read of its entry there, waits in the slice's write queue at the top, which holds four.
It is committed within four cycles of reaching the head of that queue unless a read of its entry bids at its bank, other than one that its own slice replaces, or the bank holds four writes and grants reads that take bank data.
The wait has no bound for every pattern of addresses, because a bank that holds four writes and grants such a read in every cycle commits none (plan, *Link path at the top*, section *Write wait*).
A read that takes bank data returns the data of every write to that address that was acknowledged before the read was requested; the slice forwards from its unacknowledged writes itself.
A read request reaches its bank's arbiter at most four cycles after it leaves the slice, and from then on no write of its entry is committed ahead of it, unless its own slice replaces it and the write is that slice's.
Its return is at the slice's pins at most nine cycles after the request.
The ``lnk_ret_data`` and ``lnk_ret_err`` of a forwarded read are not specified, since the slice replaces them.
Each bit of ``lnk_rd_forwarded`` is set or cleared in the cycle after a request on its id and holds until the cycle after the next one.
The top counts no corrected error on the return of such a read, since its bank word may never have been written.
