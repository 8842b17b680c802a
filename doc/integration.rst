Integration notes
=================

The dynamic queue manager (``dqm``) is a hard block on the chip's ingress side.
It takes descriptors from the buffer block on its west edge, returns buffers and result codes on its east edge and exchanges commands and notifications with the scheduler on its north edge.
Inside it, four ``dqm_slice`` instances sit in the corners and the eight link banks stand in a band across the middle.
The die is 280.704 by 421.056 um, routed on M1 to M7, with M8 and M9 for power only.
Port behaviour is specified in *Interface of the dynamic queue manager*, and the floorplan, budgets and power grid are derived in *Specification and plan of the dynamic queue manager*.

The block is not signed off: both levels' ``signoff`` runs end SIGNOFF OPEN on their die-area goals alone (run clean-1b9c679, ``make signoff`` from a clean checkout).
That run's top meets setup (+18.2 ps) and hold (+5.4 ps) at sign-off in every mode and corner, with no slew pin over the limit and 23.2 ps of port-register skew at SS, and its slice +2.6 ps and +8.1 ps.
The project's flat timing of the whole block fails at SS by 49.9 ps on paths into the slices, which sign-off through the slice's timing views reads 68 ps better (see *Port budgets*), and the chip should time the block flat or keep that margin.
Its hand-off views are in ``build/views/dqm`` and ``build/views/dqm_slice`` once written by ``make views``.

Unless a line names another run, the figures below come from the routed top of run top-r5 and its sign-off run top-s5, and the slice's from its ECO database of run slice-e6 (records in ``runs/``, summary in the run table); the lines that run clean-1b9c679 changed name it.
Runs top-r6, top-e1 and clean-1b9c679 kept the outline and the pins of run top-r5.
These changes came after run top-s5:

* The slice's ``lnk_ret_valid`` and ``lnk_ret_id`` are held to 400 ps outside the slice, where run slice-e6 had 880 ps (commit 85daee6).
* The abstract that the top is built on keeps the reserved M6 tracks under the slice's supply straps covered, as the hand-off LEF does (commit 9f4a3c0).
* The top's rows are cut wherever a rail has more than 40 um between its M2 feeds (commit 0627869). The top's IR drop is then 1.64%, worst over the slices (run clean-1b9c679).
* The top has an ECO stage on sign-off's parasitics, which delays the earliest slice's clock pin, the top's registers that lead the top's mean and port registers that are clocked early (commits 7cee5dd, dc31ea2 and 4fe87fe). Skew across the block is then 91.9 ps at SS, 82.9 at TT and 77.5 at FF (run clean-1b9c679).

Figures that rest on the kit's SRAM views, which are abstract and typical only, are estimates and are marked so.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north edge.
The south edge has no pins.
Positions are the pin centres, measured from the south-west corner of the die on the final database of run top-r5.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - pins
     - position (um)
     - clock
     - count
   * - west, M4
     - ``desc0_*``
     - y 305.7 to 364.7, level with ``u_slice0``
     - ``clk``
     - 66
   * - west, M4
     - ``desc1_*``
     - y 293.7 to 305.6, the channel above the bank band
     - ``clk``
     - 66
   * - west, M4
     - ``desc2_*``
     - y 56.3 to 115.3, level with ``u_slice2``
     - ``clk``
     - 66
   * - west, M4
     - ``desc3_*``
     - y 115.4 to 127.3, the channel below the bank band
     - ``clk``
     - 66
   * - west, M4
     - ``clk``, ``rst_n``
     - y 210.54 and 210.30
     -
     - 2
   * - west, M4
     - ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``, ``test_mode``
     - y 127.4 to 293.6, level with the bank band
     - by chain
     - 82
   * - east, M4
     - ``deq0_*``
     - y 293.7 to 305.6, the channel above the bank band
     - ``clk``
     - 35
   * - east, M4
     - ``deq1_*``
     - y 305.7 to 363.9, level with ``u_slice1``
     - ``clk``
     - 35
   * - east, M4
     - ``deq2_*``
     - y 115.4 to 127.3, the channel below the bank band
     - ``clk``
     - 35
   * - east, M4
     - ``deq3_*``
     - y 57.0 to 115.3, level with ``u_slice3``
     - ``clk``
     - 35
   * - east, M4
     - ``deq_ecc_count[15:0]``
     - y 210.2 to 210.9
     - ``clk``
     - 16
   * - north, M5
     - ``sch_cmd0_*`` to ``sch_cmd3_*``, ``sch_ntf0_*`` to ``sch_ntf3_*``, ``sch_core_ready``, ``sched_clk``, ``sched_rst_n``
     - x 135.8 to 147.8, over the channel between the north slices (x 134.4 to 146.3) and up to 1.5 um east of it
     - ``sched_clk``
     - 251
   * - M9
     - ``VDD``, ``VSS``
     - straps over the whole height (see *Power*)
     -
     -

The ports of a slice on the far side of its row (``desc1``, ``desc3``, ``deq0`` and ``deq2``) enter at the channel between that row and the bank band, because the top reaches those slices through the channels.
The channels are 11.83 to 11.91 um high and the one between the north slices is 11.88 um wide.

Besides the M9 straps, the top-r5 database marks the ends of its rails and of some M6 and M8 straps at the west die edge (x below 0.03 um) as supply pins on M1, M2, M6 and M8.
The chip must connect the supplies only on M9.
No top view has been written from that database yet, so it is not known whether its LEF carries those shapes.

Clocks
------

``clk`` runs at 885 MHz (1129.9 ps) and ``sched_clk`` at 800 MHz (1250 ps).
They are asynchronous, and every path between them inside the block goes through a synchroniser or a FIFO word selected by a synchronised pointer.
In shift mode both run at 100 MHz.

The link loop runs from slice registers through the top's banks and back, so the top's tree is built to the registers inside the slices, not to the slices' clock pins.
Each slice's clock pin hangs from the net that the root buffer reads, and a chain of buffers ahead of the root buffer delays the top's registers and the banks to meet the slices' registers, as the tree stage estimates them from the slice view's insertion (run top-g6).

.. list-table:: Late clock arrival, from the block's clock pin (ps)
   :header-rows: 1

   * - clock
     - point
     - SS
     - TT
     - FF
     - run
   * - ``clk``
     - the top's 2,694 registers, mean, which is the reference of the port budgets
     - 494.9
     - 363.7
     - 290.8
     - top-s5
   * - ``clk``
     - the top's registers, earliest to latest
     - 434.8 to 526.3
     - 317.3 to 386.2
     - 252.1 to 308.4
     - top-s5
   * - ``clk``
     - clock pins of ``u_slice0`` to ``u_slice3``
     - 162.5 to 207.6
     - 116.3 to 159.8
     - 91.9 to 132.9
     - top-s5
   * - ``clk``
     - clock pins of the eight link banks
     - 503.1 to 571.9
     - 369.9 to 423.1
     - 295.8 to 339.6
     - top-s5
   * - ``clk``
     - the 4,605 registers of a slice, from the slice's own clock pin, mean (earliest to latest)
     - 358.8 (340.0 to 402.7)
     - 259.7 (244.3 to 297.0)
     - 204.7 (190.7 to 238.3)
     - slice-e6
   * - ``sched_clk``
     - the top's 683 registers, mean, which is the reference of the port budgets
     - 334.3
     - 240.9
     - 190.5
     - top-s5
   * - ``sched_clk``
     - the top's registers, earliest to latest
     - 314.8 to 347.6
     - 226.6 to 252.9
     - 178.7 to 202.0
     - top-s5

Every figure is a late arrival with sign-off's parasitics and the 5% OCV derate.
The register figures are sign-off's own, read from its timing runs.
The slice and bank clock pins were read in a separate OpenSTA session on the same database, parasitics and constraints.

Sign-off's port-register skew check fails at SS by 2.2 ps (58.7 ps against 56.5 ps, 5% of the period) on 3 of the 32 ``clk`` registers on port paths, which belong to the reset control (``u_reset_control.sched_ready`` at 436.2 ps) and lead the mean by about 60 ps.
It passes at TT and FF and on ``sched_clk``.
The top's ECO stage delays every port register that leads the mean by more than 35 ps. Run top-e1 did so on the five early registers that the worst path to each port found, and then failed on ``u_reset_control.sched_ready`` alone (74.8 ps at SS), which that search missed and which the search by netlist (commit dc31ea2) finds; no ECO has run with that search yet.

Skew across the block, from the project's skew check on sign-off's parasitics of both levels in one timing session, is 91.9 ps at SS, 82.9 at TT and 77.5 at FF, with the ``clk`` registers at 500.4 to 592.2 ps at SS (run clean-1b9c679; 147.6 ps at SS on the old RTL, run top-r2).
Since every port budget counts from the registers' mean arrival, the chip balances its tree to that mean, not to the views' clock tree paths.

Port budgets
------------

The chip may use the time below outside the block, against the pin's own clock.
Every budget counts from the block's mean clock arrival at its registers, not from the clock pin.
The chip's registers that talk to a port must therefore be clocked at that mean arrival, which at SS is 494.9 ps after ``clk`` reaches the block's pin and 334.3 ps after ``sched_clk`` does (run top-s5).
If the chip's tree cannot bring the pins that much earlier, the difference comes out of the chip's share.
Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driving the pin and outputs with a 10 fF load.

.. list-table:: Functional mode, with the worst slack of run top-s5 (setup at SS, hold at FF)
   :header-rows: 1

   * - pins
     - clock
     - outside the block, late
     - early
     - setup, hold
   * - ``desc*_valid``, ``desc*_data`` (in)
     - ``clk``
     - 450 ps
     - 0
     - +21.6 ps, +18.5 ps
   * - ``desc*_ready`` (out)
     - ``clk``
     - 450 ps
     - 0
     - +59.8 ps, +98.8 ps
   * - ``deq*``, ``deq_ecc_count`` (out)
     - ``clk``
     - 565 ps
     - 0
     - +16.4 ps, +73.8 ps
   * - ``sch_cmd*_valid``, ``sch_cmd*_data`` (in)
     - ``sched_clk``
     - 560 ps
     - 0
     - +144.9 ps, +27.0 ps
   * - ``sch_cmd*_ready``, ``sch_ntf*``, ``sch_core_ready`` (out)
     - ``sched_clk``
     - 560 ps
     - 0
     - +54.2 ps, +106.7 ps
   * - ``scan_in[37:0]``, ``scan_out[37:0]``
     - ``clk``
     - 339 ps
     - 0
     - +177.4 ps, +6.7 ps
   * - ``scan_in[39:38]``, ``scan_out[39:38]``
     - ``sched_clk``
     - 375 ps
     - 0
     - +474.7 ps, +13.7 ps
   * - ``rst_n``, ``sched_rst_n`` (in)
     - none
     - at most 1 ns to the reset synchronisers, no hold
     -
     - +824.6 ps

Every port path meets its budget in both modes and at every corner (run top-s5).
In shift mode every port gets 30% of the 10 ns period each way (3 ns), against the clock of its own chain, with both resets held inactive.

The slices were hardened against the slice port budgets in *Specification and plan of the dynamic queue manager*, section *Timing budgets*.
Every early bound there is 0 except on the slice's link return data and error, which carry 120 ps, a little below the shortest time that a bank SRAM and the return path can spend outside the slice.
``lnk_ret_valid`` and ``lnk_ret_id`` now have a late bound of 400 ps, because they leave registers in the crossbar, and the slice of run slice-e6 was hardened with 880 ps on them.
Those bounds matter only to the slice's own sign-off, since a chip that times the block flat sees the real paths.
The project's flat timing check, on sign-off's netlists and parasitics of both levels of run clean-1b9c679, fails at SS by 49.9 ps (TNS -698.1 ps) and passes at TT and FF and in shift mode; hold passes (+5.4 ps). Every failing endpoint lies inside a slice: ``desc1_valid`` into a clock gate of ``u_slice1`` (-49.9 ps), ``desc1_data[60]`` through the slice's hold buffers (-33.6 ps), and the reset fan-out behind ``u_reset_control.link_reset_n`` (-7 to -19 ps). Sign-off through the slice's timing view put the same top at +18.2 ps: the view's setup arcs are scalars written with no input slew, which 150 ps at the pin would raise by 38 ps, and ``write_timing_model`` leaves the 5% derate of the slice's own cells and wires out of them (run clean-1b9c679). A chip that reads the slice through its views should keep about 70 ps of margin on paths into the slices, or time the block flat.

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
#. Wait for ``sch_core_ready``. Most of the wait is the 256-cycle clear of the table, and ``sch_core_ready`` rose 282 ``clk`` cycles after ``rst_n`` in the project's X after reset check on the netlists of run top-e1 (262 on the old RTL, run top-r2). From then on ``descN_ready`` and ``sch_cmdN_ready`` rise for an offered word, since an idle slice or lane holds them low.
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
Each strap is 2 um wide, a ``VDD`` and a ``VSS`` strap stand 1 um apart, and the straps of one rail repeat every 6 um, with ``VSS`` centred at x = 2 + 6k um and ``VDD`` at x = 5 + 6k um (47 and 46 straps in run top-r5).
M8 carries the same mesh east to west.
Below it the top has M7 strap pairs of 0.544 um at a 13.568 um pitch over its own rows, and a second set of pairs halfway between them over each slice, because the slices draw most of the current.

The IR figure assumes that the chip feeds the M9 straps from bumps as follows:

* Each rail has bumps 50 um apart in both directions, and the ``VSS`` array sits half a pitch from the ``VDD`` array each way.
* The arrays are centred on the die, and a bump counts only where its 16 um pad lies on the die. That gives 40 bumps a rail, in five columns and eight rows.
* Every M9 strap of the rail under a pad is a feed point. Each pad covers three straps, which makes 120 feed points a rail.

``make feed-points`` writes these points from the power grid, and the top's sign-off configuration reads the committed copy, as run top-s5 did.
A single feed point a bump would read about twice the drop.
The chip's own drop up to the bumps is outside the block's budget.

.. list-table:: Static IR drop a rail, an estimate
   :header-rows: 1

   * - level
     - share of the specification's 3%
     - measured
     - run
   * - ``dqm_slice``
     - 0.75%
     - 0.435% on ``VDD`` (3.0 mV), 0.382% on ``VSS``
     - slice-e6
   * - ``dqm``
     - 2.25%
     - 1.64% on ``VDD`` (11.5 mV, over ``u_slice2``), 3.26% on ``VSS`` (22.8 mV)
     - top-s5
   * - block
     - 3%
     - 2.08% on ``VDD``, not met on ``VSS``
     - the sum of both

The ``VSS`` miss is on one row, the last below the north slices.
pdngen ended the top's M5 straps 0.27 um short of that row's ``VSS`` rail at the slices' halo, so the rail was fed only at the die edges and in the channel, 139 um apart.
Its 427 cells read 22.8 mV, where every other row read under 12 mV.
The power grid stage now cuts every stretch of a row whose rail has more than 40 um between its M2 feeds (commit 0627869), which here removes only that row, and the next top run will show the drop without it.

Sign-off takes the drop at the typical corner, as a share of its 0.70 V supply.
It adds the specification's 2.0 mW for each link bank, 1.2 mW for each table SRAM and 1.0 mW for each context SRAM to the power of the SRAMs' typical views, so both figures are estimates.
At the bench's load the block draws 146.7 mW at TT, of which 142.3 mW is in the slices and the banks (run top-s5), and a slice draws 28.16 mW (run slice-e6).
Each slice SRAM's clock is gated by its access, while the link banks keep their clock behind the crossbar's root gate.

Idle standard-cell power has not been measured on the new RTL.
The project's idle power check gives it from the top bench's idle and load windows on the next top run's netlists (3.3% of full load on the old RTL, run top-r2).

Routing over the block
----------------------

The hand-off LEF obstructs M1 to M6, M8 and M9 over the whole die.
On M7 it leaves open the reserved tracks, one in four, for chip buses that cross the block.
M7 is vertical at a 0.064 um pitch, and the reserved tracks are every fourth one from the first track of the grid, at x = 0.016 + 0.256k um (k = 0 to 1,096), which is 1,097 of the 4,386 tracks of run top-r5.
The LEF opens a corridor of 0.096 um centred on each.

The top's own M7 strap pairs cross some of these tracks, and the LEF keeps every reserved track that runs under a supply strap or within one minimum spacing of one covered, so that a chip router cannot short a bus to the grid.
On the database of run top-r5 that covers 212 tracks and leaves 885 open.
That count was read from the database with the LEF code's rule, since no top view has been written from it.
The project's routing-rules check, which fails on any signal wire on a reserved track, has not been run on run top-r5 (none on run top-r2).

Inside the slices, one M6 track in four is kept for the top, which uses them to carry descriptors and results across the neighbouring slice.
These tracks lie under the top's obstructions and are not open to the chip.
The slice LEF of run slice-e6 leaves 374 of the 437 open and keeps the 63 under the slice's supply straps covered.
Run top-r5 was built on an abstract that left all 437 open, and sign-off's macro check failed on that difference (run top-s5).

Scan
----

Scan is full, in 40 chains, and no chain mixes the two clocks.
The reset synchronisers are not in any chain, and chains hold unreset flops, so ``scan_out`` is unknown until a chain is loaded.

.. list-table:: Chains
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops a chain
     - run
   * - ``[7:0]``
     - ``u_slice0``
     - ``clk``
     - 576, 573 on the last
     - slice-e6
   * - ``[15:8]``
     - ``u_slice1``
     - ``clk``
     - 576, 573 on the last
     - slice-e6
   * - ``[23:16]``
     - ``u_slice2``
     - ``clk``
     - 576, 573 on the last
     - slice-e6
   * - ``[31:24]``
     - ``u_slice3``
     - ``clk``
     - 576, 573 on the last
     - slice-e6
   * - ``[37:32]``
     - top
     - ``clk``
     - 449, 445 on chain 37
     - top-r5
   * - ``[39:38]``
     - top
     - ``sched_clk``
     - 340 and 339
     - top-r5

The longest chain sets the shift time, 5.76 us a load at 100 MHz.
The slice chains are longer than the plan's 500 flops because of the 32-entry stash, and the project's floorplan check allows 600 (*Design review*, row 26).
The project's scan shift simulation passes on every chain of the slice's ECO database (run slice-e6).
It has not been run on the top of run top-r5, and last passed on every chain of both levels in run top-r2.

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
From acceptance the slice testbench measures 5 cycles to the write leaving the slice (runs ci-ea7ab65 and slice-e6), and an uncontended write is committed one cycle later.
From the input that makes at most 2 + 5 + 1 = 8 cycles.
The specification's own bounds count from acceptance (at most 8 cycles to the write leaving the slice and 9 to its commit, *Interface of the dynamic queue manager*, section *Enqueue latency*), which would allow 11 from the input.
*Design review* row 28 asks for a bound from the input, and the latency from the first cycle of ``descN_valid`` is not yet measured by a testbench.


Hand-off views
--------------

``make views`` writes the views of both levels to ``build/views/dqm/`` and ``build/views/dqm_slice/``.
None is kept in the repository.
The views of both levels were last written from the ECO databases of run clean-1b9c679, by ``make signoff``.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - GDS
     - ``dqm.gds``, with the slices' layout merged in
   * - LEF
     - ``dqm.lef``, with the reserved M7 tracks open except under or beside the top's M7 straps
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
