Integration notes
=================

The dynamic queue manager (``dqm``) is a hard block of the chip's ingress side.
It keeps a queue of cell buffers for every active flow of four 100GbE ports, takes descriptors from the buffer block on its west edge, returns buffers on its east edge and talks to the scheduler on its north edge.
Its die is a 3:2 portrait rectangle of about 266 by 400 um (a planned figure), routed on M1 to M7 with its power mesh on M8 and M9.
Port behaviour is specified in *Interface of the dynamic queue manager*, and the floorplan and budgets are derived in *Specification and plan of the dynamic queue manager*.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north edge.
The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - clock
     - count
   * - west
     - ``desc0_*`` and ``desc1_*`` level with the north slices, ``desc2_*`` and ``desc3_*`` level with the south slices
     - ``clk``
     - 264
   * - west, mid-height
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[39:0]``
     - ``clk``, except ``scan_in[39]`` on ``sched_clk``
     - 44
   * - east
     - ``deq0_*`` and ``deq1_*`` level with the north slices, ``deq2_*`` and ``deq3_*`` level with the south slices
     - ``clk``
     - 140
   * - east, mid-height
     - ``deq_ecc_count[15:0]``, ``scan_out[39:0]``
     - ``clk``, except ``scan_out[39]`` on ``sched_clk``
     - 56
   * - north, centre
     - ``sch_cmd0_*`` to ``sch_cmd3_*``, ``sch_ntf0_*`` to ``sch_ntf3_*``, ``sch_core_ready``, ``sched_clk``, ``sched_rst_n``
     - ``sched_clk``
     - 251

Every pin is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.
The chip may use the time below outside the block, against the pin's own clock.

.. list-table::
   :header-rows: 1

   * - pins
     - outside the block
   * - ``desc*_valid``, ``desc*_data``
     - input delay 450 ps
   * - ``desc*_ready``
     - output delay 450 ps
   * - ``deq*``
     - output delay 565 ps
   * - ``sch_*``
     - 560 ps each way
   * - ``scan_*`` in shift mode
     - 30% of the 10 ns shift period each way

``rst_n`` and ``sched_rst_n`` enter reset synchronisers only and have no timing relation to either clock.

Clocks
------

* ``clk`` is 885 MHz and ``sched_clk`` 800 MHz, asynchronous to each other.
  The block synchronises every path between them.
* ``clk`` enters at mid-height on the west edge and ``sched_clk`` at the centre of the north edge.
* Skew inside the block is at most 100 ps.
  Its insertion delay is given by the Liberty views.
* In shift mode both clocks run at the 100 MHz shift rate.

Resets and their sequencing
---------------------------

Both resets are active low, asserted asynchronously and released through synchronisers inside the block.
Every other register resets synchronously, so both clocks must run while either reset is asserted.

#. Start ``clk`` and ``sched_clk``.
#. Hold ``rst_n`` and ``sched_rst_n`` low for at least 8 cycles of the slower clock, which is the rule for every later reset too.
#. Release them in either order.
#. About 3 cycles after ``rst_n`` rises, each slice starts to clear its table, which takes 256 cycles.
   ``descN_ready`` rises once the clear has ended and the scheduler lanes are resynchronised.
#. ``sch_core_ready`` rises a few ``sched_clk`` cycles after every slice is ready.
   Commands taken earlier, while ``sch_cmdN_ready`` is high, wait in their lane.

A scheduler reset alone keeps every queue.
While it lasts, and until the lanes are resynchronised, the block takes no descriptor and no command.
Each slice then walks its 512 queues and sends a queue state notification for every live one, then an end-of-walk notification, and ``sch_core_ready`` rises after the walks.

A core reset loses every queue.
Both halves of every lane are flushed by either reset.

Duties of the buffer block and the scheduler
--------------------------------------------

The buffer block has these duties.

* It never presents a buffer address that is still queued in any slice.
  The block does not check this, and two queues would be cross-linked.
* It uses keys whose top seven bits are all ones (descriptor bits 63:57) for configuration writes only.
* It takes every result on ``deqN_*`` in the cycle it is given, because the port has no back-pressure.
* It takes back the buffer of every ``CELL``, ``DROP`` and ``OVER`` result.
* It sends the cells of each packet in order and ends every packet with a cell whose end-of-packet bit is set.
  A queue that breaks in the middle of a packet is kept until that packet's end cell has arrived.
* It keeps a record of every buffer it gives out, with its slice and flow key in the order given, and rebuilds its free list from the ``LOST`` results and that record, as the interface specification describes under link errors.
* Its receiver, which builds frames from the ``CELL`` results, gives up a flow's frame in progress on a ``LOST`` of that flow's queue, and on a ``DROP`` or ``OVER`` for a cell that does not start a packet.
  Both come in the flow's order, after every earlier cell of the packet has left.
* After a core reset it takes back every buffer it had given out, since all queues are lost.

The scheduler has these duties.

* It takes every notification in the ``sched_clk`` cycle it is given, because the lanes have no back-pressure at the pins.
* Its dequeue commands carry the generation given in the queue's first-cell report, since a command with another generation returns ``EMPTY``.
* After a scheduler reset it rebuilds its accounting from the queue state notifications, and counts a slice as rebuilt only after that slice's end-of-walk notification.
* It can rely on the link write of an enqueued cell being committed at most 9 cycles after the descriptor was accepted, inside the 10 that its accounting assumes.

Scan
----

Scan is full and uses 40 chains.
Shift holds ``scan_en`` and ``test_mode`` at 1 with both clocks at the shift rate.
Capture holds ``test_mode`` at 1 and ``scan_en`` at 0, so root clock gates stay on, leaf gates follow their enables and the reset synchronisers pass the reset pins straight through.
The reset synchronisers are not in any chain.

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
     - length (planned)
   * - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - ``u_slice0``
     - ``clk``
     - about 430
   * - ``[15:8]``
     - ``u_slice1``
     - ``clk``
     - about 430
   * - ``[23:16]``
     - ``u_slice2``
     - ``clk``
     - about 430
   * - ``[31:24]``
     - ``u_slice3``
     - ``clk``
     - about 430
   * - ``[38:32]``
     - top
     - ``clk``
     - about 360
   * - ``[39]``
     - top
     - ``sched_clk``
     - 683

Chain 39 is the longest and sets the shift time, about 6.8 us a load at 100 MHz.
The final lengths come from the scan step and are reported with the hand-off views.

Power
-----

* The supply pins are the VDD and VSS straps on M9.
  M8 and M9 over the block carry power only.
* The chip feeds the M9 straps from bumps 50 um apart on each rail, with a feed point on every M9 strap under each bump's 16 um pad.
  The block's M9 straps of one rail are at most 8 um apart, so every pad lands on at least two of them.
* The block's static IR drop is at most 3% of 0.63 V (18.9 mV) a rail, from the bump to the cells.
  It is shared as 2% at the top and 1% in each slice.
  The chip's own drop up to the bumps is outside this budget.
* The budget assumes 2.0 mW for each of the 8 link SRAMs, 1.2 mW for each of the 16 table SRAMs and 1.0 mW for each of the 32 context SRAMs.
* With clocks running and no traffic, standard-cell power is at most 15% of full load.

Routing over the block
----------------------

* One M7 track in four is left free over the whole block for chip buses that cross it.
  M7 is vertical at a 0.064 um pitch on the kit's grid, so about 1,040 north-south tracks are free.
  The LEF view leaves those tracks unobstructed, and the chip routes over the block on those tracks only.
* Inside the slices, one M6 track in four is kept for the block's own top-level routing, which uses them to carry descriptors and results across the neighbouring slice.
  These tracks are not available to the chip.

Hand-off views
--------------

``make views`` builds every view from the routed databases of both levels and writes them to ``build/views/``.
None of them is kept in the repository, and none has been built yet, since no routed run exists.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
   * - GDS
     - ``dqm.gds``
     - KLayout, merging the top's layout with the slice's layout and the kit's cell and SRAM GDS
   * - LEF
     - ``dqm.lef``
     - OpenROAD ``write_abstract_lef`` on the final top, with the free M7 tracks left out of the obstructions
   * - Liberty
     - ``dqm_SS.lib``, ``dqm_TT.lib``, ``dqm_FF.lib``
     - OpenSTA ``write_timing_model`` on the extracted parasitics, one corner in each session
   * - netlist
     - ``dqm.v``, ``dqm_slice.v``
     - ``write_verilog`` of the final databases, with the slices as instances of ``dqm_slice``
   * - SPEF
     - ``dqm.spef``, ``dqm_slice.spef``
     - OpenROAD extraction with the kit's rules (the kit has one RC corner)
   * - SDC
     - ``dqm.func.sdc``, ``dqm.shift.sdc``
     - the block's constraints read in each mode and written back with ``write_sdc``

Each Liberty view is written in a session that holds one corner only, because with several corners loaded every view gets the slow clock-to-output.
The constraints for ``write_timing_model`` carry no driving cell on the clock pins, because the tool would otherwise count that cell (25 ps on ASAP7) into every arc.

For flat timing the chip reads ``dqm.v`` and ``dqm_slice.v``, then ``dqm.spef`` at the top and ``dqm_slice.spef`` once for each instance with ``-path u_sliceN``.
The SRAMs are the kit's ``fakeram7_2048x39``, ``fakeram_256x64`` and ``fakeregfile_128x64``, whose views are typical only and serve every corner.
Timing figures that rest on them are estimates.
