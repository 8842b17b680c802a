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

Sign-off of the first session's database
-----------------------------------------

``signoff run signoff/dqm.toml -j 4 --only parasitics,electrical,clocks,slack -D stage=7_eco --out build/signoff/dqm-6ce2f39-eco1``, started on the ECO's database as its first session wrote it, while the close-out session ran::

  PASS  electrical   13 of 13 items passed, 361 s
  PASS  parasitics   3 of 3 items passed, 366 s
  FAIL  slack        33 of 39 items passed, 366 s
  PASS  clocks       16 of 16 items passed, 758 s
  figures: period_ns=1.1299 setup_slack_ns=0.011402 hold_slack_ns=-0.007443

Excerpts:

- ``setup/func/SS``: 0.011402 ns, ``u_slice2/lnk_rd_addr[2]`` to ``u_link_xbar.bypass_select[2][22]$_SDFF_PN0_/D``; ``output_setup/func/SS`` 0.029304 ns, ``u_slice0/deq_addr[7]`` to ``deq0_addr[7]``.
- ``hold/func/SS``: -0.007443 ns, ``u_reset_control.descriptor_port_open[1]$_DFF_P_/QN`` to ``g_lane[0].u_notify_fifo.storage[0][18]$_DFF_P_/SI``, 1 of 10,564 endpoints; the same endpoint misses at TT (-1.9 ps) and FF (-2.3 ps) and in shift mode. Every other slack item passes.
- ``clocks``: ``slew/func/TT`` 39.982 ps at most 60, worst ``u_reset_control.descriptor_port_open[3]``, 0 of 4,845 pins over (run layout-5fee292: five pins over, up to 174.1 ps); ``port_skew/func/SS/clk`` 39.0 ps at most 56.5 (``slice_reset_n[3]``), 41.1 ps at FF; sign-off's clock skew figure 72.3 ps.
- ``electrical``: worst slew ``wire14035/A`` 302.2 ps at SS at most 320, worst capacitance ``_30424_/Y`` 15.24 fF at most 23.04.

The ECO's close-out session read the same hold miss (-7.4 ps) on its own extraction and repaired 16 cells, then routed every signal wire again on its guides. That reroute had not ended when the run was stopped for the landing, so its database, its Vt swap session, the rest of ``signoff`` (DRC, LVS, routing, antenna, gate-level simulation, IR drop, equivalence, crossings and the rest), the hand-off views and the project's top checks (skew across the block, flat timing, routing rules, scan shift, four-state reset) did not run on this top.

``scripts/check_routing_rules.py dqm`` on the same database (sign-off's copy of it): clock wire above the leaf stage 94.52% on M6 and M7 (7,826.3 um), 429.0 um elsewhere in 320 nets, the longest 10.2 um in ``clknet_0__27886_`` (fails, 100% asked, row ``dqm_clock_layers``); reserved M7 tracks open 1,098 of 1,098, no supply metal and no signal wire on them. The top is not signed off, so row ``dqm_reserved_tracks`` stays.

``scripts/check_x_after_reset.sh dqm`` on sign-off's netlist of the same database, slices as netlists::

  RESULT 0 of 7 controls unknown, ready at cycle 281, 483 cycles
  PASS x_after_reset dqm: 0 of 7 control outputs unknown after reset, ready at cycle 281, 37 s, slices as netlist
