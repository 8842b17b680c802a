release-1.1: make signoff from a clean checkout of commit 5653a4e
=================================================================

The release run of release 1.1: ``make signoff`` once, to the end, in a clean clone of commit 5653a4e under ``/var/cache``, with an empty build folder, thread counts as ``scripts/signoff_steps.txt`` fixes them (14:03 to 16:50, 167 minutes).
Commit 5653a4e is tagged ``v1.1``.
Its RTL, constraints, flow and configuration are those of commit f791451, whose run clean-f791451 was made in a clone that moved from bc2615e to f791451 during the run; this run builds the same commit from nothing, with no move and no by-hand step in make's steps.
The commits after 5653a4e add this record and the figures that come from it; they change no RTL, constraint, flow or configuration file.

Two steps were run by hand beside make, each with ``--out`` outside ``build/signoff`` so that the top's ``levels`` check of make's own step reads the slice's run of make (the fault of run release-1.0):

* ``signoff run signoff/dqm_slice.toml --release -j 4 -D stage=7_eco --out build/release/dqm_slice``, once the slice's sign-off step had ended, beside the top's build (16:32 to 16:41);
* ``signoff run signoff/dqm.toml --release -j 6 -D stage=7_eco --out build/release/dqm``, beside the top's sign-off step (16:41 to 17:02).

Slice
-----

Every summary line of the slice's stages came out as in runs release-1.0 and clean-f791451, to the digit::

  place: 27050 cells and 3938 taps, 3903.5 um2 of cells; utilisation of the area left free by macros and halos 48.5%
  route: 0 violations left by the detailed router; detailed route 1725 s
  final: clk worst setup slack -47.6 ps, TNS -6809.9 ps, 379 failing endpoints
  eco: 31104 wires routed again; 0 violations left by the detailed router; 160 cells swapped to SLVT
  eco: clk worst setup slack 14.9 ps; 2102 s (step eco-dqm_slice 4196 s)

Sign-off of the ECO database (``make THREADS=4 signoff-dqm_slice``, 654 s)::

  SIGNOFF OPEN dqm_slice (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, record

Setup +2.6 ps at SS, hold +8.1 ps at FF, 28.165 mW at the bench's load, 26,354 cells synthesized and 30,547 routed.
The step ends FAIL on the slice's clock wire off its layers (``FAIL clock wire above the leaf stage 94.09% on M5-M6, 354.42 um elsewhere in 210 nets, most in delaynet_21_clk (41.89 um)``, row ``dqm_slice_clock_layers``); skew (70.6, 60.7 and 55.2 ps at SS, TT and FF), scan shift (8 of 8 chains, 4,605 flops), X after reset (ready at cycle 273), SLVT (1.03%) and the floorplan check (53.5% of the free area) pass, and no signal wire lies on a reserved M6 track.

The release bars of the slice::

  PASS  mutants      2 of 2 items passed (survivors 11, 24, 27, 97 and 108)
  FAIL  goals        1 of 2 items passed
        fail die_area_um2: 14712 (at most 13380) [open: ...]
  PASS  record       16 of 16 items passed
  SIGNOFF FAIL dqm_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

Under ``--release`` the pending die-area row counts as a failure; every other check passes, the record check among them.

Top
---

The top's stages gave the summary lines of run clean-f791451 to the digit::

  cts: clk worst setup slack -45.5 ps, TNS -140.9 ps, 5 failing endpoints
  groute: clk worst setup slack -104.2 ps before repair
  eco: u_slice0 clock pin at 155.5 ps at SS, 49.3 ps before the latest slice's; behind 2 delay buffers (last BUFx12) at +0.4 ps
  eco: 547 cells added or resized; 22671 wires routed again; 0 violations left by the detailed router; 26 cells swapped to SLVT
  eco: clk worst setup slack -8.4 ps, 1 failing endpoint, with the 60 ps slice margin in; sched_clk 50.2 ps; 2127 s

Sign-off of the ECO database (``make THREADS=8 signoff-dqm``, 1045 s)::

  SIGNOFF OPEN dqm (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, record

Setup +16.1 ps at SS, hold +5.0 ps at FF, 147.03 mW at the bench's load (TT), 17,020 cells synthesized, as in run clean-f791451.
``levels`` stays open because the slice's run is open on its die-area goal, and ``goals`` on the top's own (118,190 um2 against 108,600).

The project's checks of the top (step runner summary ``10 passed, 2 failed``; the two failed steps are ``signoff-dqm_slice`` and ``routing-rules-dqm``, on clock wire off the clock layers)::

  PASS skew dqm: SS 89.9, TT 79.3, FF 72.7 ps, limit 100 ps
  PASS flat_timing dqm: worst setup WNS 9.9 ps, worst hold WNS 5.0 ps over 6 mode and corner runs, 304 s
  PASS idle_power dqm: idle standard-cell power 4.1% of full load (limit 15%)
  PASS scan_shift dqm: 40 of 40 chains shift correctly, 21789 flops, longest 576
  PASS x_after_reset dqm: 0 of 7 control outputs unknown after reset, ready at cycle 281
  FAIL routing_rules dqm: clock wire above the leaf stage 91.01% on M6-M7 (5584.8 um), signal wire on reserved M7 tracks 0.00 um

The release bars at the top::

  FAIL  levels       0 of 1 items passed (the slice's release run fails on its die-area goal)
  FAIL  goals        1 of 2 items passed (die_area_um2 1.1819e+05, at most 1.086e+05)
  PASS  record       21 of 21 items passed
  SIGNOFF FAIL dqm (not signed off): 30 passed; failed: levels, goals; not applicable: frozen, antenna

So neither level is signed off at release 1.1, on the same items as release 1.0: the die-area goals (pending rows ``dqm_slice:goals:die_area_um2`` and ``dqm:goals:die_area_um2``) and, at the top, ``levels``, which follows the slice.
Against release 1.0 the slice is equal to the digit; the top's flat timing passes (+9.9 ps at SS against -3.1 ps) and skew across the block is 89.9 ps at SS (92.6 ps).
``runs/signoff.csv`` came out unchanged from the copy committed for run clean-f791451, and the record check passed on it at both levels.
The hand-off views of both levels are those that ``make views`` wrote in this run under ``build/views/``; none is committed.
