layout-ef432c7: main's RTL at both levels; the slice OPEN on its die-area goal, the top stopped in its ECO
=========================================================================================================

``make signoff`` in the clone of run clean-d42c2fb under ``/var/cache``, with that run's build folder, at 14 threads for the router as ``flow/flow.mk`` and ``scripts/signoff_steps.txt`` fix them. Make's stages rerun when the content of an input changes (``flow/flow.mk``, ``stage``), so the stages that this run's commits did not touch stood as run clean-d42c2fb left them.

* ``make signoff`` at ef432c7 (02:18 to 04:25): the slice's power grid stage ran again, since ``flow/pdn.tcl`` had changed (commit 758f320), and wrote a database equal byte for byte to run clean-d42c2fb's (``sha256sum`` 8a5a104f...), so every later slice stage stood. The slice's sign-off step ran again. The top ran from its power grid stage through its ECO, whose repair session stopped (below); the top's sign-off step then ran on the final database and failed, and is not counted.
* ``signoff run signoff/dqm_slice.toml --release -j 3 -D stage=7_eco --out build/release/dqm_slice``, by hand at ef432c7 (02:43 to 03:09, niced, beside the top's route).
* ``make signoff`` at 46f7372 (from 04:46): the ECO stage of both levels ran again, since ``flow/eco_fix.tcl`` is an input of both. The slice's ECO database came out equal byte for byte to run clean-d42c2fb's (``cmp`` with the copy under the release run's folder), and its sign-off step ran again (05:27 to about 05:45). The top ran its ECO stage again (05:28 to 06:17 for its first two sessions), and its repair session (below) stopped with DRT-1231 twice and was still in the first pass of its third attempt when the run was stopped at 07:16 to land; make then had not reached the top's sign-off.

The slice's sign-off step at 46f7372 wrote the slice's figures into ``runs/signoff.csv`` (``--record``), as committed with this record; the top's rows there are still release 1.2's.
No RTL, constraint or configuration file changed between run clean-d42c2fb and this run; the flow files that changed are ``flow/pdn.tcl`` (commit 758f320) and ``flow/eco_fix.tcl`` (commit 46f7372).
A CI dry run at 46f7372 (``bash .ci/run`` with an empty HOME on a clean clone, niced beside the top's ECO) passed 11 of 11 steps in 2112 s (run ci-46f7372).

Slice
-----

The slice's layout is run clean-d42c2fb's (see that record for its stages)::

  floorplan: die 131.760 x 111.840 um, core 129.600 x 109.620 um
  route: 0 violations left by the detailed router
  final: clk worst setup slack -52.8 ps, TNS -6942.9 ps, 378 failing endpoints
  eco: 121 cells added or resized
  eco: 317 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack 11.4 ps, TNS 0.0 ps, 0 failing endpoints
  eco fix: nothing to repair, build/dqm_slice/7_eco.odb left as it is

Sign-off of the ECO database (``make THREADS=4 signoff-dqm_slice``, the step runner's step, at 46f7372)::

  OPEN  goals        1 of 2 items passed, 0 s
  SIGNOFF OPEN dqm_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
  figures: ... synth_cells=26475 die_area_um2=14736 ... power_mw=27.346 ... setup_slack_ns=0.011352 hold_slack_ns=0.008507
  FAIL clock wire above the leaf stage 94.65% on M5-M6, 314.26 um elsewhere in 262 nets, most in clknet_2_1_0_gated_clk_regs (22.49 um)
  FAIL routing_rules dqm_slice: clock wire above the leaf stage 94.65% on M5-M6 (5873.3 um), reserved M6 tracks open 374 of 437, signal wire on them 0.00 um and 0 via boxes
  PASS skew dqm_slice: SS 62.7, TT 51.8, FF 46.0 ps, limit 80 ps
  PASS scan_shift dqm_slice: 8 of 8 chains shift correctly, 4605 flops, longest 576, 26 s
  PASS x_after_reset dqm_slice: 0 of 9 control outputs unknown after reset, ready at cycle 273, 8 s

Other figures of the step's report: IR drop 0.293%, clock skew 59.6 ps and port-register skew 36.6 ps by ``signoff``, 31,129 placed cells, SLVT share 1.69%, utilisation of the free area 55.5% (the project's floorplan check).
The step fails on the project's clock-layer figure alone (row ``dqm_slice_clock_layers``).

The slice's release bars (at ef432c7, on the same ECO database)::

  PASS  mutants      2 of 2 items passed, 1483 s
  PASS  gatesim      24 of 24 items passed, 1297 s
  FAIL  goals        1 of 2 items passed, 0 s
        fail die_area_um2: 14736 (at most 13380) [open: ...]
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL dqm_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

Under ``--release`` the pending die-area row counts as a failure; every other check that applies passes, ``lock`` among them.

Top
---

The top's power grid stage ran with the M5 straps stopped short of the east edge (commit 758f320)::

  floorplan: die 281.088 x 421.632 um, core 281.070 x 414.990 um
  place: clk worst setup slack -119.0 ps, TNS -168.2 ps, 2 failing endpoints
  place: 19472 cells and 16850 taps, 2894.7 um2 of cells
  cts: clk 10 branches moved ahead of a delay buffer and 0 groups delayed, register arrivals at SS 529.3 to 659.5 ps
  cts: clk worst setup slack -26.2 ps, TNS -9172.9 ps, 654 failing endpoints
  groute: clk worst setup slack -119.0 ps, TNS -3899.9 ps, 399 failing endpoints
  repaired: clk worst setup slack 0.0 ps, TNS 0.0 ps, 0 failing endpoints
  route: 0 violations left by the detailed router
  route: global route 65 s, repair 167 s, detailed route 2180 s
  final: clk worst setup slack -22.6 ps, TNS -109.6 ps, 9 failing endpoints
  final: sched_clk worst setup slack 92.1 ps, TNS 0.0 ps, 0 failing endpoints

The seven M4 faults at the east edge of run clean-d42c2fb are gone, and the detailed router left none.
The placement's -119.0 ps lies on two endpoints and is repaired at global route to 0.0 ps; run clean-d42c2fb's placement read 0.0 ps on the same RTL, since the strap change moves the placer's blockages.

The ECO stage ran twice, with the same result in its first two sessions both times (+15.2 ps by its timer with the 60 ps slice margin in)::

  eco: u_slice0 clock pin at 136.7 ps at SS, 38.3 ps before the latest slice's; behind 1 delay buffers (last BUFx4_ASAP7_75t_L) at -2.0 ps
  eco: 2694 registers of the top, mean arrival 524.6 ps at SS, 127 delayed
  eco: 385 cells added or resized
  eco: 22976 wires destroyed, routed again on their guides
  eco: 0 violations left by the detailed router
  eco: 36 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack 15.2 ps, TNS 0.0 ps, 0 failing endpoints
  eco: sched_clk worst setup slack 94.2 ps, TNS 0.0 ps, 0 failing endpoints
  eco fix: on the ECO's extraction: 2 pins over the slew limit, 0 over the capacitance limit
  eco fix: 5 cells added or resized
  eco fix: 10 nets routed again

At ef432c7 the repair session's detailed router stopped::

  [ERROR DRT-1231] Pin g_lane\[1\].u_notify_fifo.storage\[2\]\[25\]$_DFF_P_/SE does not have access point

and make removed the ECO database, so the top's sign-off step ran on the final database and failed on setup and the checks that follow it; that step is not counted.
Commit 46f7372 catches the stop, frees the wires of the named pin's net and of the other signal nets on its cell, and routes again. At 46f7372 the session stopped on the same pin and then::

  eco fix: _02963_ loses its wires for g_lane\[1\].u_notify_fifo.storage\[2\]\[25\]$_DFF_P_/SE
  eco fix: g_lane\[1\].u_notify_fifo.write_data\[25\] loses its wires for g_lane\[1\].u_notify_fifo.storage\[2\]\[25\]$_DFF_P_/SE
  eco fix: net8432 loses its wires for g_lane\[1\].u_notify_fifo.storage\[2\]\[25\]$_DFF_P_/SE
  eco fix: net9900 loses its wires for g_lane\[1\].u_notify_fifo.storage\[2\]\[25\]$_DFF_P_/SE
  eco fix: detailed route stopped with DRT-1231, attempt 2 with 4 more nets
  [ERROR DRT-1231] Pin g_lane\[3\].u_command_fifo.storage\[4\]\[10\]$_DFF_P_/D does not have access point
  eco fix: _03329_ loses its wires for g_lane\[3\].u_command_fifo.storage\[4\]\[10\]$_DFF_P_/D
  eco fix: net5028 loses its wires for g_lane\[3\].u_command_fifo.storage\[4\]\[10\]$_DFF_P_/D
  eco fix: net8441 loses its wires for g_lane\[3\].u_command_fifo.storage\[4\]\[10\]$_DFF_P_/D
  eco fix: _03326_ loses its wires for g_lane\[3\].u_command_fifo.storage\[4\]\[10\]$_DFF_P_/D
  eco fix: detailed route stopped with DRT-1231, attempt 3 with 4 more nets

The second attempt's first pass left 1,208 violations and its second 922, and the router stopped in its third pass on a second register, of ``g_lane[3].u_command_fifo``.
The third attempt was still in its first pass when the run was stopped to land.

Neither register is a cell that the session changed, nor near one: the five buffers go on two nets of about 150 um from placement buffers at y = 270 um to the port buffers ``_29130_`` and ``_29143_`` at the north edge (x = 136 and 138 um), while the two registers stand at (179.3, 298.6) and (172.4, 250.6) um (read from a copy of the ECO database taken before the session).
Reading the routed database back, the router's first pass over the whole top finds about 1,200 violations (817 in run release-1.2). Since neither register is near a changed cell, the stops most likely come from the rip-up of those, not from the ten rerouted nets; no run has shown which.
The next step is to route every signal wire again in this session on its guides, as the ECO's first session does with no such stop, and judge slew again on that route's extraction; that is not in the flow yet.

The top's sign-off step and checks of the make at ef432c7 ran on the final database, since no ECO database was left. They are not a sign-off of the top (the database is before the ECO's setup, hold and slew repair: ``slack``, ``electrical``, ``gatesim``, ``power`` and ``ir`` fail on that), but two readings bear on the new M7 straps::

  reserved M7 tracks open: 1098 of 1098, 0 taken by supply metal (0.00 um and 0 via boxes), 0 by signal wire
  FAIL clock wire above the leaf stage 93.39% on M6-M7, 364.52 um elsewhere in 267 nets, most in clknet_2_1_0_clk_regs (10.79 um)
  FAIL  drc          3 of 4 items passed, 1427 s
        fail rule/V7.M7.EN.1: 412 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (116.94, 303.22) in dqm, (123.09, 303.22) in dqm, (121.04, 303.22) in dqm and 409 more; stock blocks have none
        note: the deck ran on 250 of the die's 1247 windows; --seed draws others

At (116.94, 303.22) the database has a ``VDD`` M7 strap from x = 116.928 to 116.960 um that ends at y = 303.240 um, with a V7 array (``via7_8_32_2000_26_1_78_78``) from y = 301.240 to 303.240 um under the M8 strap there. The technology LEF gives V7 a width of 0.032 um, the strap's own width, so the cut is enclosed only along the strap. By the via's name the array has 26 cuts at 0.078 um in 2.000 um, which leaves 9 nm at each end if the array is centred (the via's layers were not read), so at the strap's end the last cut is enclosed by less than 11 nm on every side. The deck's rule (``asap7.lydrc``, ``V7.M7.EN.1``) asks for 11 nm on two opposite sides. A fix has to let the straps run on past their last cut, or keep the cuts 11 nm from the strap's end; it is not in the flow yet. The other 409 markers were not read. Release 1.2's 0.544 um straps had no such marker.

What was not run: the top's ECO database, sign-off, hand-off views (so no hand-off LEF with the new M7 straps), flat timing, skew across the block, idle power, the project's top checks and ``signoff run --release`` at the top. The top's sign-off step of the make at ef432c7 ran on the final database, as the step runner does when no ECO database is left, and is not counted.
The layout picture of the top's final database is ``layout-ef432c7_dqm.png``; the slice's picture is that of run clean-d42c2fb (``dqm_slice_route.png``).
