layout-07d80ab: the top with held link writes, routed, 2.4 ps short of setup at sign-off
======================================================================================

``make`` steps of the top at commit 07d80ab in the clone and build folder of run layout-91ed02d: ``make THREADS=8 cts-dqm`` (16:39 to 17:02 UTC), then the step runner (``scripts/ci_steps.sh``) on ``final-dqm``, ``eco-dqm``, ``signoff-dqm`` and the top's checks (17:02 to 20:37).
The working tree was moved to commit 46194b6 during the ECO stage; it differs from 07d80ab only in the benches, documents and ``scripts/``, which no flow stage reads, so sign-off's gate-level runs used the bench of 46194b6.
The slice's stages all stood (its synthesized netlist came out byte for byte the same), and so did its hand-off views.
The top ran from synthesis.

RTL and synthesis
-----------------

Commit d1902c6 gives each link bank two held writes.
Its top, laid out in the same folder up to the tree stage, missed setup by 124.6 ps on 1,342 endpoints there, 325 of the worst 400 being write queue entries whose shift on a pop followed the write grant.
Commit cfd62f9 keeps the link queues' entries in a ring (only the pointers follow the grant), makes the compare of a write with the read bids of its entry once for each pair of slices, and registers the held-write lookup in every cycle.
Trial top-h1 (cfd62f9) then missed by 71.5 ps after the tree, on the clock gates of the held writes' enables (16 gates of 33 registers each, whose clock comes about 70 ps before their registers'), and commit 07d80ab keeps enable muxes on those registers.

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesized cells
     - placement
     - tree stage, after repair
   * - d1902c6
     - 22,691
     - -91.1 ps, 1,327 endpoints
     - -124.6 ps, 1,342 endpoints
   * - cfd62f9 (trial top-h1)
     - 21,629
     - -42.9 ps, 2 endpoints
     - -71.5 ps, 44 endpoints
   * - 07d80ab (this run)
     - 22,656
     - -19.8 ps, 32 endpoints
     - -47.5 ps, 22 endpoints

Stages
------

::

  place: 25841 cells and 16850 taps, 3731.1 um2 of cells
  cts: clk worst setup slack -47.5 ps, TNS -149.1 ps, 22 failing endpoints
  groute: clk worst setup slack -80.9 ps, TNS -2402.3 ps, 278 failing endpoints
  repaired: clk worst setup slack 0.0 ps, TNS 0.0 ps, 0 failing endpoints
  route: 0 violations left by the detailed router
  route: global route 77 s, repair 93 s, detailed route 3129 s
  final: clk worst setup slack -64.7 ps, TNS -11960.7 ps, 617 failing endpoints
  eco: 1308 cells added or resized
  eco: 27500 wires destroyed, routed again on their guides
  eco: 310 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack -9.6 ps, TNS -9.6 ps, 1 failing endpoints
  eco fix: on the ECO's extraction: 1 pins over the slew limit, 0 over the capacitance limit
  eco fix: 4 nets changed, 30223 wires destroyed, routed again on their guides
  eco fix: 0 violations left by the detailed router
  eco fix: clk worst setup slack -2.2 ps, TNS -2.2 ps, 1 failing endpoints

After the final stage 203 of the worst 300 endpoints were held-write registers and 52 the registered lookup data, behind the slices' read addresses through the same-entry compare and the arbiters (fanout 22) or through the lookup's bank select (fanout 64).
The ECO repaired them; its timer counts 60 ps more uncertainty at the slices' clock pins than sign-off.
The repair session's second pass found nothing to repair, so its first pass was the first run of the reroute of every signal wire (commit 91ed02d): 30,223 wires, about 50 minutes, no router violation.

Sign-off and checks
-------------------

``make THREADS=8 signoff-dqm`` on the ECO database (1915 s)::

  FAIL  slack        38 of 39 items passed, 138 s
          fail output_setup/func/SS: -0.002438 ns (at least 0), u_reset_control.link_reset_n$_DFF_P_/QN to desc3_ready; 1 of 401 endpoints miss, by 0.002438 ns in all
  PASS  gatesim      24 of 24 items passed, 730 s
  PASS  ir           2 of 2 items passed, 813 s
  PASS  mutants      2 of 2 items passed, 1509 s
  PASS  drc          3 of 3 items passed, 1670 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        1 of 2 items passed, 0 s
  SIGNOFF FAIL dqm (not signed off): 28 passed; failed: slack; open: levels, goals; not applicable: frozen, antenna, record

Hold +4.8 ps (FF), setup +110.1 ps at TT and +172.8 ps at FF, clock skew 58.2 ps, port-register skew 24.4 ps, clock slew 43.1 ps, IR drop 0.952%, 154.47 mW at the bench's load, 28,972 placed cells, 4,110.6 um2 of cells, 0 router and DRC violations (250 of 1,247 windows).
Gate-level simulation passes all 24 runs on both netlists, with the output-edge check of commit 46194b6.
``levels`` is open because the slice's own run is open on its die-area goal, no longer on a stale GDS.

.. list-table:: The project's checks
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - FAIL: func SS setup -10.9 ps (TNS -29.5 ps), hold +4.8 ps; TT, FF and shift pass
   * - skew across the block
     - PASS: 89.3 ps (SS), 70.2 (TT), 64.3 (FF)
   * - scan shift
     - PASS: 40 of 40 chains, 22,461 flops, longest 576
   * - routing rules
     - FAIL on clock wire alone: 93.32% on M6 and M7 (row ``dqm_clock_layers``); 1,098 of 1,098 reserved M7 tracks open
   * - Vt share
     - PASS: SLVT 7.16%
   * - floorplan
     - PASS
   * - idle power
     - PASS: 4.2% (1.624 of 38.596 mW)
   * - four-state reset
     - FAIL: 5 of 7 control outputs unknown, as on the synthesized netlist (the write queue's ``count[0]``, see the README)

The miss is one path: ``u_reset_control.link_reset_n`` through ``u_slice3``'s ``desc_ready`` to the port gate and ``desc3_ready``.
Its top cells are all SLVT already, so ``flow/vt_patch.tcl`` has nothing to swap there.
Flat timing reads the same path at -10.9 ps, where the port gate's AND2x4 takes 99 ps into its long wire to the output buffer.
The path is the same as in main's layout, on the reset register whose hold buffers serve the link banks' registers; it was not mended in this run.
The top's rows that the step wrote into ``runs/signoff.csv`` were not taken, since the top is not signed off.

Not run: ``signoff run --release``.
A further change of the crossbar, not on main, whose arbiters take the write winner's data ahead of its grant and whose reads look up held writes in the return cycle, was laid out to global route beside this run (trial top-h3): -46.1 ps on 4 endpoints after the tree and -43.7 ps on 3 after global-route repair, mostly ``deq*`` and ``desc*`` outputs, with no crossbar register among the worst 40. It was stopped at detailed routing.
