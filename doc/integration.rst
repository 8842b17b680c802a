Integration notes
=================

The dynamic queue manager (``dqm``) is a hard block on the chip's ingress side.
It takes descriptors from the buffer block on its west edge, returns buffers and result codes on its east edge and exchanges commands and notifications with the scheduler on its north edge.
Inside it, four ``dqm_slice`` instances sit in the corners and the eight link banks stand in a band across the middle.
The die is 268.4 by 402.6 um, routed on M1 to M7, with M8 and M9 for power only.
Port behaviour is specified in *Interface of the dynamic queue manager*, and the floorplan, budgets and power grid are derived in *Specification and plan of the dynamic queue manager*.

The block is not signed off.
Unless a line names another run, the figures here come from the routed top of run top-r2 and its sign-off run top-r3, built on the slice views of run slice-r4 (records in ``runs/``, summary in the run table).
These changes have landed since and are not yet in any recorded top run:

* Every top port has a buffer at its pin, and the top's rows run to the west and east die edges.
* The top's power grid has denser M7 over the slices and 2 um M8 and M9 straps.
* The top reads slice views written from the slice's ECO database (run slice-e3).
* The slice's link return data and error have an early bound of 120 ps.
* The slice's root clock gate and the command lanes' write gates open from wake-up registers, not from the pins.
* ``STASH_DEPTH`` is 32, where those runs had 16.
* A ``LOST`` result waits until no link write of its queue is outstanding.
* Each slice SRAM's clock is gated by its access.
* The slice outline is sized from its cells at 52% again, and the slice now has more cells than in run slice-r4, so the top's die and pin positions will move with it.

Figures that rest on the kit's SRAM views, which are abstract and typical only, are estimates and are marked so.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north edge.
The south edge has no pins.
Positions are measured from the south-west corner of the die on the routed database of run top-r2.
The floorplan script of the current flow places every pin in the same region.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - pins
     - position (um)
     - clock
     - count
   * - west, M4
     - ``desc0_*``
     - y 296.5 to 352.0, level with ``u_slice0``
     - ``clk``
     - 66
   * - west, M4
     - ``desc1_*``
     - y 284.5 to 296.4, the channel above the bank band
     - ``clk``
     - 66
   * - west, M4
     - ``desc2_*``
     - y 50.7 to 106.1, level with ``u_slice2``
     - ``clk``
     - 66
   * - west, M4
     - ``desc3_*``
     - y 106.2 to 118.1, the channel below the bank band
     - ``clk``
     - 66
   * - west, M4
     - ``clk``, ``rst_n``
     - y 201.3 and 201.1
     -
     - 2
   * - west, M4
     - ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``, ``test_mode``
     - y 118.2 to 284.4
     - by chain
     - 82
   * - east, M4
     - ``deq0_*``
     - y 284.5 to 296.4, the channel above the bank band
     - ``clk``
     - 35
   * - east, M4
     - ``deq1_*``
     - y 296.5 to 354.7, level with ``u_slice1``
     - ``clk``
     - 35
   * - east, M4
     - ``deq2_*``
     - y 106.2 to 118.1, the channel below the bank band
     - ``clk``
     - 35
   * - east, M4
     - ``deq3_*``
     - y 47.9 to 106.1, level with ``u_slice3``
     - ``clk``
     - 35
   * - east, M4
     - ``deq_ecc_count[15:0]``
     - y 200.9 to 201.7
     - ``clk``
     - 16
   * - north, M5
     - ``sch_cmd0_*`` to ``sch_cmd3_*``, ``sch_ntf0_*`` to ``sch_ntf3_*``, ``sch_core_ready``, ``sched_clk``, ``sched_rst_n``
     - x 129.7 to 141.7, over the channel between the north slices
     - ``sched_clk``
     - 251
   * - M9
     - ``VDD``, ``VSS``
     - straps over the whole height (see *Power*)
     -
     -

The ports of a slice on the far side of its row (``desc1``, ``desc3``, ``deq0`` and ``deq2``) enter at the channel between that row and the bank band, because the top reaches those slices through the channels.

Clocks
------

``clk`` runs at 885 MHz (1129.9 ps) and ``sched_clk`` at 800 MHz (1250 ps).
They are asynchronous, and every path between them inside the block goes through a synchroniser or a FIFO word selected by a synchronised pointer.
In shift mode both run at 100 MHz.
The top tree is balanced to the slices' own insertion, because the link loop runs from the top's SRAMs to slice registers.

.. list-table:: Clock arrival at the registers, from the clock pin (ps)
   :header-rows: 1

   * - clock
     - figure
     - SS
     - TT
     - FF
     - run
   * - ``clk``
     - mean, the reference of the port budgets
     - 606.2
     - 440.5
     - 349.1
     - top-r3
   * - ``clk``
     - earliest to latest of 17,402 registers
     - 567.4 to 715.0
     - 414.3 to 528.6
     - 326.8 to 426.7
     - top-r2
   * - ``sched_clk``
     - mean, the reference of the port budgets
     - 365.3
     - 264.6
     - 209.3
     - top-r3
   * - ``sched_clk``
     - earliest to latest of 679 registers
     - 372.4 to 409.4
     - 266.7 to 295.7
     - 208.6 to 233.8
     - top-r2

The means are sign-off's figures.
The ranges come from the project's skew check on the final netlists of both levels with sign-off's parasitics, at the late arrival with the 5% OCV derate.
Skew across the block is 147.6 ps at SS against the specification's 100 ps, most of it inside the slices.

The clock pins load the chip's tree with 9.5 fF (``clk``) and 22.7 fF (``sched_clk``) at SS, from the Liberty views of run top-r2.
Those views also carry a minimum and maximum clock tree path, but for ``clk`` at SS they give 191 to 242 ps.
That is close to the arrival at the slice clock pins (234 to 283 ps, read from the same views) and far below every register.
The chip's clock balancing must use the arrivals in the table above, not the Liberty clock tree paths.

Port budgets
------------

The chip may use the time below outside the block, against the pin's own clock.
Every budget counts from the block's mean clock arrival at its registers, not from the clock pin.
The chip's registers that talk to a port must therefore be clocked at that mean arrival, which at SS is 606 ps after ``clk`` reaches the block's pin and 365 ps after ``sched_clk`` does.
If the chip's tree cannot bring the pins that much earlier, the difference comes out of the chip's share.
Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driving the pin and outputs with a 10 fF load.

.. list-table:: Functional mode
   :header-rows: 1

   * - pins
     - clock
     - outside the block, late
     - early
     - run top-r3 at SS
   * - ``desc*_valid``, ``desc*_data`` (in)
     - ``clk``
     - 450 ps
     - 0
     - ``desc*_valid`` misses by up to 103.6 ps, the rest met
   * - ``desc*_ready`` (out)
     - ``clk``
     - 450 ps
     - 0
     - met, 30.9 ps of slack at worst
   * - ``deq*``, ``deq_ecc_count`` (out)
     - ``clk``
     - 565 ps
     - 0
     - met
   * - ``sch_cmd*_valid``, ``sch_cmd*_data`` (in)
     - ``sched_clk``
     - 560 ps
     - 0
     - met
   * - ``sch_cmd*_ready``, ``sch_ntf*``, ``sch_core_ready`` (out)
     - ``sched_clk``
     - 560 ps
     - 0
     - met
   * - ``scan_in[37:0]``, ``scan_out[37:0]``
     - ``clk``
     - 339 ps
     - 0
     - met
   * - ``scan_in[39:38]``, ``scan_out[39:38]``
     - ``sched_clk``
     - 375 ps
     - 0
     - met
   * - ``rst_n``, ``sched_rst_n`` (in)
     - none
     - at most 1 ns to the reset synchronisers, no hold
     -
     - met

The ``desc*_valid`` miss is the setup time of each slice's root clock gate enable, which is clocked about 400 ps before the slice's registers.
The RTL now opens that gate from a wake-up register instead of the pin (commit 051307d), and no top run has been made with it yet.
In shift mode every port gets 30% of the 10 ns period each way (3 ns), against the clock of its own chain, with both resets held inactive.
Hold at the ports is met in both modes.

The slices were hardened against the slice port budgets in *Specification and plan of the dynamic queue manager*, section *Timing budgets*.
Every early bound there is 0 except on the slice's link return data and error, which carry 120 ps, a little below the shortest time that a bank SRAM and the return path can spend outside the slice.
A chip that times the block flat sees the real paths instead, so that bound matters only to the slice's own sign-off.

Resets
------

Both resets are active low.
Each enters only reset synchronisers, which assert at once and release after two clock edges, and every other register resets synchronously.
Both clocks must therefore run while either reset is asserted and after it is released.
Each reset may be asserted and released at any time, with no relation to either clock.
It must be held low for at least eight ``clk`` cycles (``rst_n``) or one ``sched_clk`` cycle (``sched_rst_n``), the shortest pulses that the top testbench applies.

At power-up we expect this order:

#. Start ``clk`` and ``sched_clk``.
#. Hold ``rst_n`` and ``sched_rst_n`` low.
#. Release them in either order. The testbench covers both.
#. Wait for ``sch_core_ready``, which rose 262 ``clk`` cycles after ``rst_n`` on the final netlists of run top-r2 (the project's X after reset check). Most of that is the 256-cycle clear of the table. From then on ``descN_ready`` and ``sch_cmdN_ready`` rise for an offered word, since an idle slice or lane holds them low.
#. Before the first flow descriptor, write a random seed to each of the four ways (selects 0 to 3) of every slice, and again after every core reset. The seeds reset to 0, and under seeds of 0, or under any seeds that others can learn, sets of keys that share all four table rows are easy to compute. 4 + ``STASH_DEPTH`` of them fill their entries and the stash, and later flows on those rows are dropped (*Design review*, row 24).

.. list-table:: One reset alone, as seen at the pins
   :header-rows: 1

   * - event
     - ``rst_n`` alone
     - ``sched_rst_n`` alone
   * - asserted
     - every queue is lost. ``descN_ready``, ``sch_cmdN_ready`` and ``sch_core_ready`` fall in that cycle, and no ``deqN_valid`` or ``sch_ntfN_valid`` follows
     - the queues stay. ``descN_ready``, ``sch_cmdN_ready`` and ``sch_core_ready`` fall, notifications in flight are lost, and slot reports made meanwhile are not sent
   * - while held
     - both halves of every lane are flushed
     - both halves of every lane are flushed
   * - released
     - once the lanes are resynchronised, commands can be taken and wait in their lane. Each slice clears its table (256 cycles) and contexts, leaving every tag free at generation 0, and takes descriptors after that. ``sch_core_ready`` rises once all slices are ready
     - once the lanes are resynchronised, commands can be taken again. Each slice sends a queue state notification for every live queue and an end-of-walk notification, and takes descriptors and commands after that. ``sch_core_ready`` rises after every walk

Both resets together act as ``rst_n``.
The first transfer after a reset ends is handled normally, and no port accepts a transfer while the logic behind it is in reset.
The full rules are in *Interface of the dynamic queue manager*, sections *Clocks and resets* and *Resets*.

Power
-----

The supply pins are the ``VDD`` and ``VSS`` straps on M9, which run north to south over the whole height of the die.
In the current grid each strap is 2 um wide, a ``VDD`` and a ``VSS`` strap stand 1 um apart, and the straps of one rail repeat every 6 um.
Run top-r2 had the earlier grid, with 1.6 um straps repeating every 8 um on each rail.
M8 and M9 over the block carry power only.

The IR figure assumes that the chip feeds the M9 straps from bumps as follows:

* Each rail has bumps 50 um apart in both directions, and the ``VSS`` array sits half a pitch from the ``VDD`` array each way.
* The arrays are centred on the die, and a bump counts only where its 16 um pad lies on the die. That gives 40 bumps a rail.
* Every M9 strap of the rail under a pad is a feed point, which makes two or three a pad (88 a rail in run top-r2).

A single feed point a bump would read about twice the drop.
The chip's own drop up to the bumps is outside the block's budget.

.. list-table:: Static IR drop a rail
   :header-rows: 1

   * - level
     - share of the specification's 3%
     - measured, estimate
     - run
   * - ``dqm_slice``
     - 0.75%
     - 0.466% (3.3 mV)
     - slice-r4
   * - ``dqm``
     - 2.25%
     - 6.15% on ``VDD`` (43.0 mV), 5.89% on ``VSS``
     - top-r2
   * - block
     - 3%
     - not met
     -

Sign-off takes the drop at the typical corner, as a share of its 0.70 V supply.
It adds the specification's 2.0 mW for each link bank, 1.2 mW for each table SRAM and 1.0 mW for each context SRAM to the power of the SRAMs' typical views, so both figures are estimates.
The top's figure is from the earlier grid, and most of the 65.5 mW that each slice drew in it is in the SRAMs' typical views, which draw power on every clock edge.
Each slice SRAM's clock is now gated by its access (commit 29c9c75), while the link banks keep their clock behind the crossbar's root gate.
Neither the new grid nor that gating has been through a recorded IR run.

Routing over the block
----------------------

The hand-off LEF obstructs M1 to M6, M8 and M9 over the whole die.
On M7 it leaves one track in four open for chip buses that cross the block.
M7 is vertical at a 0.064 um pitch, and the open tracks are every fourth one from the first track of the grid, at x = 0.016 + 0.256k um (k = 0 to 1,048), which is 1,049 of the 4,194 tracks.
The LEF opens a corridor of 0.096 um centred on each.
The top routes no signal wire on them (project routing-rules check, run top-r2).

The top's own M7 power straps cross some of these tracks.
In run top-r2 at least 104 of the 1,049 lie under an M7 strap (84) or within one minimum spacing of one (20 more).
The LEF of run top-r2 does not show those straps, so a chip router that trusts it would short a bus to the grid there.
Until the LEF is corrected, the chip must take the M7 straps from the top's GDS.
The current grid adds M7 straps over the slices and has not been measured in a recorded run.

Inside the slices, one M6 track in four is kept for the top, which uses them to carry descriptors and results across the neighbouring slice.
The slice LEF of run slice-r4 leaves 410 of them open.
They lie under the top's obstructions and are not open to the chip.

Scan
----

Scan is full, in 40 chains, and no chain mixes the two clocks.
The reset synchronisers are not in any chain, and chains hold unreset flops, so ``scan_out`` is unknown until a chain is loaded.

.. list-table:: Chains, lengths from run top-r2
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops a chain
   * - ``[7:0]``
     - ``u_slice0``
     - ``clk``
     - 465, 462 on the last
   * - ``[15:8]``
     - ``u_slice1``
     - ``clk``
     - 465, 462 on the last
   * - ``[23:16]``
     - ``u_slice2``
     - ``clk``
     - 465, 462 on the last
   * - ``[31:24]``
     - ``u_slice3``
     - ``clk``
     - 465, 462 on the last
   * - ``[37:32]``
     - top
     - ``clk``
     - 422, 420 on chain 37
   * - ``[39:38]``
     - top
     - ``sched_clk``
     - 338 and 337

The longest chain sets the shift time, 4.65 us a load at 100 MHz.
These lengths are at a ``STASH_DEPTH`` of 16.
At 32 a generic synthesis puts about 570 flops in each slice chain (*Design review*, row 26), which makes a load about 5.7 us.
The project's scan shift simulation passes on every chain of the routed databases of both levels (run top-r2).

.. list-table:: Scan controls
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``, ``sched_rst_n``
     - clocks
   * - functional
     - 0
     - 0
     - through the synchronisers
     - 885 and 800 MHz
   * - shift
     - 1
     - 1
     - held high
     - both at 100 MHz
   * - capture
     - 0
     - 1
     - pass the synchronisers straight through
     - from the tester

``test_mode`` holds every clock gate open, the leaf gates included, and bypasses the reset synchronisers.
``scan_en`` selects the scan input of every flop.

Duties of the buffer block and the scheduler
--------------------------------------------

Every result on ``deqN_*`` tells the buffer block what to do with a buffer.

.. list-table::
   :header-rows: 1

   * - code
     - result
     - buffer block
   * - 0
     - ``CELL``
     - takes back ``deqN_addr`` and may present it again at once, to any slice
   * - 1
     - ``DROP``
     - takes back ``deqN_addr``
   * - 2
     - ``OVER``
     - takes back ``deqN_addr``
   * - 3
     - ``EMPTY``
     - nothing
   * - 4
     - ``LOST``
     - recovers one buffer of the queue's flow from its own record (below), and may present it again at once
   * - 5
     - ``REFUSED``
     - nothing, the configuration write was not applied
   * - 6
     - ``APPLIED``
     - nothing

The buffer block must keep these rules.

* It never presents a buffer address that is still queued in any slice. The block does not check this, and two queues would be cross-linked.
* It takes every result in the cycle it is given, because ``deqN_*`` has no back-pressure.
* It keeps a record of every buffer it gives out, with its slice and flow key in the order given. A ``LOST`` with tag T stands for the oldest buffer of T's flow on that slice that has not come back, as *Interface of the dynamic queue manager* describes in section *Link errors*.
* It sends the cells of a packet in order and ends every packet with a cell whose end-of-packet bit is set.
* It uses keys whose top seven bits are all ones only for configuration writes.
* After a core reset it takes back every buffer it had given out, since every queue is lost.

A ``LOST`` leaves only once no link write of its queue is held in the slice or unacknowledged at the top (commit b559382, design review row 23).
A buffer recovered for it can therefore be reused at once, as after a ``CELL``, and the top testbench checks this under bank contention (test ``lost_reuse``, run link-lost).

The receiver that builds frames from the ``CELL`` results gives up a flow's frame in progress at a ``LOST`` of that flow's queue, and at a ``DROP`` or ``OVER`` of a cell that does not start a packet (*Interface of the dynamic queue manager*, section *Packets*).

The descriptor ports and the command lanes hand over a word when valid and ready are high together, so the sender must hold a word until it is taken.
A slice with nothing in flight stops its clock and holds its ready outputs low, and it takes a descriptor two cycles after it is offered.
An idle command lane holds ``sch_cmdN_ready`` low for the first cycle of ``sch_cmdN_valid`` while its clock gate opens.
After a scheduler reset with ``sch_cmdN_valid`` held high through it, ready also stays low for one cycle after the lane is resynchronised (*Design review*, row 29).
A scheduler that holds a command until it is taken loses nothing in either case.

The scheduler must keep these rules.

* It takes every notification in the ``sched_clk`` cycle it is given, because the lanes have no back-pressure at the pins.
* Its dequeue commands carry the generation given in the queue's first-cell report. A command with another generation gives ``EMPTY``.
* After a scheduler reset it rebuilds its accounting from the queue state notifications, and counts a slice as rebuilt only after that slice's end-of-walk notification.

The scheduler's accounting assumes that an enqueued cell's link write is committed at most 10 cycles after the descriptor reaches the slice input, without contention.
A descriptor can wait up to two cycles at the input for the first cycle of its slot, in a running slice as in a parked one.
From acceptance the slice testbench measures 5 cycles to the write leaving the slice (run ci-7c5706f, unchanged by the wake-up register), and an uncontended write is committed one cycle later.
From the input that makes at most 2 + 5 + 1 = 8 cycles.
The specification's own bounds count from acceptance (at most 8 cycles to the write leaving the slice and 9 to its commit, *Interface of the dynamic queue manager*, section *Enqueue latency*), which would allow 11 from the input.
*Design review* row 28 asks for a bound from the input, and the latency from the first cycle of ``descN_valid`` is not yet measured by a testbench.

Hand-off views
--------------

``make views`` writes the views of both levels to ``build/views/dqm/`` and ``build/views/dqm_slice/``.
None is kept in the repository.
The Liberty and LEF figures in these notes are from the views of runs top-r2 and slice-r4.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - GDS
     - ``dqm.gds``, with the slices' layout merged in
   * - LEF
     - ``dqm.lef``, with the reserved M7 tracks open
   * - Liberty
     - ``dqm_SS.lib``, ``dqm_TT.lib``, ``dqm_FF.lib``
   * - netlist
     - ``dqm.v``, ``dqm_slice.v``, with the slices as instances of ``dqm_slice``
   * - SPEF
     - ``dqm_SS.spef``, ``dqm_TT.spef``, ``dqm_FF.spef`` and the slice's, with the same RC at every corner because the kit has one set of extraction rules
   * - SDC
     - ``dqm_func.sdc``, ``dqm_shift.sdc``, with the port delays already placed at the registers' mean clock arrival

For flat timing the chip reads ``dqm.v`` and ``dqm_slice.v``, then ``dqm_SS.spef`` at the top and ``dqm_slice_SS.spef`` once for each instance with ``-path u_sliceN``.

The SRAMs are the kit's ``fakeram7_2048x39``, ``fakeram_256x64`` and ``fakeregfile_128x64``.
They have a LEF and a typical Liberty view, which serves every corner, and no layout, so they are empty cells in the GDS.
Timing and power figures that rest on them are estimates.
