top-g2: the channel between the north slices at global route
=============================================================

After the fixes of top-g1 (commit ed7e30d), the top's tree was built on the slice's placed abstract and ``flow/route.tcl`` started its global route.
It had not converged after 50 minutes of extra iterations, which restarted twice as the router dropped the non-default rules of clock nets (``GRT-0273``), and it was stopped.
A run with two rounds of rip-up and ``-allow_congestion`` on the same database gave::

  M6             1382278        125041            9.05%             2 /  2 / 152
  M7              995041         27435            2.76%             1 /  4 / 387
  Total          5449034        518027            9.51%             4 /  9 / 554

Every overflowing edge lay in the channel between the north slices, along two lines at y = 318 and 342 um, where the command lanes of the scheduler crossing and their clock gates sit.
The guides showed that the router kept every net of type ``CLOCK`` on M6 and M7, the leaf nets from the last buffers and gates to the registers too: 356 of the 363 leaf nets had M6 or M7 guides and a via stack at each register.
The rule asks for M6 and M7 only above the leaf stage.
A pair of M7 straps also stood in the middle of that channel (131.8 to 133.2 um).

Runs on the same database, two rounds each:

.. list-table::
   :header-rows: 1

   * - change
     - overflow
   * - none
     - 554
   * - non-default rules taken off every clock net
     - 829 (on the earlier tree, 816 without the change)
   * - reserved M7 obstructions narrowed to 4 nm for the router
     - 624
   * - CUGR (``-use_cugr``)
     - 493
   * - leaf clock nets routed as signals
     - 156

So at the top ``flow/route.tcl`` now routes a net that drives only register and SRAM clock pins as a signal during global routing and gives it its type back before detailed routing (commit bb35a55).
A net to a slice's clock pin keeps the clock layers, since the slice's tree lies behind it.
The M7 mesh now has a pitch of 13.568 um (53 groups of four tracks) with its first pair just west of the channel, so that no regular pair stands in it.
``pdngen`` still adds one repair pair in each vertical channel (132.7 to 134.2 um) to join the channel's own M6 stripes, so the channel keeps one pair, nearer its middle than before.

With both changes, on views of the routed slice (the merged RTL, 127.008 by 104.800 um, which makes the die 268.416 by 402.624 um), ``flow/route.tcl`` again ran its extra iterations for over ten minutes and was stopped.
The command lanes and their gates still filled the north channel.
The floorplan now puts a soft placement blockage over each channel between the slices (commit 87d8f0a), so that global placement keeps logic out of them while repair buffers on the wires through them can still be placed.
On that placement and tree, two rounds with the stage's own layer settings gave::

  M6             1381669        117639            8.51%             0 /  0 /  0
  M7              997239         11239            1.13%             0 /  0 /  0
  Total          5903418        520625            8.82%             0 /  0 /  0

The cost is setup: the crossing now lies in the band below the channel, and setup on ``clk`` after the tree's repair went from -72.2 ps (14 endpoints) to -93.2 ps (40 endpoints), while ``sched_clk`` kept +152.6 ps.
