top-g1: first global route of the top, and the pin and port fixes that it called for
===================================================================================

The top ``dqm`` at commit 2887fcc, with the slices read from their placed abstract (clock arcs zeroed, so the slice clock is ideal at the top), was taken through the clock tree and into ``flow/route.tcl``.
The global router did not converge and was stopped in its extra iterations.
A router run with two rounds of rip-up and ``-allow_congestion`` on the same database gave the figures below.

::

  [INFO GRT-0096] Final congestion report:
  M2              498867         68557           13.74%             6 /  0 / 7178
  M3              851805        181847           21.35%             0 /  9 / 23742
  M4              727469         81937           11.26%             5 /  0 / 16856
  M6             1382278        125826            9.10%             4 /  2 / 3620
  Total          5426798        586788           10.81%            16 / 24 / 57910

Nearly every overflowing edge lay over a slice.
Three causes were found.

* Hold repair after the tree had buffered the port nets that run straight from a west or east pin to a slice pin 1.3 um away.
  There are no rows in that margin, so the buffers were placed in the band (``desc0_data[8]`` enters at 0.04, 352.04 um and its buffer ``hold9051`` stands at 7.43, 290.12 um), and each net ran 60 um along the die edge and over the slice.
  The slack that the repair chased comes from the ideal clock of the placed abstract, so these nets are now marked dont_touch in the floorplan and their hold stays with the slice.
* The global router takes a hardened block as blocked on every layer that it uses, M6 included, although the slice leaves one M6 track in four open.
  Over ``u_slice1`` every horizontal edge had capacity 0, and ``deq0_addr[3]`` got an M4 guide from 129.4 to 266.9 um straight across it.
  Narrowing the abstract's M6 obstructions by the spacing on each side changed nothing, and the CUGR router (``-use_cugr``, 4,724 edges over) sent the same net round the slice through the 1.3 um margin at the die edge.
  The ports of the slice on the far side of a row (``desc1``, ``desc3`` on the west edge, ``deq0``, ``deq2`` on the east edge) now enter the 12 um channel between that row and the band, and reach their slice through the channel between the slices.
* The pin placer had put 100 of the 200 scheduler pins on M7 on reserved tracks, since it does not see the reservation that ``flow/rules.tcl`` adds at placement.
  The scheduler pins now stand side by side on M5 over the north channel, which M5 can hold (251 pins on 248 tracks and 1.5 um on each side).

Before these fixes the detailed router's pin access also found no access point on the south slices (``[ERROR DRT-0073] No access point for u_slice2/deq_addr[0] (dqm_slice)``), because a mirrored slice's M4 pins lay 8 nm off the top's M4 tracks.
``place_macro`` now snaps every slice onto the top's M4 and M5 tracks.
A mirrored slice cannot keep both its M4 pins and its open M6 tracks on the top's grid, because the two grids mirror about axes 8 nm apart, so the floorplan adds an M6 track pattern over the south slices on their open tracks (404 tracks, 40 nm off the regular grid).
Pin access was then clean on every macro pin.

.. list-table::
   :header-rows: 1

   * - figure
     - before (2887fcc)
     - after (ed7e30d)
   * - global-route overflow at placement, 2 rounds
     - (not run)
     - 373 edges, all M6 and M7, on the unbuilt clock nets
   * - global-route overflow after the tree, 2 rounds
     - 57,910 edges
     - 816 edges, 663 of them on M7 in the channel between the north slices
   * - macro pins without an access point
     - 1 (the run stops there)
     - 0
   * - scheduler pins on reserved M7 tracks
     - 100
     - 0

What is left is the channel between the north slices, where the command lanes of the scheduler crossing and the gated clock nets of both clocks meet on M6 and M7.
The crossing as synthesized holds 882 um2 of cells (command lanes 198 um2, notification lanes 683 um2) against 1,005 um2 of rows in that channel, so it cannot sit there whole at the padding that the rules ask for.
The placer keeps the command lanes in the channel and puts the notification lanes beside the slices' inner edges, at the top of the band.
Timing on ``sched_clk`` has room for that (+197.7 ps of setup slack after the tree).

Not yet checked here: any figure with the routed slice's views, since the slice's abstract of its final database did not exist during these runs.
