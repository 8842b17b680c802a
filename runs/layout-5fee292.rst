layout-5fee292: both levels from synthesis with a clock port buffer and port registers kept out of the block-skew delays
=======================================================================================================================

``make THREADS=8 eco-signoff-dqm_slice`` (02:41 to 05:05 UTC), then ``make THREADS=4 signoff-dqm_slice`` beside ``make THREADS=8 eco-signoff-dqm`` (from 05:05), in ``/work/main`` with an empty build folder, at commit 5fee292 for every stage of the top.
The slice's stages ran at 795aba9 and f08a2d7, which differ from 5fee292 only in documents and in the top's tree and ECO scripts.
The top's place and tree stages first ran at 5fee292 on the slice's placement views while the slice was routed; those runs were replaced when the slice's final views came, and only the tree stage's port-buffer figures below come from them.
The machine ran CI dry runs, a second top (run layout-2921f57) and bench runs beside this one, so the stage times are longer than alone.
The run was stopped in the ECO stage, after its first session, its Vt swap and one repair session; the ECO and the top's sign-off did not finish.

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

Not run or not finished
-----------------------

The ECO's second repair session was running, and its close-out and last swap sessions had not run, when this record was written and the run was stopped. The top's sign-off, its checks (skew across the block, flat timing, routing rules, scan shift, the four-state reset check) and the views did not run.
So this run shows the clock root's edge within its limit on extracted parasitics, and the port registers within their window by the ECO's estimate, but not a signed-off top.
Its RTL is the crossbar before the write-wait mend; run layout-2921f57 laid out the mended top to the tree stage.
