clean-c1c80eb: make signoff from a clean checkout of commit c1c80eb, stopped before the top's ECO
===============================================================================================

``make signoff`` in a clean clone of commit c1c80eb under ``/var/cache``, with an empty build folder, thread counts as ``scripts/signoff_steps.txt`` fixes them (23:12 to 02:43).
The flow is that of commit d269d56, whose ECO reads its SDC after the parasitics.
The run was stopped once the top had its final database, since by then trial top-x11 had shown what the top's ECO at this commit gives (one slew failure at sign-off, which commit 837050e repairs), and the top's ECO, sign-off and checks would have run past this session's landing.
The slice's stages ran beside trial top-x11's ECO and repair session, so the times are not those of a quiet machine.

Slice
-----

Every database matches the trials byte for byte: ``6_final.odb`` and ``7_eco.odb`` equal those of trial slice-x1 (``cmp``)::

  place: 27050 cells and 3938 taps, 3903.5 um2 of cells; utilisation of the area left free by macros and halos 48.5%
  route: 0 violations left by the detailed router; detailed route 3856 s
  final: clk worst setup slack -47.6 ps, TNS -6809.9 ps, 379 failing endpoints
  eco: 31104 wires destroyed, routed again on their guides; 0 violations left by the detailed router
  eco: 152 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack 13.6 ps, TNS 0.0 ps, 0 failing endpoints; 3713 s (step eco-dqm_slice 8288 s)

Sign-off of the ECO database (``make THREADS=4 signoff-dqm_slice``, 971 s)::

  SIGNOFF OPEN dqm_slice (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, antenna, rebuilt, levels, record

Setup +11.9 ps at SS, hold +8.2 ps, 28.163 mW at the bench's load, as in trial slice-x1 (``runs/signoff.csv`` as the run wrote it differs from the committed copy, which holds release 1.1's figures, only in the slice's setup, hold, power, cell area and wire length rows).
The step ends FAIL on the slice's clock wire off its layers (``FAIL clock wire above the leaf stage 93.94% on M5-M6, 362.74 um elsewhere in 209 nets, most in delaynet_21_clk (45.94 um)``, row ``dqm_slice_clock_layers``); skew (70.7, 60.8 and 55.2 ps at SS, TT and FF), scan shift (8 of 8 chains, 4,605 flops), X after reset (ready at cycle 273), SLVT (1.01%) and the floorplan check (53.5% of the free area) pass, and no signal wire lies on a reserved M6 track.

Top
---

The top's stages on those views match trial top-x10: ``6_final.odb`` equals that trial's (``cmp``)::

  cts: clk 1 branches moved ahead of a delay buffer and 12 groups delayed, register arrivals at SS 521.3 to 651.4 ps
  repaired: clk worst setup slack 0.3 ps, TNS 0.0 ps, 0 failing endpoints
  final: clk worst setup slack 0.7 ps, TNS 0.0 ps, 0 failing endpoints
  final: sched_clk worst setup slack 65.6 ps, TNS 0.0 ps, 0 failing endpoints

Not run: the top's sign-off extraction, its ECO, its sign-off and the top's project checks (flat timing, skew across the block, scan shift, X after reset, Vt, floorplan, idle power, routing rules), and the release bars.
Trial top-x11 ran the top's ECO and sign-off on the same final database and slice.
