===================================================
Specification and plan of the dynamic queue manager
===================================================

The dynamic queue manager (``dqm``) keeps a linked-list queue of cell buffers for every active flow on the ingress side of a 400G carrier Ethernet traffic manager.
It serves four 100GbE ports through four identical slices (``dqm_slice``), one per port.
A slice looks each cell's flow up, keeps the flow's queue context and hands buffer addresses back to the buffer block when the scheduler dequeues them.
The top level holds the next-cell pointers that all slices share, the crossbar that reaches them and the crossing to the scheduler clock.
We close the block on ASAP7 at 885 MHz with about 121,000 cells and 56 SRAMs.

The organisation follows the cell reassembly receivers of the reference documents.
A lookup gives a context tag or null, tags come from a free pool, a queue is released within the time of its last cell, and buffers are chained by pointer.

What the ports do is specified in *Interface of the dynamic queue manager*, which the testbenches follow.

Rate
====

A 100GbE port at its worst carries 65-byte frames.
With 8 bytes of preamble and 12 of gap, such a frame takes 85 bytes (680 bits) of wire time, so the port delivers 147.1 M frames/s.
Each frame fills two 64-byte cells, which makes 294.1 Mcells/s.

A slice works in a fixed cell slot of three cycles, which at 885 MHz gives 295.0 M slots/s.
In each slot it takes one descriptor and one dequeue command, so it keeps up with its port with 0.3% to spare.
This holds for any mix of flows and tags, with buffer addresses spread over the link banks, including back-to-back cells of one flow.

Targets
=======

These are the specification's limits.
Times are at SS, 0.63 V and 100 C with 5% OCV, and hold is also checked at FF.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 885 MHz (1129.9 ps), setup uncertainty 34 ps
   * - scheduler clock ``sched_clk``
     - 800 MHz (1250 ps), asynchronous to ``clk``, setup uncertainty 38 ps
   * - scan shift
     - 100 MHz
   * - hold uncertainty
     - 8 ps
   * - descriptor pins (west)
     - 450 ps outside the block, each way
   * - result pins (east)
     - output delay 565 ps
   * - scheduler pins (north)
     - 560 ps outside the block, each way
   * - slice utilisation
     - 52% on M1 to M6
   * - top outline
     - 3:2 rectangle on M1 to M7, channels between slices at most 12 um, M8 and M9 for power
   * - SLVT share
     - at most 28% of instances at each level
   * - clock skew
     - at most 80 ps in a slice, 100 ps across the block
   * - idle standard-cell power
     - at most 15% of full load, clocks running and no traffic
   * - static IR drop
     - at most 3% a rail, shared as 0.75% in a slice and 2.25% at the top
   * - enqueue latency
     - link write committed at most 10 cycles after the first cycle of ``descN_valid``, without contention
   * - size
     - about 26,000 cells a slice and 17,000 at the top

Unless a run is named, the figures below are planned figures derived from the architecture, because no placed or routed run exists yet.
Figures that rest on the typical-only SRAM views are marked as estimates.

Units
=====

Slice
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - job
   * - table
     - ``dqm_table``, ``dqm_hash`` (4), ``dqm_table_ram`` (4), ``dqm_stash``
     - four seeded hash ways and the stash, with lookup, insert, delete and the clear after reset
   * - free pool
     - ``dqm_free_pool``
     - 512-bit map of free tags, with the next free tag found ahead of use
   * - configuration
     - ``dqm_config``
     - hash seeds and class queue limits, written by reserved descriptors
   * - enqueue
     - ``dqm_enqueue``
     - descriptor stages, hit or allocate, the records of packets being turned away, drop results
   * - dequeue
     - ``dqm_dequeue``
     - command stage, tag and generation check, release and table delete
   * - context update
     - ``dqm_context_update``, ``dqm_context_store``, ``dqm_context_ram`` (8)
     - context read-modify-write with forwarding, and the chase entries
   * - link write
     - ``dqm_link_write``
     - link writes held until acknowledged, for credits and forwarding
   * - link chase
     - ``dqm_link_chase``
     - two read ids, the return register and the chained fast path
   * - results
     - ``dqm_result_out``
     - the ``deq`` port register, shared by enqueue and dequeue outcomes
   * - notifications
     - ``dqm_notify``
     - one notification a slot toward the scheduler lane
   * - state walk
     - ``dqm_state_walk``
     - walk of the 512 contexts after a scheduler reset, and ``slice_ready``
   * - root clock gate
     - ``dqm_clock_gate``
     - gates the whole slice when it has nothing in flight

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - job
   * - slices
     - ``dqm_slice`` as ``u_slice0`` to ``u_slice3``
     - one per port
   * - link crossbar
     - ``dqm_link_xbar``, ``dqm_link_queue`` (a write queue of four and a read queue of two a slice), ``dqm_bank_arbiter`` (8), four held writes a bank, ``dqm_secded_encoder`` (8), ``dqm_secded_decoder`` (8), ``dqm_return_mux`` (4)
     - requests from four slices to eight banks, SEC-DED, corrected-error count
   * - link banks
     - ``dqm_link_ram`` (8)
     - next-cell pointers
   * - scheduler lanes
     - ``dqm_async_fifo`` (8)
     - a command lane and a notification lane a slice, eight deep, Gray pointers
   * - reset control
     - ``dqm_reset_control``, ``dqm_reset_sync`` (4), ``dqm_sync``
     - both resets into both clocks, port gating, lane resynchronisation, ``sch_core_ready``
   * - clock gates
     - ``dqm_clock_gate`` (17)
     - a root gate for the crossbar and banks, and one for each half of each lane

Memories
========

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organisation
   * - hash table
     - ``fakeram_256x64``, single port
     - 4 a slice
     - One way each. The row comes from a seeded hash of the key, and an entry holds valid (bit 48), key (47:9) and tag (8:0).
   * - stash
     - flops
     - ``STASH_DEPTH`` a slice
     - valid, key and tag, searched in parallel with the ways
   * - contexts
     - ``fakeregfile_128x64``, one read and one write port
     - 8 a slice
     - Four bank pairs. Tag bits 8:7 pick the pair and 6:0 the row, and each macro holds one 64-bit half of the 128-bit context.
   * - link
     - ``fakeram7_2048x39``, single port
     - 8 at the top
     - The bank is buffer address bits 2:0 and the row is bits 13:3. Each row is a (39,32) SEC-DED word, of which the entry uses 22 data bits.

A context holds the head, next and next-but-one cells (address, bytes and end of packet each), the tail address, the cell count, the class, the table location, a valid bit, a broken bit, a two-bit generation, three pending flags and an open bit (the tail cell has no end-of-packet bit).
A link entry at address A holds the address, bytes and end of packet of the cell after A.
The first cell of a queue writes only its context, and the second and third also fill next and next-but-one.
Only an entry that the chase will read is written, so a cell writes the link entry of the old tail when it joins a queue of three or more cells, or when the old tail is itself still waiting for a link read.

Cell slot and pipeline
======================

A slot needs at most the accesses below, and every memory has room for them.
That is why any flow mix and any pair of tags run at one enqueue and one dequeue a slot.

.. list-table::
   :header-rows: 1

   * - memory
     - accesses in one slot
     - room in one slot
   * - a table way
     - lookup, insert, delete
     - 3
   * - context store
     - reads for enqueue, dequeue and the state walk, and writes for enqueue, dequeue and the chase refill
     - 3 reads and 3 writes
   * - link banks, whole block
     - a write and a read from each slice, and chase reads catching up at one every two cycles
     - 3 a bank, 24 in all

The pipeline of the slice, cycle by cycle, is given below.

.. include:: pipeline.rst

Loops
=====

Three loops set the pipeline.

* Context read-modify-write.
  A later operation on a tag still in flight takes the context from the update stage, not from the SRAM.
  An enqueue and a dequeue of one tag in one slot make one merged update, and the tag is freed only if the merged count is zero.
  A cell of the same flow three cycles behind must see the new tail, so this forwarding path is the slice's critical loop at 885 MHz.
* Table insert and delete.
  An insert is seen by the lookup of the next slot, and a delete makes it miss, through a compare against the updates in flight.
* Link chase.
  Back-to-back dequeues of one queue make a chain in which each link read gives the address of the next.
  The read is usable in the slice two cycles after its request leaves the slice register, with SEC-DED correction in that path.
  A chase read is issued as soon as its address is known, and up to two may be outstanding.
  Because the context keeps next-but-one, the chain can fall three cycles behind and still catch up at one read every two cycles.
  Three cycles is the worst wait when four slices read one bank.
  A link read never returns data older than the slice's own earlier write to that address, because the slice forwards from its unacknowledged writes.

Enqueue latency, from the first cycle of ``descN_valid`` at the slice input to the link write request leaving the slice, is at most 7 cycles without contention.
That is up to 2 cycles of waiting for the first cycle of the descriptor's slot, in a running slice as in a parked one, and 5 cycles from acceptance.
An uncontended write is committed at its bank without entering the top's write queue, so it is committed at most 8 cycles after the first cycle of ``descN_valid``, two cycles inside the 10 that the scheduler's accounting assumes.

Link path at the top
====================

Each bank has an arbiter that rotates reads and writes among the slices, room for four committed writes, which reads take ahead of the bank's word until the bank has written them in a cycle without a read that takes bank data, a SEC-DED encoder on writes and a correcting decoder on reads.
A read that its slice replaces from its own unacknowledged write holds back none of that slice's writes, and from its queue it is answered without its bank.
Each slice has a write queue of four at the top with credits, two outstanding reads and an 8:1 return mux.
A corrected error is counted in ``deq_ecc_count`` and is otherwise invisible.
An uncorrectable error on a chase read whose data the slice takes from the bank marks the queue broken, and its cells then leave as ``LOST``.
A broken queue takes the rest of the packet in progress and turns every new packet away, so it drains and is released at a packet boundary.
The tag is not freed early, because commands for it may still be in flight.

.. include:: crossbar.rst

Scheduler crossing
==================

Each slice has its own command lane and notification lane, each an asynchronous FIFO of eight entries with Gray pointers.
One notification a slot is 295 M entries/s against an 800 MHz drain, so the notification lane does not fill in normal operation.
Notifications have no back-pressure at the pins.
A slice stops taking descriptors when its notification path has no room.

Resets
======

* Each reset is synchronised into both clocks by ``dqm_reset_sync``, with asynchronous assertion and release through two flops.
  The slices, the crossbar and the lanes receive registered synchronous resets.
  The port gates take registers that load the same values, one set a slice, so each port closes at the first edge of its own clock after the assertion.
* Either reset flushes both halves of every lane.
  Each side of a lane opens only after it has seen the other side out of reset, so neither half writes into a lane that is still being flushed.
* After a core reset each slice clears its four table ways (256 cycles) and its contexts before it raises ``slice_ready``.
* A scheduler reset alone leaves the queues in place.
  The slices hold ``desc_ready`` low until the lanes are resynchronised, then each slice walks its 512 contexts and sends a queue state notification for every live queue and an end-of-walk notification.
* ``sch_core_ready`` rises when every slice is ready and has been seen not ready since the lanes were last resynchronised, so a walk that has not started yet is not taken for one that has ended.
* With ``test_mode`` high the synchronisers pass their reset input straight through, so scan controls every register.

Clocks, clock gating and scan
=============================

Clocks
------

``clk`` enters on the west edge at mid-height and runs along the bank band to the centre of the die.
From there the top tree feeds the four slice clock pins and the eight banks.
The top tree is balanced to the slices' insertion delay, because the link loop runs from the top's SRAMs to slice registers.
We budget 60 ps of skew between a bank and the slice registers on the link paths, inside the 100 ps allowed across the block.

``sched_clk`` enters on the north edge with the ``sch_*`` pins and clocks only the scheduler halves of the lanes and their synchronisers.

The SRAM inputs need 58 ps of hold at FF (50 ps from the typical-only views plus 8 ps of uncertainty, an estimate).
We clock the SRAMs a little early and leave room for hold buffers along their pin edges (see the slice floorplan).

Clock gating
------------

Clocks are gated in three ways.

* A root gate for each slice and each top unit, enabled while work is in flight or a request arrives.
  The top has 17 of them, one for the crossbar and banks and one for each half of each lane.
* Leaf gates (``ICGx1_ASAP7_75t_R``) inserted at synthesis for every register group of four bits or more that has an enable.
* A gate in each slice SRAM wrapper, one for each clock pin of the macro, enabled by the access.
  A slice has 20 of them, and the top's link banks have none (see the crossbar notes).
  The clears enable every row, and an SRAM holds no register that needs the reset.

Every gate's enable includes the synchronous reset and the table clear, so that every register sees its reset.
A root gate is clocked well ahead of the registers behind it, so its enable comes from registers, and a request at the pins opens it through a wake-up register on the free-running clock.
Only the slot phase counters of the slices, the wake-up registers, the reset control, the synchronisers and the tree above the root gates run while the block is idle.
That tree is short, and it is what the idle limit mostly counts.
The idle figure is taken on the idle window at the end of the top bench's workload run and compared with its load window.

Scan
----

Scan is full.
Synthesis maps every flop to ``DFFHQNx*``, and the scan step swaps each for its ``SDFHx*`` twin.
Chains are stitched by placement, and no chain mixes clock domains.
The reset synchronisers stay out of the chains.
Shift mode holds ``scan_en`` and ``test_mode`` at 1.
``test_mode`` forces every clock gate open, root and leaf gates alike, and bypasses the reset synchronisers.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops
     - flops a chain
   * - 0 to 31, eight a slice
     - ``clk``
     - about 4,570 a slice
     - about 570
   * - 32 to 38, top
     - ``clk``
     - about 2,520
     - about 360
   * - 39, top
     - ``sched_clk``
     - 683
     - 683

Flop counts come from a generic Yosys synthesis of the RTL at the time of writing (``synth -noabc``, not the flow), and the scheduler-clock count is read from the lane RTL (169 flops a lane and 7 in the reset control).
The slice's count is that of ``STASH_DEPTH`` 32, at which each stash entry adds 52 flops.
The slice has eight chains, fixed by its scan pins, so its chains run to about 570 flops, and we hold every chain to 600.
A longer chain costs shift time only (6.0 us a load at 100 MHz).

Floorplan
=========

``dqm_slice`` is hardened once and placed four times.
We use two utilisation measures and report both.

* Free-area density is standard-cell area over the core area that macros and their halos leave free.
  It is the figure that padding, buffering and the clock tree push up, and the 52% target applies to it.
* Utilisation counted with macros is standard-cell and macro area over the whole core area, as OpenROAD's ``-utilization`` and the sign-off report count it.

Slice floorplan
---------------

The slice area is derived from its cells and macros.

#. Cells.
   About 26,000 cells, of which some 3,600 are scan flops.
   Flops are counted at their scan size (``SDFHx1``, 1.35 by 0.27 um, 0.3645 um²), which gives 1,312 um².
   The architecture estimates 2,900 um² for all cells, which leaves about 0.07 um² a cell for the 22,400 others.
#. Hold buffers.
   A table SRAM has 75 inputs and a context SRAM 146, which makes 1,468 SRAM inputs a slice.
   With room for three ``BUFx2`` (0.0729 um²) on each, hold buffers take 321 um².
#. Free area.
   The cells come to 3,221 um², and at 52% they need 6,194 um² of free area.
#. Macros.
   Four table SRAMs of 16.72 by 42.00 um and eight context SRAMs of 8.36 by 33.60 um take 5,056 um².
   With a halo of four rows (1.08 um) on every side they block 6,344 um².
#. Core.
   6,194 + 6,344 = 12,538 um².

The shape comes from the top (below), which fixes the core height at 1.5 times the core width less 84.68 um.
Solving w × (1.5 w − 84.68) = 12,538 gives a core of about 124.0 by 101.5 um on the site and row grid, and the die is 126.1 by 103.7 um with 1.08 um margins.
The die height is then trimmed so that a slice placed MX keeps its reserved M6 tracks on the top's M6 grid.
The architecture's first estimate, 11,900 um² (122 by 98 um), left the halo rings out.

.. list-table:: Slice utilisation (planned)
   :header-rows: 1

   * - measure
     - figure
   * - free-area density at floorplan
     - 52%
   * - free-area density with one site of padding on each scan flop (105 um²)
     - 53.3%, more once the other padded cells are placed
   * - counted with macros
     - (3,221 + 5,056) / 12,586 = 66%

Macros sit in pairs whose pin edges face a 12 um channel.
The left macro of each pair is mirrored (MY) so that both pin edges face the channel.
Each side of a channel holds a 1.08 um halo and a 4 um strip for hold buffers, and 1.84 um is left in the middle.
The strips along the 4 table and 8 context pin edges hold 1,747 um², so the hold buffers fill about a fifth of them and logic takes the rest.

* The two table pairs line the north edge, on the descriptor side of the logic.
* The four context pairs line the south edge, which faces the link banks.
* The logic fills the band between the rows, about 21.6 um tall, and the channels and gaps beside the macros.
  A context row needs 117.0 um of width and a table row 93.0 um, both inside the 124 um core.

Slice pins are on M4 (horizontal edges) and M5 (vertical edges).

.. list-table::
   :header-rows: 1

   * - edge (placed R0)
     - pins
   * - west
     - ``desc_valid``, ``desc_ready``, ``desc_data`` (66), level with the logic band
   * - east
     - ``deq_*`` (35), level with the logic band
   * - south (inner)
     - ``clk``, ``rst_n``, ``sched_ready``, ``slice_ready``, command and notification lanes, link write, acknowledge, read and return, scan (164 in all), clear of the context SRAMs
   * - north
     - none

``clk`` is on M5 in the context channel nearest the middle of the inner edge, where the top tree arrives.

Top floorplan
-------------

The die is 3:2, height to width (OpenROAD aspect ratio 1.5).
The eight link banks (20.33 by 166.6 um) stand in a band across the middle, as four mirrored pairs whose pins face a 12 um channel that holds their arbiters and coders.
The two north slices sit above the band and the two south slices below, 12 um apart and 12 um from it.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_slice0``
     - north-west
     - R0
   * - ``u_slice1``
     - north-east
     - R0
   * - ``u_slice2``
     - south-west
     - MX
   * - ``u_slice3``
     - south-east
     - MX

North slices are placed R0 and south slices MX, so that every slice's inner edge faces the banks and its west and east edges stay west and east.

The outline is derived as follows.

#. Width is two slice dies, one channel and two margins: W = 2 sw + 12 + 2.16.
#. Height is two slice dies, two channels, the bank and two margins: H = 2 sh + 24 + 166.6 + 2.16.
#. H = 1.5 W gives sh = 1.5 sw − 85.76, which is the slice shape used above.
#. With the 126.1 by 103.7 um slice the die is about 266.4 by 400.1 um (0.107 mm²).

With the architecture's 122 by 98 um slice and no margins the same steps give 256 by 387 um.
A landscape 3:2 outline would need a central column of banks and about 19% more area (architecture estimate), because the banks are 166.6 um tall.

* The band holds four pairs of 52.66 um, 210.6 um in all, and leaves about 10.7 um between pairs and at each end.
* The banks block 30,362 um² with their halos and the slices 52,310 um², which leaves about 22,500 um² for the top's 17,000 cells (about 2,100 um², an estimate).
  The top is sized by its slices and banks, not by its own cells.
* The slice write and read queues and the return muxes sit in the channels along the band, each by its slice.
* The scheduler crossing sits under the ``sch_*`` pins, in the channel between the north slices.
  Its lanes hold about 2,400 flops, some 1,100 um² with their logic, against 1,240 um² in that channel.
  We keep the scheduler-clock halves and the synchronisers there and let the notification storage, which is written on ``clk``, spread into the channel above the band.
  The storage is read across the crossing under the 1,000 ps bound, which leaves room for that distance.
* The reset control sits at the west end of the band, beside the clock entry.

.. list-table:: Top pins by edge
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - ``desc0_*`` and ``desc1_*`` are level with the north slices and ``desc2_*`` and ``desc3_*`` with the south slices. ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are at mid-height.
     - 348
   * - east
     - ``deq0_*`` and ``deq1_*`` are level with the north slices and ``deq2_*`` and ``deq3_*`` with the south slices. ``deq_ecc_count`` is at mid-height.
     - 156
   * - north
     - ``sch_*``, ``sched_clk`` and ``sched_rst_n``, centred on the channel between the north slices
     - 251

Top pins are on M4 on the west and east edges and on M5 on the north edge.
Descriptors for ``u_slice1`` and ``u_slice3`` cross the west slice of their row on the reserved M6 tracks, and results of ``u_slice0`` and ``u_slice2`` cross the east slice.
That is up to 140 um of top wire on each path.

Routing and manufacturability rules
===================================

* Slices route on M1 to M6 and the top on M1 to M7.
  M8 and M9 carry power only.
* In the slices, clock nets above the leaf stage route on M5 and M6.
  At the top they route on M6 and M7.
* Every cell with five or more signal pins gets one site (0.054 um) of padding on each side.
  That includes every scan flop.
* One M6 track in four is reserved in the slices for the top's routing.
  M6 is horizontal at a 0.064 um pitch, so a 111.84 um slice holds 437 reserved tracks.
  The top needs 66 of them over a west slice and 35 over an east slice.
  The slice's LEF leaves those tracks unobstructed so that the top's router can use them.
* One M7 track in four is reserved at the top for chip buses that cross the block.
  M7 is vertical at a 0.064 um pitch, which gives 1,098 reserved tracks over the 281.088 um die.
  All of them stay free of the top's own metal, supply included.
* The link return path is routed on M6 and M7 over the banks.

One rule script applies these from the installed kit and the placed design, by query.
Three results are measured and delivered:

* the share of clock wire above the leaf stage on its allowed layers, which must be 100%,
* the signal wire on reserved tracks, which must be none,
* the reserved tracks that no wire or via of any net takes, which must be all 1,098 at the top and at least 66 in a slice.

Power grid and IR drop
======================

* Slices carry M1 and M2 rails on the rows and M5 and M6 straps.
  The M6 straps are the slice's supply pins.
  With a VDD and a VSS strap of 0.288 um every 5.376 um, the straps and their spacing take 63 of the 437 reserved M6 tracks, and 374 stay free over each slice.
* The top adds an M8 and M9 mesh, and M7 straps that join it to the slice straps and to the top's own M6.
* The chip feeds the M9 straps from bumps 50 um apart on each rail, with a feed point on every M9 strap under each bump's 16 um pad.
  M9 straps of one rail are therefore at most 8 um apart, so that each pad covers at least two.
  A single feed point a bump reads about twice the drop at our density.

The top's M7 straps must leave every reserved track free, so they stand in the three free tracks between two reserved ones.
Between the edges of two reserved wires there are 0.224 um.
A strap wider than the minimum needs 0.072 um of spacing on each side, which leaves at most 0.08 um, and the kit's width table allows nothing between 0.032 and 0.16 um.
Every M7 strap is therefore 0.032 um wide and centred on a track:

* ``VSS`` on the first free track of a gap and ``VDD`` on the third, so that the middle track stays open for signals,
* a pair in every eighth gap (2.048 um) over the top's rows, which takes 2 of 32 M7 tracks,
* a pair in every fourth gap (1.024 um) over the slices, which takes 2 of 16,
* a single pair in the middle of each channel between the slices, where the crossing's clock nets need M7.

A strap of 0.032 um has 17 times the resistance per length of a 0.544 um one, and its crossing with a slice strap has 4 V6 cuts against 28.
The top's drop, though, is set more by the run of the slices' current along their M6 pins to the nearest M7 strap, which was up to 6.8 um with 0.544 um pairs every 13.568 um.
Denser narrow straps shorten that run, and the drop falls.
We estimate it (trial top-m1, on release 1.2's die) on the power grid database with the slices and link banks drawing their power at the bench's load (28.17 and 3.71 mW), fed at the bumps' feed points, with sign-off's resistances:

.. list-table::
   :header-rows: 1

   * - M7 pairs over rows and over slices
     - tracks taken
     - drop, ``VDD`` and ``VSS``
   * - 0.544 um, every 13.568 um
     - 212 of the 1,097 reserved, and about 11% of all
     - 1.64% and 1.62% (sign-off read 1.645% on this grid)
   * - 0.032 um, every 2.048 and 1.024 um
     - none reserved, 6.25% and 12.5% of all
     - 1.03% and 1.02%
   * - 0.032 um, every 2.048 um
     - none reserved, 6.25% of all
     - 1.16% and 1.13%

The top's own cells draw about 4 mW of the 147 mW, which the estimate leaves out.

The 3% limit is shared as 0.75% inside a slice and 2.25% at the top, because the drops add.
The first full pass read 0.466% in the slice and 6.15% at the top (runs slice-r4 and top-r2), so the split moved toward the top, and the top grid was made denser over the slices.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop a rail at 0.63 V
     - macro power
   * - slice
     - 0.75%
     - 4.7 mV
     - 4 × 1.2 mW + 8 × 1.0 mW = 12.8 mW
   * - top
     - 2.25%
     - 14.2 mV
     - 8 × 2.0 mW = 16 mW

At up to 1.6 W/mm² a slice draws about 21 mW, of which 12.8 mW are its SRAMs (an estimate).
Standard-cell power comes from the activity of the top bench's workload run.

Timing budgets
==============

The budgets are computed at SS, 0.63 V and 100 C, with 5% OCV.
The SRAM views are typical only, so they carry a further 10% derate, which makes a link bank's access 218 × 1.1 = 240 ps and its setup 50 × 1.1 = 55 ps.
Those SRAM figures are estimates.
Buffered upper-layer wire is taken at 0.81 ps/um (290 ps for 360 um).

.. list-table::
   :header-rows: 1

   * - path
     - available
     - use
     - margin
   * - link read, bank to slice register
     - 1129.9 − 34 uncertainty − 60 skew = 1036 ps
     - SRAM 240, SEC-DED 230 in LVT, return mux 60, 360 um of wire 290, select 60, setup 25 = 905 ps
     - 131 ps
   * - link request, slice register to bank
     - 1129.9 − 34 uncertainty = 1096 ps
     - slice register to pin 356, 250 um of top wire 200, arbiter and mux 300, SRAM setup 55, banks clocked up to 150 ahead = 1061 ps
     - 35 ps
   * - descriptor in, west pin to slice register
     - 1129.9 − 450 − 34 = 646 ps
     - 140 um of top wire 115 ps, leaving 531 ps for the slice's input logic
     - in the slice
   * - result out, slice register to east pin
     - 1129.9 − 565 − 34 = 531 ps
     - 140 um of top wire 115 ps, leaving 416 ps for the slice's launch and output logic
     - in the slice
   * - scheduler pins to the crossing
     - 1250 − 560 − 38 = 652 ps
     - 110 um of wire 89 ps
     - 563 ps

The link request and the link read share one loop of two cycles, from a slice register through a bank and back, and both have little margin.
With the decoder in RVT (340 ps) the read's margin would be 21 ps, so the decoder is mapped for speed.
If placed timing still falls short, the chase takes the raw data and a corrected error replays the read.

The first form of the request budget gave the arbiter and mux 150 ps and left the slice 560 ps outside its pins.
At the top's tree stage (run top-g4) the arbiter's pointer logic took about ten gate levels, the banks were clocked up to 150 ps before the slice registers, and the slice met its 560 ps with 158 ps to spare behind a register with eight loads, so the top missed setup by 172.8 ps at the banks.
The arbiter now keeps its rotation as a precedence between slices (crossbar note) and the slice is held to 740 ps outside its pins, after which the top's tree stage read −0.2 ps (run top-g5).

The slice is hardened with the top's share of each path set as an input or output delay at its pins.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - slice pins
     - delay outside the slice
     - made of
   * - ``desc_*``
     - 565 ps
     - pin budget 450, top wire 115
   * - ``deq_*``
     - 680 ps
     - pin budget 565, top wire 115
   * - link write and read requests, ``lnk_rd_forwarded``
     - 740 ps
     - wire 200, arbiter and mux 300, SRAM setup 55, banks clocked up to 150 ahead, 35 margin
   * - ``lnk_ret_data``, ``lnk_ret_err``
     - 880 ps
     - SRAM 240, SEC-DED 230, return mux 60, wire 290, skew 60
   * - ``lnk_ret_valid``, ``lnk_ret_id``
     - 400 ps
     - launch 45, wire 290, skew 60
   * - ``lnk_wr_ack``
     - 400 ps
     - launch 45, wire 290, skew 60
   * - command and notification lanes
     - 350 ps
     - FIFO logic 150, wire up to 250 um 200
   * - ``rst_n``, ``sched_ready``, ``slice_ready``
     - 250 ps
     - launch 45, wire 200
   * - ``scan_in``, ``scan_out``
     - 339 ps
     - 30% of the period

The early bound of each budget is the least time that the top can spend outside the slice on that path, and it sets the slice's hold checks at its pins.
It is 0 on every pin but the link return data and error.
Those leave a bank SRAM, whose clock arrives at most 60 ps (the link skew budget) before the slice registers' mean.
The SRAM's clock-to-output is 218 ps, or 196 ps with the 10% early derate of a typical-only view, and the SEC-DED decoder and the return mux are counted at nothing, so the top spends at least 196 − 60 = 136 ps outside the slice.
We take 120 ps.

The return valid and id first had the data's 880 ps.
Both leave registers in the crossbar (``return_valid`` and ``return_id``), not a bank SRAM, so their late bound is that of the write acknowledgement, 400 ps.
With 880 ps on ``lnk_ret_id`` the slice had to fit the setup and the hold of ``u_link_chase.lnk_rd_id`` into what was left of the period, and its ECO database read −2.2 ps of hold at SS there with its setup within 0.5 ps (run slice-e6).
The top's own timing checks its side of both pins against the slice's views.

Vt plan
=======

* Synthesis maps logic and flops to LVT.
* Placement and repair may use LVT and RVT.
* SLVT is allowed only in setup repair after the clock tree, and at most 28% of instances at each level may be SLVT.
  ``make check-vt-LEVEL`` measures the share on a netlist or placed design.
* The context forwarding path and the link return select are where SLVT is expected to be spent.
  The SEC-DED decoder is mapped for speed in LVT.
* Clock gates are ``ICGx1_ASAP7_75t_R``.

Stash depth
===========

``STASH_DEPTH`` is the sizing parameter.
It changes area, not throughput.
16 was planned and 8 to 32 are accepted.
It is set at the first synthesis to come nearest the cell estimates, and that points to 32: the slice synthesized to 20,757 cells at 16 and 22,340 at 32 (run synth-1), all below the 26,000 a slice planned as placed.
At 32 the slice bench's table run once failed on the RTL as Yosys reads it (a family of colliding keys placed 35 flows where 36 fit).
That miss no longer appears on the present RTL (run netlist-1), and 32 is built.

The figures come from runs of the reference model described in *Stash sizing* (``python3 model/stash_study.py``), with random keys, all seeds at 0 and one-cell flows.

.. list-table::
   :header-rows: 1

   * - ``STASH_DEPTH``
     - mean live flows at the first drop, ramp with turnover
     - first cells dropped at 512 flows with turnover
   * - 8
     - 392
     - 3.11%
   * - 16
     - 457
     - 1.51%
   * - 24
     - 500
     - 0.30%
   * - 32
     - 502
     - 0.003%

With the 32 entries built, one ramp run in six dropped a first cell, at 502 live flows, and 3 in 100,000 first cells are dropped at 512 flows with turnover.
With 16 entries drops start at about 457 live flows (447 in the worst run, and 432 with the slowest ramp), and 1.5% of first cells are dropped at 512 flows with turnover.
A slice that only fills never dropped a first cell below 512 flows.
Each stash entry costs 49 flops and a 39-bit compare, about 110 cells and 23 um² (an estimate), so 32 entries cost about 1,800 cells and 370 um² more than 16.

Under fixed seeds every key shares all four table rows with at least 127 others, and 4 + ``STASH_DEPTH`` of them live at once fill their way entries and the whole stash.
Each way's index is the XOR of seeded rows picked by the key bits (interface specification, *Table hash*), which is not linear in the key and the seed together.
New seeds therefore change which keys share their rows, and such a set can be broken up by emptying the slice and writing new seeds.
The seeded rows cost about 2,100 cells and 225 um² of the slice, which synthesizes to 26,658 cells at depth 32 (run synth-2).

Verification plan
=================

* Two Murphi models are checked with ``make model``, which runs outside CI.
  The link model (``model/link.m``) covers the link requests and returns between two slices and two banks.
  The pipeline model covers the slice pipeline cycle by cycle, with the table, stash, free pool, context forwarding and link chase, at two flows on one table index (see the models note).
  Both check ownership of tags and buffers, data, order and deadlock.
  Their results, what they leave out and the decisions they forced are given in the note on the Murphi models.
* The Python reference model (``model/dqm_model.py``) gives the expected result of every case, and its own self-test (``python3 model/test_dqm_model.py``) holds it to the interface specification.
  The stash study runs on it.
* The slice bench (``tb/dqm_slice_tb.sv``) and the top bench (``tb/dqm_tb.sv``) are self-checking. Each keeps its own record of every flow, cell and buffer, and checks every result and notification against it.
  The slice bench also builds frames per flow by the end-of-packet bit, as a receiver would, and fails when a frame joins two packets, lacks its first cell, or loses a cell to a result that comes out of the flow's order.
* The buffer block's recovery of the buffers behind a bad link entry is outside the block and is not tested here.
  The slice bench checks the two things it relies on: every broken queue gives a ``CELL`` before its first ``LOST``, and its ``LOST`` results end at a packet boundary.
  The top bench is written from the specification by someone other than the RTL's author.
  Unit benches cover the SEC-DED code, the table, the lanes and the bank arbiter.
* ``signoff run`` judges both levels in both modes.
  The project's own scripts measure what the command does not: both utilisation measures, SLVT share, skew, idle power, clock wire on its layers, signal wire on reserved tracks, scan shift through every chain, X after reset and flat timing across the hierarchy.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - what it does
   * - ``dqm_slice_tb +test=hazards``
     - Back-to-back cells and dequeues of one flow, same-slot enqueue and dequeue, release against a new cell at every offset, colliding inserts, stale commands, and a head dequeued while the write of its entry waits up to 40 cycles for its acknowledgement. Prints ``FIGURE enqueue_latency_cycles`` from acceptance and ``FIGURE enqueue_input_latency_cycles`` from the first cycle of ``desc_valid``, and fails a link write more than 7 cycles after that first cycle.
   * - ``dqm_slice_tb +test=random``
     - random traffic with delayed link returns, acknowledgements and a busy notification lane
   * - ``dqm_slice_tb +test=table``
     - Colliding keys fill four ways and the stash, and later ones drop. Deletes make room again.
   * - ``dqm_slice_tb +test=pool``
     - 512 flows, the 513th dropped, a freed tag taken at the next generation
   * - ``dqm_slice_tb +test=limits``
     - class limits written, lowered under a live queue and set to zero, unused selects refused, a full set of records in which a first cell turned away at its limit replaces a record just before the replaced flow's next cell, and a packet of three cells turned away by a live queue at its limit, each of whose ``OVER`` results must carry the queue's tag, which is not 0
   * - ``dqm_slice_tb +test=config``
     - seed writes with queues live and on an empty slice
   * - ``dqm_slice_tb +test=lost``
     - uncorrectable link errors on chase reads, alone and in mixed traffic
   * - ``dqm_slice_tb +test=packets``
     - 65-byte frames against a limit of four, packets turned away at the limit, at a limit of 0 and for want of a table place, a queue released in the middle of a packet, and more packets turned away at once than there are records
   * - ``dqm_slice_tb +test=broken``
     - a broken queue fed and drained at one cell a slot, which must be released and start again, and a broken queue kept for the rest of a packet
   * - ``dqm_slice_tb +test=resets``
     - resets from a random start, core reset and scheduler side reset in mid-traffic
   * - ``dqm_tb +test=workload``
     - Four slices drain backlogged queues over random banks. Prints ``FIGURE slice_mcells_per_s`` (at least 295) and gives the activity and the idle window for power. Then 32 flows a slice of short packets with every buffer from any bank, a backlog of 200 cells a slice and commands for random queues, failing any slice below one cell and one descriptor a slot in each of three windows of 6,000 cycles (``FIGURE spread_mcells_per_s``). Last, two flows a slice of interleaved packets of one to eight cells, every buffer from any bank, over a backlog of 6 to 15 cells a slice, with the same test in each of thirty windows (``FIGURE short_mcells_per_s``).
   * - ``dqm_tb +test=onecell``
     - one-cell flows at full rate, failing below 295 Mcells/s
   * - ``dqm_tb +test=random``
     - random traffic with stale commands, with settings drawn again for each round (``+rounds=N``)
   * - ``dqm_tb +test=ecc``
     - single-bit and double-bit link errors injected through the SRAM model
   * - ``dqm_tb +test=config``
     - seed writes with queues live, commands for freed tags and old generations
   * - ``dqm_tb +test=core_reset``
     - core reset in mid-traffic, with a descriptor and a command waiting through it
   * - ``dqm_tb +test=sched_reset``
     - scheduler reset in mid-traffic, after which every buffer must come back
   * - ``dqm_tb +test=idle_resets``
     - each reset alone and both together with no traffic, and the first transfer after each
   * - ``dqm_tb +test=reuse``
     - A buffer leaves one slice while the write of its link entry waits behind other slices' reads, and is handed at once to another slice, under both orders of the bank's write rotation.
   * - ``dqm_tb +test=pool``
     - 512 flows a slice, the 513th dropped, a freed tag taken at the next generation, class limits written, lowered under a live queue and set to zero, packets turned away at a limit of 0, and in each slice a packet of three cells turned away by a live queue at its limit, each of whose ``OVER`` results must carry the queue's tag, which is not 0
