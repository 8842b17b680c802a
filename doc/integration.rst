Integration notes
=================

The dynamic queue manager (``dqm``) is a hard block on the chip's ingress side.
It takes descriptors from the buffer block on its west edge, returns buffers and result codes on its east edge and exchanges commands and notifications with the scheduler on its north edge.
Inside it, four ``dqm_slice`` instances sit in the corners and the eight link banks stand in a band across the middle.
The die is 281.088 by 421.632 um, routed on M1 to M7, with M8 and M9 for power only.
Port behaviour is specified in *Interface of the dynamic queue manager*, and the floorplan, budgets and power grid are derived in *Specification and plan of the dynamic queue manager*.

The block is not signed off. In release 1.2 (tag ``v1.2``, run release-1.2: ``make signoff`` from a clean checkout of the tagged commit), as in releases 1.0 and 1.1, both levels' ``signoff`` runs end SIGNOFF OPEN on their die-area goals, and the top also on ``levels``, which follows the slice; ``signoff run --release`` fails both levels on the same items.
In release 1.2 the top meets setup (+25.1 ps) and hold (+2.2 ps, at TT) at sign-off in every mode and corner, with no slew pin over the limit (worst 284.0 ps against 320 at SS) and 25.1 ps of port-register skew at SS, and the slice +11.9 ps and +8.2 ps. The project's flat timing of the whole block passes (+6.9 ps at SS, hold +2.2 ps), and skew across the block is 85.8 ps at SS, 66.0 at TT and 63.6 at FF against 100.
Release 1.0 had failed flat timing at SS by 3.1 ps on one path that crosses a slice (see *Port budgets*); the top's flow has since kept the edges at the slice pins under 100 ps (commit 6bedef7), timed the delay chains ahead of the slices' clock pins (commit f791451), read the SDC after the parasitics in the ECO and the views (commit d269d56), and repaired slew after the ECO's reroute (commit 837050e).
Its hand-off views are in ``build/views/dqm`` and ``build/views/dqm_slice`` once written by ``make views``, as ``make signoff`` does.

Clock figures of release 1.2
----------------------------

The port budgets count from the mean clock arrival at the top's registers, which moved with the top's tree since release 1.0. In run release-1.2 (``scripts/integration_figures.tcl``, one corner a session, on that run's top database and both levels' sign-off runs), sign-off's figures are:

.. list-table::
   :header-rows: 1

   * - clock arrival, late, ps
     - SS
     - TT
     - FF
   * - ``clk``, the port reference: the register nearest the mean of the top's 2,694 registers
     - 530.9
     - 396.6
     - 321.1
   * - ``sched_clk``, the port reference: the register nearest the mean of the top's 683 registers
     - 339.2
     - 247.6
     - 197.5
   * - ``clk``, the slice's registers from the slice's clock pin, mean of 4,605
     - 347.5
     - 251.6
     - 198.7

The same session reads the slices' clock pins at 197.0 to 208.9 ps at SS (mean 204.3) and the banks' at 478.5 to 554.7 ps, against its own register mean of 566.5 ps, which lies later than sign-off's for the reason given under *Clocks*.
The worst port slack by group in sign-off's timing of that run, functional mode, setup at SS and hold at FF: ``desc`` inputs +32.7 and +40.2 ps, ``desc`` outputs +36.1 and +160.7 ps, ``deq`` outputs +32.8 and +52.1 ps, scheduler inputs +72.7 and +25.4 ps, scheduler outputs +127.6 and +95.9 ps.
The tables below keep release 1.0's figures where they name no other run; the clock references above replace the 493.9 ps (``clk``) and 335.0 ps (``sched_clk``) at SS that *Port budgets* gives for release 1.0.

Unless a line names another run, the figures below come from run release-1.0 (record in ``runs/``, summary in the run table), most of them printed by ``scripts/integration_figures.tcl`` from that run's top database and both levels' sign-off runs, one corner a session.

Figures that rest on the kit's SRAM views, which are abstract and typical only, are estimates and are marked so.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north edge.
The south edge has no pins.
Positions are the pin centres, measured from the south-west corner of the die on the ECO database of run release-1.0.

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

The hand-off LEF of run release-1.0 gives ``VDD`` and ``VSS`` pin shapes on M9 alone, and the chip connects the supplies only there.

Clocks
------

``clk`` runs at 885 MHz (1129.9 ps) and ``sched_clk`` at 800 MHz (1250 ps).
They are asynchronous, and every path between them inside the block goes through a synchroniser or a FIFO word selected by a synchronised pointer.
In shift mode both run at 100 MHz.

The link loop runs from slice registers through the top's banks and back, so the top's tree is built to the registers inside the slices, not to the slices' clock pins.
Each slice's clock pin has a buffer of its own beside it, and a chain of buffers ahead of the root buffer delays the top's registers and the banks to meet the slices' registers, as the tree stage estimates them from the slice view's insertion (run top-g6).
The slices' buffers and the chain hang on one BUFx16f, placed at their centre, which is the only load of the ``clk`` pin's own net.
Each link bank's clock comes ahead of the slices' registers' mean by half the difference of the bank's input and return slacks at the tree stage, at most 60 ps, the link skew budget that the slices' hold budgets on the link returns allow (*Specification and plan of the dynamic queue manager*, section *Timing budgets*).
A register that lies over 50 um from its leaf buffer gets a copy of that buffer in the middle of its group.

.. list-table:: Late clock arrival at the block's registers and macro pins, from the block's clock pin (ps)
   :header-rows: 1

   * - clock
     - point
     - SS
     - TT
     - FF
     - from
   * - ``clk``
     - the top's 2,694 registers, mean, which is the reference of the port budgets
     - 493.9
     - 360.6
     - 287.2
     - sign-off
   * - ``clk``
     - the top's registers, earliest to latest
     - 468.4 to 516.3
     - 338.1 to 377.1
     - 266.7 to 300.6
     - sign-off
   * - ``clk``
     - the 4,605 registers of a slice, from the slice's own clock pin, mean (earliest to latest)
     - 347.9 (319.9 to 385.6)
     - 251.9 (229.8 to 286.1)
     - 198.9 (179.6 to 230.7)
     - the slice's sign-off
   * - ``sched_clk``
     - the top's 683 registers, mean, which is the reference of the port budgets
     - 335.0
     - 241.1
     - 190.5
     - sign-off
   * - ``sched_clk``
     - the top's registers, earliest to latest
     - 319.4 to 349.1
     - 228.7 to 250.8
     - 179.8 to 198.1
     - sign-off
   * - ``clk``
     - clock pins of ``u_slice0`` to ``u_slice3``
     - 191.4 to 204.9
     - 140.6 to 154.0
     - 112.4 to 125.9
     - session
   * - ``clk``
     - clock pins of the eight link banks
     - 489.8 to 558.9
     - 355.5 to 410.3
     - 281.6 to 328.6
     - session
   * - ``clk``
     - the top's registers, mean, for comparison with the two rows above
     - 528.2
     - 385.0
     - 306.3
     - session

The rows marked sign-off are sign-off's own clock arrival figures, which the port budgets count from.
The rows marked session come from an OpenSTA session of ``scripts/integration_figures.tcl`` on the same database with sign-off's parasitics and the SDC, late arrivals with the SDC's 5% derate.
That session reads every clock pin later than sign-off does: the register that sign-off takes as the ``clk`` reference arrives at 526.2 ps at SS in the session against sign-off's 493.9 ps. So compare the slice and bank clock pins with the session's own register mean, the last row, not with sign-off's.

The top's port registers pass sign-off's port-register skew check at every corner (22.4 ps at SS, worst of both clocks, against 56.5 ps, 5% of the period). The top's ECO stage delays every port register that leads the mean by more than 35 ps.
The delays that it gives the top's early registers for skew across the block leave the port registers out, and each delay chain serves at most eight registers within 20 um of each other.

Skew across the block, from the project's skew check on sign-off's parasitics of both levels in one timing session, is 92.6 ps at SS, 84.0 at TT and 78.4 at FF, with the ``clk`` registers at 499.4 to 592.0 ps at SS (147.6 ps at SS on the old RTL, run top-r2). In run clean-f791451 it is 89.9 ps at SS, 79.3 at TT and 72.7 at FF, with the ``clk`` registers at 499.8 to 589.7 ps at SS: the top's ECO puts a delay chain, timed at the pin, ahead of each slice's clock pin that comes 20 ps or more before the latest slice's (``u_slice0``'s, 49.3 ps early, lands 0.4 ps after it).
Since every port budget counts from the registers' mean arrival, the chip balances its tree to that mean, not to the views' clock tree paths.

Port budgets
------------

The chip may use the time below outside the block, against the pin's own clock.
Every budget counts from the block's mean clock arrival at its registers, not from the clock pin.
The chip's registers that talk to a port must therefore be clocked at that mean arrival, which at SS is 493.9 ps after ``clk`` reaches the block's pin and 335.0 ps after ``sched_clk`` does, by sign-off's figures.
If the chip's tree cannot bring the pins that much earlier, the difference comes out of the chip's share.
Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driving the pin and outputs with a 10 fF load.

.. list-table:: Functional mode, with the worst slack of sign-off's timing (setup at SS, hold at FF)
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
     - +67.4 ps, +25.6 ps
   * - ``desc*_ready`` (out)
     - ``clk``
     - 450 ps
     - 0
     - +66.6 ps, +137.3 ps
   * - ``deq*``, ``deq_ecc_count`` (out)
     - ``clk``
     - 565 ps
     - 0
     - +25.8 ps, +69.2 ps
   * - ``sch_cmd*_valid``, ``sch_cmd*_data`` (in)
     - ``sched_clk``
     - 560 ps
     - 0
     - +132.4 ps, +32.7 ps
   * - ``sch_cmd*_ready``, ``sch_ntf*``, ``sch_core_ready`` (out)
     - ``sched_clk``
     - 560 ps
     - 0
     - +158.2 ps, +113.7 ps
   * - ``scan_in[37:0]``, ``scan_out[37:0]``
     - ``clk``
     - 339 ps
     - 0
     - +188.2 ps, +29.5 ps
   * - ``scan_in[39:38]``, ``scan_out[39:38]``
     - ``sched_clk``
     - 375 ps
     - 0
     - +466.4 ps, +13.5 ps
   * - ``rst_n``, ``sched_rst_n`` (in)
     - none
     - at most 1 ns to the reset synchronisers, no hold
     -
     - +829.9 ps

The setup figure of ``desc*_valid`` and ``desc*_data`` is the one that sign-off reads through the slice's timing views; flat timing reads the same paths differently (below).
Every port path meets its budget in both modes and at every corner.
In shift mode every port gets 30% of the 10 ns period each way (3 ns), against the clock of its own chain, with both resets held inactive.

The slices were hardened against the slice port budgets in *Specification and plan of the dynamic queue manager*, section *Timing budgets*.
Every early bound there is 0 except on the slice's link return data and error, which carry 120 ps, a little below the shortest time that a bank SRAM and the return path can spend outside the slice.
``lnk_ret_valid`` and ``lnk_ret_id`` now have a late bound of 400 ps, because they leave registers in the crossbar, and the slice was hardened with that bound since commit 85daee6 (880 ps before).
Those bounds matter only to the slice's own sign-off, since a chip that times the block flat sees the real paths.
The project's flat timing check, on sign-off's netlists and parasitics of both levels, failed at SS by 3.1 ps on one endpoint in run release-1.0 and passed at TT and FF and in shift mode; hold passed (+5.0 ps).
The failing path runs from the top's ``u_reset_control.sched_ready`` through ``u_slice2`` (its ``sched_ready`` input, a 135 ps hold buffer, and four gates to an output) back into the top, to a leaf clock gate of the read side of ``g_lane[2].u_command_fifo``.
The slice's timing views are scalars written with no input slew, and ``write_timing_model`` leaves the SDC's 5% derate out of them, so sign-off through the views reads paths into the slices better than flat timing does: by 68 ps on the worst one before the top's ECO took it into account (run clean-1b9c679, +18.2 against -49.9 ps).
The top's ECO now repairs every setup check at a slice's clock pin with 60 ps more uncertainty than sign-off, which brought every path into a slice to at least +6.0 ps in flat timing (trial top-x2); it does not reach paths that only cross a slice, such as the one that fails.
Those views take every arc at an ideal input edge, while the top's wires reached 161 slice pins with more than 100 ps at SS in that run, and a slow edge slows the slice's first cells far beyond the views' arcs.
The top's stages now read the slice's abstract with a 100 ps limit on every slice data input, and in run clean-f791451 flat timing passes at every corner in both modes (+9.9 ps at SS; +3.7 ps in trial top-x6).
A chip that reads the slice through its views should keep those edges sharp and some margin on paths into and through the slices, or time the block flat.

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
#. Wait for ``sch_core_ready``. Most of the wait is the 256-cycle clear of the table, and ``sch_core_ready`` rose 282 ``clk`` cycles after ``rst_n`` in the project's X after reset check on the sign-off netlists (262 on the old RTL, run top-r2). From then on ``descN_ready`` and ``sch_cmdN_ready`` rise for an offered word, since an idle slice or lane holds them low.
#. Before the first flow descriptor, write a random seed to each of the four ways (selects 0 to 3) of every slice, and again after every core reset. The seeds reset to 0, and under seeds of 0, or under any seeds that others can learn, sets of keys that share all four table rows are easy to compute. 4 + ``STASH_DEPTH`` of them fill their entries and the stash, and later flows on those rows are dropped (*Design review*, row 24).

.. list-table:: One reset alone, as seen at the pins
   :header-rows: 1

   * - event
     - ``rst_n`` alone
     - ``sched_rst_n`` alone
   * - asserted
     - every queue is lost. ``descN_ready``, ``deqN_valid``, ``sch_cmdN_ready``, ``sch_ntfN_valid`` and ``sch_core_ready`` fall at the first rising edge of their own clock, and a transfer at that edge is still made
     - the queues stay. ``descN_ready``, ``sch_cmdN_ready``, ``sch_ntfN_valid`` and ``sch_core_ready`` fall at the first rising edge of their own clock, and results go on. Notifications in flight are lost, and slot reports made meanwhile are not sent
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
Each strap is 2 um wide, a ``VDD`` and a ``VSS`` strap stand 1 um apart, and the straps of one rail repeat every 6 um, with ``VSS`` centred at x = 2 + 6k um and ``VDD`` at x = 5 + 6k um (47 and 46 straps).
M8 carries the same mesh east to west.
Below it the top has pairs of 0.032 um M7 straps on the free tracks between the reserved ones (see *Routing over the block*), a pair every 2.048 um over its own rows and every 1.024 um over each slice, because the slices draw most of the current.
Release 1.2 still has pairs of 0.544 um straps every 13.568 um there.

The IR figure assumes that the chip feeds the M9 straps from bumps as follows:

* Each rail has bumps 50 um apart in both directions, and the ``VSS`` array sits half a pitch from the ``VDD`` array each way.
* The arrays are centred on the die, and a bump counts only where its 16 um pad lies on the die. That gives 40 bumps a rail, in five columns and eight rows.
* Every M9 strap of the rail under a pad is a feed point. Each pad covers three straps, which makes 120 feed points a rail.

``make feed-points`` writes these points from the power grid, and the top's sign-off configuration reads the committed copy, which sign-off compares with the one rebuilt.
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
     - 0.33% on ``VDD`` (2.3 mV), 0.361% on ``VSS`` (2.5 mV)
     - release-1.0
   * - ``dqm``
     - 2.25%
     - 1.64% on ``VDD`` (11.5 mV), 1.62% on ``VSS`` (11.3 mV)
     - release-1.0
   * - block
     - 3%
     - 1.97% on ``VDD``, 1.98% on ``VSS``
     - the sum of both

The top's figures are those of the 0.544 um M7 straps.
On the 0.032 um straps, an estimate on the power grid database with the slices and link banks at their load power gives 1.03% on ``VDD`` and 1.02% on ``VSS`` (trial top-m1), where the same estimate gives 1.64% and 1.62% on the wider straps.

The power grid stage cuts every stretch of a row whose rail has more than 40 um between its M2 feeds (commit 0627869). Before it, one ``VSS`` rail below the north slices, which pdngen's M5 straps missed by 0.27 um at the slices' halo, read 3.26% (run top-s5).

Sign-off takes the drop at the typical corner, as a share of its 0.70 V supply.
It adds the specification's 2.0 mW for each link bank, 1.2 mW for each table SRAM and 1.0 mW for each context SRAM to the power of the SRAMs' typical views, so both figures are estimates.
At the bench's load the block draws 146.7 mW at TT, of which 142.4 mW is in the slices and the banks, and a slice draws 28.17 mW.
Each slice SRAM's clock is gated by its access, while the link banks keep their clock behind the crossbar's root gate.

The project's idle power check, from the top bench's idle and load windows on the sign-off netlists with parasitics, gives idle standard-cell power as 3.8% of full load (1.371 of 35.979 mW; the SRAMs, left out, draw 7.218 mW idle and 68.525 mW at load).

Routing over the block
----------------------

The hand-off LEF obstructs M1 to M6, M8 and M9 over the whole die.
On M7 it leaves open the reserved tracks, one in four, for chip buses that cross the block.
M7 is vertical at a 0.064 um pitch, and the reserved tracks are every fourth one from the first track of the grid, at x = 0.016 + 0.256k um (k = 0 to 1,097), which is 1,098 of the 4,392 tracks.
The LEF opens a corridor of 0.096 um centred on each.

The top's own M7 straps stand between these tracks, so no supply metal comes within a minimum spacing of any of them and the LEF leaves all 1,098 open.
The LEF would keep covered every reserved track that runs under a supply strap or within one minimum spacing of one, so that a chip router cannot short a bus to the grid.
The LEF of release 1.2 does so for 212 tracks under its wider straps and leaves 885 open.
The project's routing-rules check counts every wire and via on a reserved track, supply included.
It fails on any signal wire there, and unless all 1,098 reserved M7 tracks of the top and at least 66 reserved M6 tracks of the slice stay open.

Inside the slices, one M6 track in four is kept for the top, which uses them to carry descriptors and results across the neighbouring slice.
These tracks lie under the top's obstructions and are not open to the chip.
The slice LEF leaves 374 of the 437 open and keeps the 63 under the slice's supply straps covered, and the top is built on an abstract with the same LEF.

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
     - release-1.0
   * - ``[15:8]``
     - ``u_slice1``
     - ``clk``
     - 576, 573 on the last
     - release-1.0
   * - ``[23:16]``
     - ``u_slice2``
     - ``clk``
     - 576, 573 on the last
     - release-1.0
   * - ``[31:24]``
     - ``u_slice3``
     - ``clk``
     - 576, 573 on the last
     - release-1.0
   * - ``[37:32]``
     - top
     - ``clk``
     - 449, 445 on chain 37
     - release-1.0
   * - ``[39:38]``
     - top
     - ``sched_clk``
     - 340 and 339
     - release-1.0

The longest chain sets the shift time, 5.76 us a load at 100 MHz.
The slice chains are longer than the plan's 500 flops because of the 32-entry stash, and the project's floorplan check allows 600 (*Design review*, row 26).
The project's scan shift simulation passes on every chain of the slice's ECO database (8 of 8) and of the top's, with the slices' chains as netlists (40 of 40, 21,789 flops).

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
In capture mode the logic works as in functional mode with every gate open, so a slice never parks.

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
After a reset with ``sch_cmdN_valid`` held high through it, ready also stays low for one cycle after the lane is resynchronised, so the held command is taken at the eighth rising edge of ``sched_clk`` after the release (*Interface of the dynamic queue manager*, section *Scheduler ports (north edge)*).
A scheduler that holds a command until it is taken loses nothing in either case.

The scheduler must keep these rules.

* It takes every notification in the ``sched_clk`` cycle it is given, because the lanes have no back-pressure at the pins.
* Its dequeue commands carry the generation given in the queue's first-cell report. A command with another generation gives ``EMPTY``.
* After a scheduler reset it rebuilds its accounting from the queue state notifications, and counts a slice as rebuilt only after that slice's end-of-walk notification.

The scheduler's accounting assumes that an enqueued cell's link write is committed at most 10 cycles after the descriptor reaches the slice input, without contention.
A descriptor can wait up to two cycles at the input for the first cycle of its slot, in a running slice as in a parked one.
The specification bounds the write leaving the slice at 7 cycles from the first cycle of ``descN_valid`` and its commit at 8 (*Interface of the dynamic queue manager*, section *Enqueue latency*).
The slice testbench measures 7 cycles from the input and 5 from acceptance (``dqm_slice_tb +test=hazards``, run bench-slice-1), and fails a write that leaves later than 7 cycles after the input.
An uncontended write is committed one cycle after it leaves the slice.


Hand-off views
--------------

``make views`` writes the views of both levels to ``build/views/dqm/`` and ``build/views/dqm_slice/``.
None is kept in the repository.
The views of both levels were last written from the ECO databases of run release-1.0, by ``make signoff``.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - GDS
     - ``dqm.gds``, with the slices' layout merged in
   * - LEF
     - ``dqm.lef``, with the reserved M7 tracks open (see *Routing over the block*)
   * - Liberty
     - ``dqm_SS.lib``, ``dqm_TT.lib``, ``dqm_FF.lib``
   * - netlist
     - ``dqm.v``, ``dqm_slice.v``, with the slices as instances of ``dqm_slice``
   * - SPEF
     - ``dqm_SS.spef``, ``dqm_TT.spef``, ``dqm_FF.spef`` and the slice's, with the same RC at every corner because the kit has one set of extraction rules
   * - SDC
     - ``dqm_func.sdc``, ``dqm_shift.sdc``, with the port delays already placed at the registers' mean clock arrival, on the register that sign-off takes as reference at SS

Up to release 1.1 the views' SDC chose that register before the parasitics were read, so it could name one whose clock arrives up to about 12 ps from sign-off's. In the slice of run clean-f2cc91d it named ``u_table.u_stash.slot_class[19][2]``, where sign-off names ``u_link_chase.chain_was_ready[0]`` (trial slice-x1). Views written by the flow of commit d269d56 on read the parasitics first.

For flat timing the chip reads ``dqm.v`` and ``dqm_slice.v``, then ``dqm_SS.spef`` at the top and ``dqm_slice_SS.spef`` once for each instance with ``-path u_sliceN``.

The SRAMs are the kit's ``fakeram7_2048x39``, ``fakeram_256x64`` and ``fakeregfile_128x64``.
They have a LEF and a typical Liberty view, which serves every corner, and no layout, so they are empty cells in the GDS.
Timing and power figures that rest on them are estimates.
