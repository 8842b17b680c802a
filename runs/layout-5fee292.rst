layout-5fee292: both levels from synthesis with a clock port buffer and port registers kept out of the block-skew delays
=======================================================================================================================

``make THREADS=8 eco-signoff-dqm_slice`` (02:41 to 05:05 UTC), then ``make THREADS=4 signoff-dqm_slice`` beside ``make THREADS=8 eco-signoff-dqm`` (from 05:05), in ``/work/main`` with an empty build folder, at commit 5fee292 for every stage of the top.
The slice's stages ran at 795aba9 and f08a2d7, which differ from 5fee292 only in documents and in the top's tree and ECO scripts.
The top's place and tree stages first ran at 5fee292 on the slice's placement views while the slice was routed; those runs were replaced when the slice's final views came, and only the tree stage's port-buffer figures below come from them.
The machine ran CI dry runs, a second top (run layout-2921f57) and bench runs beside this one, so the stage times are longer than alone.
The ECO stage ran to its end, and four of the top's sign-off checks ran on its database; the rest of the top's sign-off did not run.

Slice
-----

The slice's RTL and flow are those of run layout-f64aa30, and the stages came out as in that run and run clean-d42c2fb::

  eco: 121 cells added or resized
  eco: 31640 wires destroyed, routed again on their guides
  eco swap: 317 cells given their SLVT cells in build/dqm_slice/7_eco.odb
  eco fix: nothing to repair, build/dqm_slice/7_eco.odb left as it is
  eco close: nothing to repair, build/dqm_slice/7_eco.odb left as it is
  SIGNOFF OPEN dqm_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
  figures: ... setup_slack_ns=0.011352 hold_slack_ns=0.008507 ... power_mw=27.346 ...

Of the project's checks, skew (62.7, 51.8 and 46.0 ps at SS, TT and FF), scan shift (8 of 8 chains), the four-state reset check, the Vt share and the floorplan pass; the routing-rules check fails on clock wire alone (94.65% on M5 and M6, row ``dqm_slice_clock_layers``), with 374 of 437 reserved M6 tracks open and no signal wire on them.

Clock root of the top
---------------------

Run layout-f64aa30 failed ``electrical`` on the top's clock root: the tree stage hung the four slice clock buffers and the root delay buffer on the ``clk`` port's own net, whose driver is the SDC's BUFx4, and sign-off read up to 417.7 ps at SS against 320.
The tree stage now puts a BUFx16f at the centre of those loads and makes it the port net's only load.

.. list-table:: Edge at SS on the port buffer's net
   :header-rows: 1

   * - pin
     - tree stage, estimate
     - final database, sign-off's SS parasitics
   * - ``clk_portbuf/A`` (the port's net)
     -
     - 71.6 ps
   * - ``slice_clkbuf_0/A`` to ``slice_clkbuf_3/A``
     - 139.7 to 186.1 ps
     - 114.7 to 161.8 ps
   * - ``clkbuf_0_clk/A``, ``delaybuf_36_clk/A``
     - 127.6 and 132.0 ps
     -

The right column comes from an OpenSTA session on ``6_final.odb`` with the SS parasitics that sign-off extracted for the ECO (``build/signoff/dqm-final``) and the SDC read after them.
The slices' clock pins there came 164.2, 173.5, 187.8 and 193.5 ps after the port at SS, and the ECO put one BUFx5 ahead of ``u_slice0``'s (29.3 ps early, now +0.4 ps).

Top stages
----------

::

  place: clk worst setup slack -59.2 ps, TNS -15717.1 ps, 630 failing endpoints
  place: 25773 cells and 16850 taps, 3706.7 um2 of cells
  cts: slice registers at 606.7 ps on average at SS with a view insertion of 391.7 ps, the top's at 548.2 ps, 3 buffers ahead of the root buffer, the top's now at 616.8 ps
  cts: clk 11 branches moved ahead of a delay buffer and 0 groups delayed, register arrivals at SS 563.2 to 632.1 ps
  cts: clk worst setup slack -44.1 ps, TNS -115.0 ps, 13 failing endpoints
  groute: clk worst setup slack -41.7 ps, TNS -2881.0 ps, 370 failing endpoints
  repaired: clk worst setup slack 0.1 ps, TNS 0.0 ps, 0 failing endpoints
  route: 0 violations left by the detailed router
  route: global route 67 s, repair 140 s, detailed route 4390 s
  final: clk worst setup slack -48.9 ps, TNS -4874.6 ps, 467 failing endpoints

Run layout-f64aa30 read -41.9 ps after the tree and -75.2 ps at the final stage on the same RTL.
On the final database with sign-off's parasitics, 17 pins were over their slew limit before the ECO, most of them slice inputs over the abstract's 100 ps (``u_slice0/lnk_ret_data[1]`` 361.6 ps) and port output buffers (``output9609/A`` 376.7 ps against 320); the ECO's design repair is there for them.

Port registers in the ECO
-------------------------

Run layout-f64aa30 failed ``clocks`` on ``u_reset_control.core_port_open[3]``, which the ECO's block-skew delay had put behind one BUFx4 for the ten early registers of its leaf net: 70.1 ps after the port registers' mean against 56.5, with a 185 ps edge at TT.
The ECO now finds the port registers first and leaves them out of the block-skew delays, and each delay chain serves at most eight registers within 20 um of each other::

  eco: u_slice0 clock pin at 164.2 ps at SS, 29.3 ps before the latest slice's; behind 1 delay buffers (last BUFx5_ASAP7_75t_L) at +0.4 ps
  eco: 8 registers on skew_delaynet_36 from 26.6 ps before the top's mean, behind 1 delay buffers
  eco: 8 registers on skew_delaynet_36 from 26.3 ps before the top's mean, behind 1 delay buffers
  eco: 2 registers on skew_delaynet_36 from 26.2 ps before the top's mean, behind 1 delay buffers
  eco: 3382 registers of the top, mean arrival 562.3 ps at SS, 137 delayed
  eco: 36 port registers of clk, mean arrival 534.0 ps at SS, after the delays 511.6 to 569.0 ps
  eco: 844 cells added or resized
  eco: 28505 wires destroyed, routed again on their guides
  eco: 0 violations left by the detailed router
  eco: 325 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack -3.2 ps, TNS -5.9 ps, 2 failing endpoints
  worst slack min 3.95
  eco: 1762 nets changed, 4424 s
  eco swap: 325 cells given their SLVT cells in build/dqm/7_eco.odb
  eco fix: on the ECO's extraction: 0 pins over the slew limit, 0 over the capacitance limit
  eco fix: nothing to repair, build/dqm/7_eco.odb left as it is

The port registers then lie 22.4 ps before to 35.0 ps after their mean by the ECO's own timer, before its repairs and reroute; no sign-off has judged them.
The first session ended 3.2 ps short of setup on two endpoints and with hold at +3.95 ps by its own timer (run layout-f64aa30's first session: -36.9 ps, hold -22.8 ps), and the repair session found no pin over its slew or capacitance limit on the ECO's own extraction, the clock root included.

Partial sign-off of the top
---------------------------

Once the ECO stage had ended (its close-out session read setup +11.5 ps and hold +4.0 ps on the last extraction and repaired nothing, and the last swap took no cell), four of ``signoff``'s checks ran on ``7_eco.odb``: ``signoff run signoff/dqm.toml -j 8 -D stage=7_eco --only parasitics,electrical,clocks,slack --out build/signoff/dqm-5fee292``::

  PASS  parasitics   3 of 3 items passed, 95 s
  PASS  electrical   13 of 13 items passed, 95 s
  PASS  slack        39 of 39 items passed, 95 s
  FAIL  clocks       14 of 16 items passed, 250 s
          fail slew/func/TT: 174.11 ps (at most 60), u_reset_control.core_port_open[3]$_DFF_P_/CLK; 5 of 4065 pins over
          fail slew/shift/TT: 174.11 ps (at most 60), u_reset_control.core_port_open[3]$_DFF_P_/CLK; 5 of 4065 pins over
  figures: period_ns=1.1299 setup_slack_ns=0.011499 hold_slack_ns=0.003952

``electrical`` passes, so the clock root is within its limit at sign-off, and ``clocks`` passes its port-register skew items, but five clock pins have slow edges at TT.
An OpenSTA session on the same database with sign-off's TT parasitics names them: the per-slice port registers of the south slices, which stand beside ``u_slice2`` and ``u_slice3`` at y = 118 um, hang on leaf nets whose drivers stand in the bank band about 90 um north.

.. list-table::
   :header-rows: 1

   * - clock pins
     - slew at TT
     - net and driver
   * - ``core_port_open[3]``, ``slice_reset_n[3]``, ``sched_ready[3]``
     - 174.1, 174.1, 166.3 ps
     - ``skew_delaynet_19`` (5 sinks) from ``skew_delaybuf_19``, a BUFx16f at 178.4, 205.3 um, which the tree stage's balance placed at its driver's spot
   * - ``slice_reset_n[2]``, ``sched_ready[2]``
     - 99.7 ps each
     - ``net10433`` (5 sinks) from ``wire10442``, a BUFx24 at 103.6, 217.5 um

The tree stage puts an early group's delay buffer where the group's driver stands, not among its registers, and nothing moves it later. That is the next change to the flow.

Not run or not finished
-----------------------

The ECO stage ran to its end, but the top's sign-off ran only the four checks above; DRC, LVS, routing, gate-level simulation and the rest, the project's checks (skew across the block, flat timing, routing rules, scan shift, the four-state reset check) and the views did not run.
So this run shows the clock root within its limit and the port registers within their window at sign-off, with setup +11.5 ps and hold +4.0 ps, and a new ``clocks`` failure on five leaf edges, but not a signed-off top.
Its RTL is the crossbar before the write-wait mend; run layout-2921f57 laid out the mended top to the tree stage.
