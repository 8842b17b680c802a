The top joins the four slices to the eight link banks through one crossbar.
Each slice has a write queue and a read queue at the top, each bank has an arbiter, room for four committed writes, a SEC-DED encoder and a decoder, and each slice has an 8:1 return mux.
No register sits between a slice's link registers and a bank, nor between a bank's output and the slice's pins.
A read that meets no other read at its bank is applied to the bank at the end of its own cycle, and its data is at the slice's pins in the next cycle.
A write that meets no other write and no read bid of its entry at its bank is committed at the end of its own cycle, unless the bank holds four writes and a read that takes bank data bids there in that cycle.

Bids
----

Every cycle each slice makes at most one write bid and one read bid.

- The write bid is the head of the slice's write queue, or its fresh ``lnk_wr_*`` request when the queue is empty.
- The read bid is the older of the slice's reads waiting at the top, or its fresh ``lnk_rd_*`` request when none is waiting.
- A fresh request that is not granted is put into its queue at the end of the cycle, behind any entries already there.
- The bank is address bits 2:0 and the row is address bits 13:3.

A read takes bank data unless its slice replaces the return.
The slice replaces the return of a read whose ``lnk_rd_forwarded`` bit is set, and that bit is settled from the cycle after the request, when the read bids from its queue.
A read bid from the queue with its bit set is granted at once without its bank, and its return carries no data.
A fresh read bid is taken to need bank data and goes to its bank's read rotation, with one exception: against its own slice's write of the same entry it counts as replaced, because that write is unacknowledged and the slice forwards from every write that it has not seen acknowledged.
A replaced read holds back none of its own slice's writes.

Since a slice bids one read a cycle, it is never granted two reads in one cycle and gets at most one return a cycle.
Its reads are applied in the order in which they were requested.
A read also waits behind its slice's own earlier read that is still at the top, even when its bank is free.
The slice sees this as a lost arbitration, and the return comes later with its id.

Each queue is a ring with a head and a tail pointer.
A fresh request is written at the tail whether or not it is granted, so only the pointers and the count follow the grants.
The arbiters see only flop outputs of the slices and the queues, through the head select and one 2:1 select, whose controls are flops too.
The bank decode and the compare of each read bid with each write bid are made for the stored heads and the fresh requests apart, and the queues' busy flags pick among them, so a fresh request, whose pins settle late in the cycle, passes only through its own decode and compares.
The read requests also take the forwarded bit of the head's id, a slice flop selected by a queue flop, beside the bank decode.

Arbitration
-----------

Each bank keeps a read rotation and a write rotation.
The first bidder at or after the rotation's start wins, and the start then moves to the slice after the winner.

A rotation is held as a registered precedence between every two slices (twelve bits), not as a pointer.
A bidder wins when no bidder ahead of it bids, so a grant is two gate levels behind the bids, where the pointer's rotate, priority and rotate back took about ten levels at the top's tree stage (run top-g4).
After a grant the winner goes last and the slice after it first.
A bounded proof of 20 cycles from reset (Yosys ``sat`` on a miter of the two forms) found the grants of both forms equal, and failed on a copy whose rotation started at the winner.

.. list-table:: One bank in one cycle
   :header-rows: 1

   * - bids at the bank
     - bank array
     - held writes
   * - no read that takes bank data, no write held
     - idle (``ce_in`` low)
     - a write bid is granted by the write rotation and committed
   * - one or more reads that take bank data
     - one read is granted by the read rotation
     - a write bid is granted while fewer than four are held
   * - no read that takes bank data, a write held
     - the oldest held write is written into the array
     - a write bid is granted and committed

Replaced reads from the queue are granted in every row of the table as well, without the bank.

A read that is its slice's read bid is granted within four cycles, because at most three other slices can win its bank ahead of it.
A slice's second read can therefore wait up to eight cycles.
A write does not bid while a read bid of its own entry is at the bank, unless its own slice replaces that read.
Equal addresses mean the same bank, so this compare is made once for each pair of slices, not at each bank.
Otherwise a write at the head of its slice's queue is committed within four cycles in the same way, unless its bank holds four writes and grants reads that take bank data.
Writes reach the array in commit order, one in each cycle in which no read that takes bank data bids at the bank.
Four slices at one read a slot each ask for 4/3 of one bank, which happens only when the buffer addresses of all four sit in one bank.
Its held writes then stay, the slices stall on their write credits until the reads stop, and nothing deadlocks, because no read waits on a write.

Writes, acknowledges and ordering
---------------------------------

The write queue holds four entries, as many as the slice's credits, and never overflows.
A write that bypasses the queue is committed at the end of its own cycle, one cycle after the request left the slice.
With the slice's eight cycles, the committed write is then at most nine cycles after the descriptor was accepted.

``lnk_wr_ack`` is high in the cycle after a write is committed, once for each write.
Acknowledges come in write order, because the queue is first in, first out and a fresh write goes straight to a bank only while its queue is empty.

A read returns the data of every write to its address that was acknowledged before the read was requested.
A committed write is held from the clock edge before its acknowledge until the bank writes it into its array, and a read granted in a later cycle takes the newest held write to its row in place of the array's word.
The held writes' valid flags and order follow the grants in the grant cycle, but a write's row and data reach its bank's entry registers a cycle later.
In the cycle after its grant the bank takes them from the slice's bid register, which registers every write bid, and the lookup, the bank write and the entries' shift all read them there, so no grant drives the wide inputs of the entry registers.
Such a return carries no error and is not counted.
A read is applied at the end of its grant cycle, which is never earlier than its request cycle.
The slice forwards from its own unacknowledged writes.

A read that waits behind its slice's older read is not yet a bid at its bank, so a write from another slice can be committed there ahead of it.
The waiting read can be for a buffer that has just left on the ``deq`` port, whose next use writes the same entry.
Only timing keeps that write behind the read.

* The older read is granted within four cycles, so the waiting read becomes a bid at most four cycles after its request, and from then on no write of its entry is committed ahead of it.
* The buffer leaves at least one cycle after its read was requested.
  A new owner takes it and a second cell at least three cycles apart, and that cell's write leaves the slice five cycles after it was taken.
  The write therefore reaches the top at least nine cycles after the read request.

The link Murphi model takes this as an assumption and fails without it (see the note on the Murphi models).

The top bench checks the order at the banks.
The bank model lists every access that it applies, and the bench judges each one against the buffers that it has handed out.
A write reaches the array some cycles after its commit, possibly after its buffer has come back and been handed out again, but the writes to one entry reach it in commit order.
The bench therefore keeps every cell that has held each buffer.

* ``entry_write_owner`` fails when a write lands on a buffer's entry and names no later cell of the flow of any holder since the one that the entry's last write served.
  A late write of design review rows 17, 20 and 23 shows this way, and so does a held write that reaches the array after a newer write to its entry.
* ``entry_read_order`` fails when a read of a buffer's entry is applied after the write of the buffer's next use has landed there, and the new holder cannot have made the read, because no later cell of its flow has come or more than two cells are ahead of the buffer.
  That read is an older one that the write overtook.
  A read granted while that write is still held is applied ahead of it and takes the held data, so this check cannot see it.
  The crossbar's unit bench judges that order at the crossbar's ports.

The reuse run builds the race at the top's ports.
Slices 0 to 2 keep bank 0 reading, slice 3's read for one queue waits there, and its read of buffer A's entry for another queue waits behind it while A is dequeued.
A goes at once to slice 1, whose write of A's entry meets no read bid at bank 7.
On the design, for seed 4, the read of A's entry is applied five cycles before A is back at the ``deq`` pins, and slice 1's write lands thirteen cycles after.
In a copy of the RTL whose bank arbiters hold their read pointer at slice 0, slice 3's older read waits as long as slices 0 to 2 read bank 0.
A leaves at the same cycle, slice 1's write lands first, the read of A's entry comes 74 cycles after it, and ``entry_read_order`` fails.

Write wait
----------

The slice waits for a write's acknowledgement at two checks (pipeline section, *Admission* and *Returned buffers*).
With c the cycle in which a write leaves the slice, and a write in every slot, the two deadlines are these.

* The dequeue of a head whose link entry was written waits while that write is unacknowledged, and an acknowledgement at the pins in its compute cycle counts.
  The write of an old tail in slot 2 or beyond leaves in S+5, and the tail's dequeue compute is in S+12 at the earliest, so the write must be committed by c+6.
* A descriptor is taken only while at most three writes are unacknowledged at the check in the cycle before its slot, the pins in that cycle counted.
  The check before slot S' sees the writes of slots S'-15 to S'-6, the oldest of which left in S'-10, so each write must be committed by c+8.

A write at the head of its slice's queue is committed in the first cycle in which it wins the write rotation, finds room, and meets no read bid of its entry that holds it back.

.. list-table:: Waits of one write at its bank
   :header-rows: 1

   * - wait
     - cycles
     - because
   * - another slice's read of its entry, or its own slice's read that is not replaced
     - 0
     - such a read is from an older use of the buffer, a bid at its bank at most four cycles after its request and granted within four more, while the next use's write reaches the top at least nine cycles after that request (section *Writes, acknowledges and ordering*)
   * - its own slice's replaced read of its entry
     - 0
     - a replaced read holds back none of its slice's writes, and from its queue it takes no bank cycle
   * - other slices' writes to its bank
     - 3 at most
     - the rotation puts at most three writers ahead of it
   * - its own slice's older writes
     - 0 while none of them is refused room
     - a slice sends at most one write a slot, and each is committed within three cycles of leaving
   * - room
     - 1 for each cycle in which the bank holds four writes and a read that takes bank data bids there
     - the bank writes its oldest held write only in a cycle without such a read

A write is therefore committed by c+3 unless its bank refuses it room, three cycles inside the dequeue's deadline and five inside the admission's.
To miss c+6 with three writers ahead of it, the write must be refused room in four cycles, and in each of them the bank holds four writes and grants a read that takes bank data.
That needs at least five writes, the four held and the waiting one, and four reads that take bank data, all at one of the eight banks within about ten cycles, in which the four slices make about 27 link requests in all.
The admission's deadline needs six such cycles.
The own chase read of an entry that a slice has just written, the common read in short queues, is replaced, so it never holds that write back, and once it waits it is answered without the bank.

The wait has no bound for every pattern of addresses.
Four slices can keep one bank reading in every cycle, and a single-port bank that keeps the three-cycle read wait, which the link chase needs, then writes nothing into its array.
Only a delay of reads would bound the writes, so the crossbar instead keeps every read that needs no bank data off the bank, and we measure the rest.
In run wait-mend, with two to four flows a port, every buffer drawn from all eight banks and a descriptor and a command in every slot, no slice took fewer than 2,000 descriptors or gave fewer than 2,000 cells in any of 48,000 windows of 2,000 slots (seeds 1 to 200 of ``wait_slots``).
Two slots in which every port draws its buffer from one bank lose nothing (``wait_burst``).
Three and four such slots ask that bank for more reads than it gives, and leave slices at 1,997 and 1,996 of 2,000.

Returns
-------

On a grant the crossbar registers a one-hot bank select, the id and a valid bit for the slice.
A read answered without its bank sets no bank select, and the slice replaces its return, which carries the held write that then stands in the entry that its lookup found, or zeros.
In the next cycle the bank's output goes through its decoder and the slice's 8:1 AND-OR mux straight to ``lnk_ret_data``, ``lnk_ret_err``, ``lnk_ret_id`` and ``lnk_ret_valid``.
The held-write lookup of every read bid is registered in every cycle, as a hit and a one-hot select of one entry of one bank, since a return comes exactly one cycle after its grant.
A bank that grants a read that takes bank data writes none of its held writes in that cycle, so in the return cycle the selected entry still holds the write that the lookup found, and the return takes its data from the entry registers through the registered select.
In the return cycle a registered hit clears the bank select, and the held write's data joins the return at the mux's last OR.
A return comes one cycle after its grant. With no contention it is usable in the slice two cycles after the request left the slice register, counting the slice's own capture.

SEC-DED code
------------

A link word holds the data in bits 31:0 and the check bits in bits 38:32.
Link entries fill data bits 21:0, and bits 31:22 are written 0.
The code is a (39,32) Hsiao code, built from this rule:

- Data bit i has the i-th seven-bit value of weight three, counting up from 7'h07.
- Check bit j has the unit column 1 << j.
- Check bit j is the XOR of the data bits whose column has bit j set.

.. list-table:: Columns of the data bits
   :header-rows: 1

   * - data bits
     - columns
   * - 0 to 7
     - 07, 0B, 0D, 0E, 13, 15, 16, 19
   * - 8 to 15
     - 1A, 1C, 23, 25, 26, 29, 2A, 2C
   * - 16 to 23
     - 31, 32, 34, 38, 43, 45, 46, 49
   * - 24 to 31
     - 4A, 4C, 51, 52, 54, 58, 61, 62

Check bits 0 to 6 cover 15, 15, 14, 14, 14, 12 and 12 data bits, so a syndrome bit is an XOR of at most 16 inputs, four levels of XOR2.
Because every column has odd weight, a double error always leaves a nonzero syndrome of even weight.

.. list-table:: Decoding
   :header-rows: 1

   * - syndrome
     - data returned
     - ``lnk_ret_err``
     - counted
   * - 0
     - as read
     - 0
     - no
   * - a data bit's column
     - that bit corrected
     - 0
     - yes
   * - a unit column
     - as read (check bit in error)
     - 0
     - yes
   * - any other value
     - not reliable
     - 1
     - no

The three weight-three values that are not columns (7'h64, 7'h68 and 7'h70) are uncorrectable.
A single error in bits 31:22 is corrected and counted, although the slice does not use those bits.
As with any SEC-DED code, three errors can look like one.

A data bit is flipped when the three ones of its column are all set in the syndrome, one AND3 after the tree.
The error flag compares the syndrome with all 39 columns in parallel.
Each bank encodes its oldest held write, which comes from registers (its entry register, or in the cycle after its grant the slice's bid register), so the encoder is off the request path.

``deq_ecc_count`` counts corrected reads over all banks, saturates at 16'hFFFF and is cleared by the core reset.
It moves two cycles after the return, because the per-bank corrected flags are registered before they are added.
A return is counted only if the slice takes its data.
The slice replaces the return of a read that it forwards from its own held write, and such a read may find a word that no write has reached since power-up.
In the return cycle the crossbar selects the slice's ``lnk_rd_forwarded`` bit with its registered return id and drops the corrected flag when the bit is high.
Both come from registers, so the gate stays off the decoder path.

Scheduler lanes
---------------

Each slice has a command lane from ``sched_clk`` to ``clk`` (11 bits) and a notification lane from ``clk`` to ``sched_clk`` (48 bits).
Each lane is a dual-clock FIFO of eight words with 4-bit Gray pointers through two-flop synchronisers, followed by a registered read port.

- Command lane. ``sch_cmdN_ready`` is high while the FIFO has room and the lane is open. The slice takes commands from the read register, so the lane holds nine.
- Notification lane. A word is read out in every ``sched_clk`` cycle in which one is waiting, and ``sch_ntfN_valid`` is high with it. ``ntf_ready`` is low while the FIFO is full, which stalls the slice.
- While ``sched_ready`` is low, ``ntf_ready`` is high and words from the slice are dropped. Slot reports made during a scheduler reset are thus never sent, and the slice does not stall on them.

The depth comes from the pointer round trip.
A word written at a writer edge reaches the reader through two synchroniser edges, after up to one reader period of phase, and is loaded at the next reader edge, which also advances the read pointer.
That pointer comes back to the writer in the same way, and the slot can be written again at most three periods of each clock after the first write, 3 × 1.25 + 3 × 1.13 = 7.1 ns.

- Notifications arrive at most once a slot (3.39 ns), which puts at most three in flight over a round trip. The lane drains at 800 M words/s against 295 M, and eight words never fill in normal running.
- A command word is written again at most 7.1 ns after it left for the read register, and the new word reaches the read register at most three ``clk`` periods (3.4 ns) later. Those 10.5 ns are 3.1 slots, which eight words cover more than twice.

Resets
------

Four reset synchronisers take ``rst_n`` and ``sched_rst_n`` into both clock domains.
Each asserts asynchronously, releases after two edges of its clock, and is bypassed when ``test_mode`` is 1.
They hold the only asynchronous-reset flops of the design.

.. list-table:: Resets and ready signals at the top
   :header-rows: 1

   * - signal
     - clock
     - source
   * - ``rst_n`` of each slice, crossbar reset
     - ``clk``
     - the core reset, registered once (one register a slice)
   * - ``clk`` halves of the lanes
     - ``clk``
     - either reset, registered once
   * - ``sched_clk`` halves of the lanes
     - ``sched_clk``
     - either reset, registered once
   * - ``sched_ready``
     - ``clk``
     - the ``sched_clk`` halves out of reset, seen through a synchroniser, with the ``clk`` halves out of reset (one register a slice, and one for the notification lanes)
   * - command lanes open
     - ``sched_clk``
     - the ``clk`` halves out of reset, seen through a synchroniser, with the ``sched_clk`` halves out of reset
   * - ``sch_core_ready``
     - ``sched_clk``
     - every ``slice_ready`` with ``sched_ready``, registered and seen through a synchroniser

Each side of a lane opens only after it has seen the other side out of reset, so neither half writes into a lane whose other half is still being flushed.

The pins are gated by registered resets as well.
``descN_ready`` and the slice's ``desc_valid`` are gated by both resets, ``deqN_valid`` by the core reset, and ``sch_cmdN_ready``, ``sch_ntfN_valid`` and ``sch_core_ready`` by both, so each port closes at the first edge of its own clock after a reset is asserted.
Each slice has its own registers for its reset, its ``sched_ready`` and its port gates, which load the same values in the same cycles as the shared ones and stand beside the slice, since ``desc_ready`` and ``cmd_ready`` follow the slice's ``rst_n`` and ``sched_ready`` through gates.

After a release the signals follow in the order below.
The counts are edges of each clock after the release. They follow from the synchroniser depths, and a simulation of the top with stand-in slices showed the same.

.. list-table:: Release of both resets, or of ``rst_n`` alone
   :header-rows: 1

   * - event
     - ``clk`` edges
     - ``sched_clk`` edges
   * - slice ``rst_n``, crossbar and ``clk`` lane halves released
     - 3
     -
   * - ``sched_clk`` lane halves released
     -
     - 3
   * - ``sched_ready`` high
     - 6
     -
   * - ``sch_cmdN_ready`` high
     -
     - 6
   * - ``descN_ready`` high
     - after the slice's table clear
     -
   * - ``sch_core_ready`` high
     - 1 after the last ``slice_ready``
     - then 3

After ``sched_rst_n`` alone the slices stay out of reset.
``sched_ready`` falls within two ``clk`` edges, and after the release it rises again after about six.
Each slice then walks its tags before it raises ``slice_ready``.
A slice's ready counts toward ``sch_core_ready`` only after it has been seen low since ``sched_ready`` rose.

Clock gates
-----------

.. list-table:: Root clock gates of the top
   :header-rows: 1

   * - gate
     - clock
     - enable
   * - crossbar and link banks
     - ``clk``
     - crossbar reset, any ``lnk_wr_valid`` or ``lnk_rd_valid``, a queued request, an acknowledge or return due, a corrected error to count
   * - write half of each command lane
     - ``sched_clk``
     - its reset, or a wake-up register set by a word offered at ``sch_cmdN_valid``
   * - write half of each notification lane
     - ``clk``
     - its reset, or a word offered
   * - read half of each lane
     - ``clk`` (commands), ``sched_clk`` (notifications)
     - its reset, a word waiting, or the read register full

Every enable comes from registers, the registered resets included.
The command lanes take ``sch_cmdN_valid`` from a pin, so that pin sets a wake-up register on the free-running ``sched_clk``, which opens the gate in the next cycle.
``sch_cmdN_ready`` stays low until then, so an idle lane takes its first command one ``sched_clk`` cycle later than a running one.
The link banks have no gate of their own, unlike the slices' SRAMs.
A bank's enable is decided by its arbiter in the same cycle from the slices' request registers, and a gate on it would be clocked ahead of those registers, as the queue entry gates of design review row 25 are.
The pointer synchronisers, the reset synchronisers, the registered resets and the wake-up registers run on the free clocks.
``test_mode`` holds every gate open.
The top's own scan pins (bits 39:32) are tied off in the RTL and the flow stitches its chains.

Bank faults in simulation
-------------------------

The bank simulation model applies the faults of the link fault package to read data only.
It also lists every access that it applies in that package, for the order checks above.
It takes its bank number from the last digit of its instance path (``g_bank[3].u_link_ram.u_ram`` is bank 3).
We do not pass the number as a parameter, because the netlist reader of OpenROAD and a Yosys read against the kit's Liberty both reject a parameter on a macro instance.

Checks
------

The unit testbenches in the testbench folder run under Verilator, and the SEC-DED and lane FIFO benches also under Icarus.
CI builds and runs every one of them with ``scripts/unit_benches.sh``, which fails when a bench fails or does not build.
Each one was also run against a copy of its unit with one fault planted, and failed.

.. list-table::
   :header-rows: 1

   * - bench
     - what it checks
     - planted fault that it caught
   * - SEC-DED
     - the column rule, every single error corrected and every double error flagged on 253 words (9,867 and 187,473 cases)
     - bit 5 given the column of bit 1
   * - bank arbiter
     - full rotation of reads and of writes, a lone requester each cycle, 5,000 random cycles against a rotation model
     - read pointer that never moves
   * - lane FIFO
     - order, a capacity of nine, one-bit pointer steps, four flushes in mid-traffic with either side released first, at both clock ratios
     - binary pointer across the crossing, read register not flushed
   * - crossbar
     - four slice agents within credits and two read ids, every return of a read that is not forwarded against the newest write to its address acknowledged by the cycle in which the read first bids (its request cycle, or the return of its slice's older read), only the order of forwarded returns, the forwarded bit one cycle after each request and set for every read of an entry that its slice's unacknowledged write covers, acknowledge order, next-cycle timing of every lone write and read, four writes and their own forwarded reads meeting at one bank with no write waiting past the write rotation, single and double errors in every bank, forwarded returns left out of the count, count saturation, reset in mid-traffic
     - fresh writes never bypassing the queue, forwarded returns counted, a write committed while a read bid of its entry waits, every read of the writer's own slice let past its write, the forwarded bit judged in the request cycle, the crossbar before its own forwarded reads were let past (slice 0's write acknowledged after 8 cycles at the meeting), the held write lookup blind to the second entry, returns taken from the next bank

We did not put an assertion for the bypass in the RTL, because Yosys keeps assertion cells and their logic in the netlist.
The crossbar bench times every lone write instead.

Unplaced and with minimum-size RVT cells at SS, the read path from the bank clock to ``lnk_ret_data`` is 698 ps and to ``lnk_ret_err`` 789 ps, of which the bank takes 218 ps.
These figures are estimates, with no wire, no buffering and a typical-only SRAM view.
The error flag is the longest path, five levels after the syndrome tree against two for the data.
Placed timing has not been run yet.
