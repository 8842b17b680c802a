clean-f791451: make signoff from a clean checkout, with the slice-pin alignment of commit f791451
================================================================================================

``make signoff`` once, to the end, in a clean clone under ``/var/cache`` with an empty build folder, 06:16 to 09:13 (177 minutes; thread counts as ``scripts/signoff_steps.txt`` fixes them).
The clone was made at commit bc2615e and moved to commit f791451 at 08:16, while the top's stages ran and before its ECO stage began (08:24).
The two commits differ in ``flow/eco_block_skew.tcl`` alone, which only the top's ECO stage reads, so every database of the run is what a checkout of f791451 builds: the slice's stages had finished on the same inputs, and the top's stages before its ECO do not read that file.

Slice
-----

The slice's stages, its ECO and its sign-off gave the figures of run release-1.0 again, and its rows of ``runs/signoff.csv`` came out unchanged: no input of the slice has changed since commit 9d62f80 (tag ``v1.0``).
``SIGNOFF OPEN dqm_slice (not signed off): 28 passed; open: goals``. Setup +2.6 ps at SS, hold +8.1 ps at FF.
The step ends FAIL because of the slice's clock wire off its layers (94.09% on M5 and M6); skew (70.6, 60.7 and 55.2 ps), scan shift (8 of 8 chains), X after reset (ready at cycle 273), SLVT (1.03%) and the floorplan check pass.

Top
---

The top's stages up to its final database gave trial top-x6's summary lines to the digit::

  cts: clk worst setup slack -45.5 ps, TNS -140.9 ps, 5 failing endpoints; SLVT share 3.10%
  route: 0 violations left by the detailed router; detailed route 1538 s
  final: clk worst setup slack -23.3 ps, TNS -35.6 ps, 3 failing endpoints
  signoff (extraction of the final database): clk -38.8 ps, 21 failing endpoints

The ECO with the slice-pin rule of f791451::

  eco: u_slice0 clock pin at 155.5 ps at SS, 49.3 ps before the latest slice's; behind 2 delay buffers (last BUFx12) at +0.4 ps
  eco: u_slice1 clock pin at 186.5 ps at SS, 18.3 ps before the latest slice's; behind 0 delay buffers at -18.3 ps
  eco: u_slice2 clock pin at 191.9 ps at SS, 13.0 ps before the latest slice's; behind 0 delay buffers at -13.0 ps
  eco: 547 cells added or resized; 0 violations left by the detailed router; 26 cells swapped to SLVT
  eco: clk worst setup slack -8.4 ps, 1 failing endpoint, with the 60 ps slice margin in; 1608 s

A trial of the same commit on top-x6's final database, beside this run, gave the same ECO lines to the digit; its sign-off was stopped once this run's had ended.

Sign-off of the ECO database::

  SIGNOFF OPEN dqm (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, record

  setup/func/SS   +16.1 ps  u_slice3/lnk_rd_addr[2] to u_link_xbar.g_slice[1].u_write_queue.entry[1][27]
  hold/func/FF     +5.0 ps  g_lane[3].u_notify_fifo.u_read_pointer_sync.first_stage[2] to sync_out[1] (SI)
  slew/func/SS     0 pins over; worst output7983/A 291.3 ps (at most 320)
  drop/VDD         1.645 % (at most 2.25), 11.5 mV at u_slice2
  clock skew 55.6 ps, port-register skew 23.8 ps, clock slew 43.6 ps; 147.03 mW; 22,528 placed cells

The project's checks of the top (step runner summary ``10 passed, 2 failed``; the two failed steps are ``signoff-dqm_slice`` and ``routing-rules-dqm``, on clock wire off the clock layers)::

  PASS skew dqm: SS 89.9, TT 79.3, FF 72.7 ps, limit 100 ps
  PASS flat_timing dqm: worst setup WNS 9.9 ps, worst hold WNS 5.0 ps over 6 mode and corner runs
       func SS setup +9.9, hold +18.1; func FF hold +5.0; shift SS setup +746.8
  PASS idle_power dqm: 4.1% of full load
  PASS scan_shift dqm: 40 of 40 chains, 21,789 flops, longest 576
  PASS x_after_reset dqm: ready at cycle 281
  SLVT share 4.52%; floorplan check passed
  FAIL routing_rules dqm: clock wire above the leaf stage 91.01% on M6-M7, 501.8 um elsewhere in 284 nets;
       signal wire on reserved M7 tracks 0.00 um

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - top-x6
     - clean-f791451
   * - skew across the block at SS, TT, FF (project's check)
     - 92.6, 84.0, 78.4 ps
     - 104.2, 78.3, 71.8 ps
     - 89.9, 79.3, 72.7 ps
   * - flat timing at SS, setup; hold at FF
     - -3.1 ps; +5.0 ps
     - +3.7 ps; +5.1 ps
     - +9.9 ps; +5.0 ps
   * - sign-off setup at SS, hold at FF
     - +16.2 ps, +5.0 ps
     - +11.2 ps, +5.1 ps
     - +16.1 ps, +5.0 ps
   * - port-register skew, clock skew, clock slew (sign-off)
     - 22.4, 47.9, 39.7 ps
     - 24.6, 55.9, 43.4 ps
     - 23.8, 55.6, 43.6 ps
   * - worst slew
     - 286.0 ps
     - 289.7 ps
     - 291.3 ps
   * - IR drop, power at the bench's load
     - 1.64%, 146.73 mW
     - 1.645%, 147.03 mW
     - 1.645%, 147.03 mW
   * - placed cells, SLVT share
     - 21,967, 1.90%
     - 22,531, 4.76%
     - 22,528, 4.52%
   * - clock wire above the leaf stage on M6 and M7
     - 91.15%
     - 91.19%
     - 91.01%

Skew across the block passes again: ``u_slice0``'s pin, 49.3 ps early, now lands 0.4 ps after the latest slice's instead of 15.4 ps, and the registers spread from ``u_slice1``'s first at 499.8 ps to ``u_slice3``'s last at 589.7 ps.
The step runner's ``--record`` wrote ``runs/signoff.csv`` in the clone, and the committed copy is that file; the top's setup slack, hold slack, power, cell area and wire length rows changed.

The release bars, run by hand once the step runner had ended, with ``--out`` outside ``build/signoff``:
``signoff run signoff/dqm_slice.toml --release -j 6 -D stage=7_eco --out build/release/dqm_slice`` and the same for ``signoff/dqm.toml`` beside it::

  SIGNOFF FAIL dqm_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL dqm (not signed off): 30 passed; failed: levels, goals; not applicable: frozen, antenna

Both fail on the same items as in run release-1.0: the die-area goals, and at the top ``levels``, which follows the slice.
This run is not a release: its clone was moved from bc2615e to f791451 during the run, and no tag was made.
