layout-6ce2f39: the top with the restructured crossbar, through its ECO and sign-off
====================================================================================

The top of main's RTL and flow at commit 6ce2f39 (crossbar of commit 542919d, tree stage of commit 6ce2f39), on the slice of run layout-5fee292, which is main's slice: the slice's tree stage at 6ce2f39 ran again under make at THREADS=8 and gave a database equal byte for byte to that run's (``cmp``), so no later slice stage ran again.

How it ran:
- synthesis, floorplan, scan, power grid and placement of the top come from trial top-c1's clone (``make THREADS=4 place-dqm`` at equal inputs), and its tree stage from trial top-c6 (``make THREADS=4 cts-dqm`` with commit 6ce2f39's ``flow/cts.tcl``); those files were copied into the working tree's build folder with their input hashes, which equal the working tree's (run xbar-timing);
- every later stage ran under ``make THREADS=8 eco-signoff-dqm`` in the working tree at commit 6ce2f39 (documents and run records moved on during the run; no flow, constraint or RTL file did).

A clean ``make signoff`` at THREADS=8 would build the top's stages to the tree stage again at eight threads, which need not give the same databases.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (``clk`` setup at SS by the stage's own timer)
   * - synthesis
     - 29,416 cells, 3,780.3 um2
   * - placement
     - +1.8 ps, no failing endpoint; 32,923 cells and 16,850 taps, 4,546.6 um2
   * - tree stage
     - -0.7 ps on one endpoint after repair; registers 584.6 to 661.1 ps at SS; SLVT share 1.04%
   * - global route
     - -142.3 ps on 262 endpoints before repair, +0.2 ps after (hold +10.0 ps)
   * - detailed route
     - 0 violations, 3,990 s
   * - final stage
     - -39.7 ps, TNS -1,504.8 ps, 151 endpoints; hold -7.6 ps; 102 s
   * - sign-off's extraction of the final database, ECO's first timer
     - -40.6 ps, TNS -2,031.0 ps, 179 endpoints
   * - ECO, first session (on sign-off's extraction of the final database)
     - 4,162 registers of the top, mean 576.3 ps at SS, 142 delayed for skew across the block; 36 port registers at 541.5 to 616.9 ps after the delays (mean 564.4 ps); 446 cells added or resized, 225 swapped to SLVT for setup; every signal wire routed again, 0 violations; -40.1 ps on one endpoint by its own timer; 4,650 s
   * - ECO, repair sessions (twice)
     - 0 pins over the slew or capacitance limit on the ECO's extraction, nothing to repair
   * - ECO, close-out session
     - on the last extraction setup +11.4 ps, hold -7.4 ps, no pin over slew or capacitance; 16 cells added or resized, every signal wire routed again

The ECO's first session shifted the slices' clock pins (``u_slice0`` 22.1 ps before the latest slice's, behind one delay buffer timed at +0.4 ps; ``u_slice2`` 19.5 ps early, left as it is).
``runs/layout-6ce2f39_dqm.png`` is the picture that the ECO's first session wrote of its database.
