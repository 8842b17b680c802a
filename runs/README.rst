Runs
====

Each row is one flow run that decided something.
Slack is setup slack on ``clk`` at the SS corner with OCV and uncertainty, as the stage's own timer reports it (placement and global-route parasitics are estimates, not extraction).
Hold is not repaired before the clock tree, so it is given from the tree on.
Area is placed standard-cell area without taps; utilisation is standard-cell area over the core left free by macros and halos.
Runs named ``ci-COMMIT`` come from a clean checkout of that commit through ``bash .ci/run``; the others were made in the working tree while the RTL was being retimed, and their RTL is the commit named or the edits that followed it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells, area
     - record
   * - synth-1
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - slice 20,757 at ``STASH_DEPTH`` 16; top 15,410
     - `synth-1 <synth-1.rst>`_
   * - synth-2
     - ``dqm_slice``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 26,658 at ``STASH_DEPTH`` 32 with the seeded-row hash (24,528 with the CRC hash)
     - `synth-2 <synth-2.rst>`_
   * - slice-p1
     - ``dqm_slice``
     - placement
     - -177.1
     - -4,468.5
     - 
     - 
     - 
     - 3,308 um2, 47.2%
     - `slice-p1 <slice-p1.rst>`_
   * - slice-p2
     - ``dqm_slice``
     - global route
     - +38.7 placed, -218.1 routed
     - 0 placed, -17,978.5 routed
     - 
     - 5
     - 
     - 23,025 cells, 3,175 um2, 47.4%
     - `slice-p2 <slice-p2.rst>`_
   * - top-p1
     - ``dqm``
     - placement
     - +5.8 (``sched_clk`` +210.3)
     - 0
     - 
     - 
     - 
     - 15,225 cells, 2,429 um2
     - `top-p1 <top-p1.rst>`_
   * - slice-c1
     - ``dqm_slice``
     - clock tree
     - -23.4
     - -28.8
     - 
     - 
     - 
     - 428 tree cells, SLVT 0.14%
     - `slice-c1 <slice-c1.rst>`_
   * - ci-3f89702
     - ``dqm_slice``
     - placement
     - +1.1
     - 0
     - 
     - 
     - 
     - 22,450 cells, 3,125 um2, 47.8% (65.1% with macros)
     - `ci-3f89702 <ci-3f89702.rst>`_
   * - ci-b68b3dd
     - ``dqm_slice``
     - placement
     - +9.2
     - 0
     - 
     - 
     - 
     - 21,821 cells, 3,042 um2, 47.4% (65.2% with macros)
     - `ci-b68b3dd <ci-b68b3dd.rst>`_
   * - place-355eae1
     - both
     - placement
     - slice +2.1; top +3.3 (``sched_clk`` +178.5)
     - 0
     - 
     - 
     - 
     - slice 21,781 cells, 3,033 um2, 47.3%; top 15,295 cells, 2,437 um2, 11.4% (78.1% with macros)
     - `place-355eae1 <place-355eae1.rst>`_
   * - ci-355eae1
     - ``dqm_slice``
     - placement
     - +2.1
     - 0
     - 
     - 
     - 
     - 21,781 cells
     - `ci-355eae1 <ci-355eae1.rst>`_
   * - link-order
     - ``dqm``
     - RTL: bench, coverage, mutants and the link Murphi model
     - 
     - 
     - 
     - 
     - 
     - 
     - `link-order <link-order.rst>`_
   * - slice-p3
     - ``dqm_slice``
     - placement, with the grid's VSS check left out
     - +2.4
     - 0
     - 
     - 
     - 
     - 22,284 cells, 3,152 um2, 47.7% (64.9% with macros)
     - `slice-p3 <slice-p3.rst>`_
   * - slice-r1
     - ``dqm_slice``
     - final and GDS; sign-off timing and layout
     - -45.5 (sign-off, SS)
     - -4,485
     - -27.4
     - 0
     - 0 router violations; drc not run
     - 25,242 cells, 3,406 um2, 68.0% with macros
     - `slice-r1 <slice-r1.rst>`_
   * - ci-7c5706f
     - ``dqm_slice``
     - placement; benches with mutants and coverage
     - +9.2
     - 0
     - 
     - 
     - 
     - 22,801 cells, 3,195 um2, 47.9% (65.3% with macros)
     - `ci-7c5706f <ci-7c5706f.rst>`_
   * - netlist-1
     - both
     - synthesis, and the slice's final database (netlist checks only)
     - 
     - 
     - 
     - 
     - 
     - slice 21,785 cells; top 14,130 cells
     - `netlist-1 <netlist-1.rst>`_
   * - slice-r2
     - ``dqm_slice``
     - final, GDS and views; sign-off timing and layout
     - -26.3 (sign-off, SS)
     - -1,496
     - -9.3 (FF)
     - 0
     - 0 router violations; drc not run
     - 26,131 cells, 3,581 um2, 68.3% with macros
     - `slice-r2 <slice-r2.rst>`_
   * - top-g1
     - ``dqm``
     - global route after the tree (slice's placed abstract)
     - 
     - 
     - 
     - 57,910 before, 816 after (two rounds)
     - 
     - 
     - `top-g1 <top-g1.rst>`_
   * - top-g2
     - ``dqm``
     - global route after the tree (views of the routed slice)
     - -93.2 after the tree
     - -606.2
     - -0.4
     - 554 before, 0 after (two rounds)
     - 
     - 19,103 cells after the tree, SLVT 3.13%
     - `top-g2 <top-g2.rst>`_
   * - slice-r3
     - ``dqm_slice``
     - final, GDS and views; full sign-off in both modes (SIGNOFF FAIL on slack, clocks, electrical)
     - -73.1 (sign-off, SS)
     - -7,295
     - -24.5 (FF)
     - 0
     - drc pass (deck, 258 rules); 0 router violations
     - 26,431 cells, 3,597 um2, 68.4% with macros
     - `slice-r3 <slice-r3.rst>`_
   * - slice-e1
     - ``dqm_slice``
     - ECO stage on slice-r3, stopped in detailed routing
     - -50.7 after repair (the stage's own timer)
     - -53.2
     - -22.9
     - 
     - 3,150 after two router passes, stopped
     - 424 cells added or resized
     - `slice-e1 <slice-e1.rst>`_
   * - top-r1
     - ``dqm``
     - repair at global route (views of the routed slice)
     - -97.9 at global route
     - -1,264.1
     - 
     - 0
     - not routed
     - 19,103 cells after the tree, SLVT 3.13%, 13.6% (78.5% with macros)
     - `top-r1 <top-r1.rst>`_
   * - slice-r4
     - ``dqm_slice``
     - routed again from the tree by ``make`` (the same database as slice-r3), views with extracted parasitics, full sign-off in both modes (SIGNOFF OPEN on slack, clocks, electrical)
     - -73.1 (sign-off, SS)
     - -7,295
     - -24.5 (FF)
     - 0
     - drc pass; 0 router violations
     - 26,431 cells, 3,597 um2, 68.4% with macros
     - `slice-r4 <slice-r4.rst>`_
   * - slice-e2
     - ``dqm_slice``
     - ECO stage on slice-r4 without the wide clock rule, stopped in detailed routing
     - -50.7 after repair (the stage's own timer)
     - -53.2
     - -22.9
     - 
     - 535 after two router passes, then DRT-1231
     - 424 cells added or resized
     - `slice-e2 <slice-e2.rst>`_
   * - top-r2
     - ``dqm``
     - routed, final, GDS and views; full sign-off in both modes (SIGNOFF FAIL on ir, slack, electrical; levels open)
     - -103.6 (sign-off, SS)
     - -2,413
     - -21.8 (FF, functional)
     - 0
     - drc pass; 0 router violations
     - 18,809 cells, 2,899 um2, SLVT 9.48%, 13.5% (78.5% with macros)
     - `top-r2 <top-r2.rst>`_
   * - top-r3
     - ``dqm``
     - top-r2's database judged again with corrected shift constraints (SIGNOFF OPEN on ir, slack, electrical, levels)
     - -103.6 (sign-off, SS)
     - -2,413
     - -21.8 (FF, both modes)
     - 0
     - drc pass
     - as top-r2
     - `top-r3 <top-r3.rst>`_
   * - slice-e3
     - ``dqm_slice``
     - ECO stage routed through on kept guides; sign-off in both modes, not recorded (FAIL only on a pending row that now matches nothing; open: slack, electrical)
     - -54.1 (sign-off, SS)
     - -1,460
     - -23.7 (FF)
     - 0
     - drc pass; 0 router violations
     - 424 cells added or resized, 3,622 um2
     - `slice-e3 <slice-e3.rst>`_
   * - link-lost
     - both
     - RTL: bench, coverage and mutants, with failing runs on copies of the RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - `link-lost <link-lost.rst>`_
   * - top-g3
     - ``dqm``
     - tree, then global route stopped (GRT-0116); trial on the slice's tree-stage abstract
     - -148.7 (tree, after repair)
     - -102,332
     - 
     - 46,822
     - 
     - die 277.632 x 416.448 um
     - `top-g3 <top-g3.rst>`_
   * - top-g4
     - ``dqm``
     - tree, then global route stopped (GRT-0116); trial on the slice's tree-stage abstract
     - -172.8 (tree, after repair)
     - -128,968
     - 
     - 152
     - 
     - die 280.704 x 421.056 um, SLVT 5.97%
     - `top-g4 <top-g4.rst>`_
   * - top-g5
     - ``dqm``
     - global route and its repair; trial on the slice's tree-stage abstract (run slice-r6)
     - -10.8 (global route, after repair)
     - -218
     - +10.0
     - 0
     - 
     - die 280.704 x 421.056 um, SLVT 2.73%
     - `top-g5 <top-g5.rst>`_
   * - top-r4
     - ``dqm``
     - tree, then global route stopped (GRT-0116); on the slice's final-stage views (run slice-r6)
     - +0.2 (tree, after repair)
     - 0
     - 
     - 173
     - 
     - hold buffers on every descriptor pin crowd the strips beside the slices
     - `top-r4 <top-r4.rst>`_
   * - top-g6
     - ``dqm``
     - tree with the slices hung from the root net, global route and its repair
     - -47.3 (global route, after repair)
     - -47
     - +10.0
     - 0
     - 
     - SLVT 3.68%
     - `top-g6 <top-g6.rst>`_
   * - top-r5
     - ``dqm``
     - routed, final, GDS with the slice of slice-e6; not signed off
     - +1.4 (final stage's extraction, SS)
     - 0
     - +0.15
     - 0
     - 0 router violations
     - 18,748 placed cells, die 280.704 x 421.056 um
     - `top-r5 <top-r5.rst>`_
   * - slice-r5
     - ``dqm_slice``
     - routed, final, GDS; full sign-off in both modes (SIGNOFF FAIL only on pending rows that matched nothing; open: slack, goals)
     - -23.4 (sign-off, SS)
     - -375
     - -35.7 (SS, functional); -46.9 (SS, shift)
     - 0
     - drc pass; 0 router violations
     - 30,716 cells, 4,343 um2, 54.0%, SLVT 0.62%
     - `slice-r5 <slice-r5.rst>`_
   * - slice-r6
     - ``dqm_slice``
     - tree, routed, final; sign-off's parasitics only
     - -43.8 (final, SS)
     - -325
     - -28.1
     - 0
     - 0 router violations
     - 26,999 placed cells, 3,898 um2, 48.5%
     - `slice-r6 <slice-r6.rst>`_
   * - slice-e5
     - ``dqm_slice``
     - ECO on slice-r6, rerouted
     - -83.6 (flow extraction, SS)
     - -219
     - +8.7
     - 0
     - 0 router violations
     - 118 cells added or resized
     - `slice-e5 <slice-e5.rst>`_
   * - slice-e6
     - ``dqm_slice``
     - ECO on slice-r6 with the shared input nets held, rerouted; the hand-off; full sign-off in both modes (SIGNOFF FAIL on slack; open: goals)
     - -5.4 (sign-off, SS)
     - -43
     - -2.2 (SS, both modes)
     - 0
     - drc pass; 0 router violations
     - 30,793 cells, 4,349 um2, 54.1%, SLVT 0.61%
     - `slice-e6 <slice-e6.rst>`_
   * - ci-ea7ab65
     - both
     - CI from a clean checkout: 11 of 11 steps pass
     - +3.8 (slice, placed)
     - 0
     - 
     - 
     - 
     - 26,999 cells, 3,898 um2, 48.5%
     - `ci-ea7ab65 <ci-ea7ab65.rst>`_
   * - slice-e4
     - ``dqm_slice``
     - ECO stage on slice-r5 routed through; sign-off in both modes, not recorded (FAIL on slack and record)
     - -114.4 (sign-off, SS)
     - -273
     - +7.2
     - 0
     - 0 router violations
     - 106 cells added or resized
     - `slice-e4 <slice-e4.rst>`_
   * - table-fillers
     - both
     - RTL: bench, coverage and mutants; ``table`` runs of both benches over many seeds
     - 
     - 
     - 
     - 
     - 
     - 
     - `table-fillers <table-fillers.rst>`_
   * - top-s5
     - ``dqm``
     - full sign-off of top-r5 in both modes, not recorded (SIGNOFF FAIL on macros, clocks, electrical and four pending rows that now pass; open: ir, levels, goals)
     - +7.0 (sign-off, worst of all modes and corners)
     - 0
     - +0.9
     - 0
     - drc pass, lvs pass
     - 146.69 mW at the bench's load
     - `top-s5 <top-s5.rst>`_
   * - slice-e7
     - ``dqm_slice``
     - ECO on slice-r6 with 15 ps of setup margin; the router stopped on DRT-1231 and the full reroute in the same session failed; no database
     - +15.6 (ECO's own, before routing)
     - 0
     - +10.0 (before routing)
     - 
     - 704 router violations when it stopped
     - 149 cells added or resized
     - `slice-e7 <slice-e7.rst>`_
   * - top-r6
     - ``dqm``
     - floorplan to final stage on the slice-e6 abstract with the hand-off LEF, one unfed row cut
     - -19.2 (final stage's extraction)
     - -30
     - 
     - 0
     - 0 router violations
     - 
     - `top-r6 <top-r6.rst>`_
   * - slice-e8
     - ``dqm_slice``
     - ECO on slice-r6 with 15 ps of setup margin, full reroute, SLVT swaps and a three-output patch; the hand-off; full sign-off, recorded (SIGNOFF OPEN on the die-area goal alone)
     - +13.1 (sign-off, SS)
     - 0
     - +8.3
     - 0
     - drc pass; 0 router violations
     - 30,794 cells, 4,349 um2, 54.1%, SLVT 0.83%
     - `slice-e8 <slice-e8.rst>`_
   * - top-e1
     - ``dqm``
     - ECO on top-r6 with port-register delays and repair on sign-off's parasitics, full reroute, SLVT swaps; hand-off views; full sign-off, recorded (SIGNOFF FAIL on slew, port skew and the project's fault build; open: levels, goals)
     - +11.4 (sign-off, SS)
     - 0
     - +1.9 (FF)
     - 0
     - drc pass, lvs pass; 0 router violations
     - 21,968 cells, SLVT 1.79%, 146.78 mW at load
     - `top-e1 <top-e1.rst>`_
   * - ci-bd61125
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass
     - 
     - 
     - 
     - 
     - 
     - 1,148 s of steps
     - `ci-bd61125 <ci-bd61125.rst>`_
   * - ci-4fe87fe
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass
     - 
     - 
     - 
     - 
     - 
     - 996 s of steps
     - `ci-4fe87fe <ci-4fe87fe.rst>`_
   * - ci-87163fe
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass
     - 
     - 
     - 
     - 
     - 
     - 686 s
     - `ci-87163fe <ci-87163fe.rst>`_
   * - clean-1b9c679
     - ``dqm_slice``
     - ECO, sign-off (make signoff from a clean checkout)
     - +2.6 at sign-off (+14.9 by the ECO's extraction)
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 30,547 cells, 53.5% routed, SLVT 1.03%; SIGNOFF OPEN (die-area goal)
     - `clean-1b9c679 <clean-1b9c679.rst>`_
   * - clean-1b9c679
     - ``dqm``
     - ECO, sign-off (make signoff from a clean checkout)
     - +18.2 at sign-off; flat -49.9
     - 0; flat -698.1
     - +5.4 at FF
     - 0
     - 0
     - 21,959 cells, SLVT 1.76%; SIGNOFF OPEN (levels, die-area goal)
     - `clean-1b9c679 <clean-1b9c679.rst>`_
   * - ci-5b9fe03
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass
     - 
     - 
     - 
     - 
     - 
     - 695 s
     - `ci-5b9fe03 <ci-5b9fe03.rst>`_
   * - top-x1
     - ``dqm``
     - ECO only, trial (slice views at 150 ps of input slew)
     - +14.4 at sign-off; flat -14.2
     - 0; flat -18.7
     - +4.9 at FF
     - 0
     - 0
     - 22,109 cells; SIGNOFF FAIL (15 slice pins over 150 ps)
     - `top-x1 <top-x1.rst>`_
   * - ci-cef09a9
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass
     - 
     - 
     - 
     - 
     - 
     - 661 s
     - `ci-cef09a9 <ci-cef09a9.rst>`_
   * - top-x2
     - ``dqm``
     - ECO only, trial (60 ps of setup margin at the slices' clock pins)
     - +16.2 at sign-off; flat -3.1
     - 0; flat -3.1
     - +5.0 at FF
     - 0
     - 0
     - 21,967 cells; SIGNOFF OPEN (levels, goals)
     - `top-x2 <top-x2.rst>`_
   * - ci-f608d6c
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass
     - 
     - 
     - 
     - 
     - 
     - about 760 s, beside run release-1.0
     - `ci-f608d6c <ci-f608d6c.rst>`_
   * - release-1.0
     - both
     - ``make signoff`` from a clean checkout of 9d62f80 (tag ``v1.0``), then ``signoff run --release``
     - slice +2.6, top +16.2 at sign-off; flat -3.1
     - 0; flat -3.1
     - slice +8.1, top +5.0 at FF
     - 0
     - 0
     - slice 30,547, top 21,967 cells; SIGNOFF OPEN at both (goals; levels at the top); --release FAIL at both
     - `release-1.0 <release-1.0.rst>`_
   * - ci-9858d4e
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass
     - 
     - 
     - 
     - 
     - 
     - about 710 s
     - `ci-9858d4e <ci-9858d4e.rst>`_
   * - top-x3
     - ``dqm``
     - ECO only, trial (the slice margin and a 7% late derate on the slices' arcs)
     - flat -3.7
     - flat -3.7
     - flat +4.9 at FF
     - 0
     - 
     - ECO +6.9 with margin and derate; not in the flow
     - `top-x3 <top-x3.rst>`_
   * - bench-slice-1
     - ``dqm_slice``
     - bench, coverage and mutants under ``signoff``
     - 
     - 
     - 
     - 
     - 
     - enqueue latency 7 cycles from the input, 5 from acceptance; mutants 27 of 30, 18 of 20
     - `bench-slice-1 <bench-slice-1.rst>`_
   * - bench-top-1
     - ``dqm``
     - bench, coverage and mutants under ``signoff``
     - 
     - 
     - 
     - 
     - 
     - command lane ready timing checked; mutants 28 of 30, 18 of 20
     - `bench-top-1 <bench-top-1.rst>`_
   * - top-x4
     - ``dqm``
     - synthesis to sign-off, trial (enable muxes in place of the gates that the slices' outputs enable)
     - +19.1 at sign-off; flat -11.3
     - flat -132.6
     - +7.2 at FF
     - 0
     - 0
     - SIGNOFF OPEN (levels, goals)
     - `top-x4 <top-x4.rst>`_
   * - signoff-3025894
     - both
     - ``make signoff``, the slice's ECO on, the top stopped at global route
     - slice -0.1 at sign-off; top -184.8 at global route
     - 
     - 
     - 0
     - 
     - slice SIGNOFF FAIL (slack, goals); both changes taken out of the flow again
     - `signoff-3025894 <signoff-3025894.rst>`_
   * - top-x5
     - ``dqm``
     - global route, trial (the route stage's setup repair without buffer removal)
     - -83.9 at global route
     - -149.0
     - 
     - 0
     - 
     - -184.8 with removal in run signoff-3025894; not in the flow
     - `top-x5 <top-x5.rst>`_
   * - top-x6
     - ``dqm``
     - placement to sign-off (the slice-pin slew limit and the enable muxes, then commit 6bedef7)
     - +11.2 at sign-off; flat +3.7
     - 0
     - +5.1 at FF
     - 0
     - 0
     - 22,531 cells; SIGNOFF OPEN (levels, goals); flat timing passes, skew across the block 104.2 at SS
     - `top-x6 <top-x6.rst>`_
   * - ci-6bedef7
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass
     - 
     - 
     - 
     - 
     - 
     - about 650 s
     - `ci-6bedef7 <ci-6bedef7.rst>`_
   * - top-x7
     - ``dqm``
     - ECO only, trial (slice clock pins aligned to the nearest 25 ps)
     - flat -1.4
     - flat -1.4
     - flat +6.3 at FF
     - 0
     - 
     - skew across the block 101.0 at SS; not in the flow
     - `top-x7 <top-x7.rst>`_
   * - top-x8
     - ``dqm``
     - ECO and sign-off, trial (every slice's clock pin aligned by a timed delay chain, commit bc2615e)
     - flat -23.7
     - flat -681.7
     - flat +5.8 at FF
     - 0
     - 1 (M3 corner spacing)
     - skew across the block 75.5 at SS; SIGNOFF FAIL (routing, drc, electrical); replaced by f791451
     - `top-x8 <top-x8.rst>`_
   * - clean-f791451
     - both
     - ``make signoff`` from a clean checkout, to the end (slices within 20 ps of the latest left alone)
     - slice +2.6, top +16.1 at sign-off; flat +9.9
     - 0
     - slice +8.1, top +5.0 at FF
     - 0
     - 0
     - slice 30,547 and top 22,528 cells; both SIGNOFF OPEN (goals; levels at the top); skew across the block 89.9 at SS
     - `clean-f791451 <clean-f791451.rst>`_
   * - release-1.1
     - both
     - ``make signoff`` from a clean checkout of 5653a4e (tag ``v1.1``), to the end, and ``signoff run --release`` at both levels
     - slice +2.6, top +16.1 at sign-off; flat +9.9
     - 0
     - slice +8.1, top +5.0 at FF
     - 0
     - 0
     - equal to clean-f791451 to the digit; SIGNOFF OPEN at both levels, release bars FAIL on the die-area goals (and levels at the top)
     - `release-1.1 <release-1.1.rst>`_
   * - clean-f2cc91d
     - both
     - ``make signoff`` from a clean checkout of f2cc91d, stopped in the top's detailed routing
     - slice +2.6 at sign-off; top -104.2 at global route
     - 
     - slice +8.1 at FF
     - 
     - 0 (slice)
     - the slice equal to release-1.1 to the digit: the via resistances that f2cc91d set were already in the database
     - `clean-f2cc91d <clean-f2cc91d.rst>`_
   * - slice-x1
     - ``dqm_slice``
     - ECO and sign-off of the slice with the SDC read after sign-off's parasitics (d269d56), on clean-f2cc91d's final database
     - +11.9 at sign-off (ECO timer +13.6)
     - 0
     - +8.2 at FF
     - 0
     - 0
     - 30,542 cells; SIGNOFF OPEN on the die-area goal alone; top not built on it
     - `slice-x1 <slice-x1.rst>`_
   * - top-x10
     - ``dqm``
     - the top's stages to the final database on trial slice-x1's slice views, trial
     - +0.7 at the final stage (-192.4 at global route, +0.3 after repair)
     - 0.0
     - -5.7 at the final stage, before the ECO
     - 0
     - 0
     - ``clk`` registers at SS spread over 130 ps after the tree (87 ps in release-1.1); ECO and sign-off not run
     - `top-x10 <top-x10.rst>`_
   * - top-x11
     - ``dqm``
     - the top's ECO and sign-off on trial top-x10, then the post-route repair session (``flow/eco_fix.tcl``) and sign-off again, trial
     - +25.1 at sign-off (-27.5 by the ECO's timer with the 60 ps slice margin)
     - 0.0
     - +2.2 at sign-off (TT); flat +2.2
     - 0
     - 0
     - ECO database: SIGNOFF FAIL on one port buffer's input slew (385 ps against 320), which the repair session mends (SIGNOFF OPEN on ``levels`` and goals); skew across the block 85.8 ps, flat setup +6.9 ps, clock layers 86.62%
     - `top-x11 <top-x11.rst>`_
   * - top-m1
     - ``dqm``
     - global route; trial of the M7 straps on the slice's placed abstract
     - -93.9 (global route)
     - -476.7
     - 
     - 0
     - 
     - reserved M7 tracks open 1,097 of 1,097 (885 on release 1.2's grid), drop estimate 1.03%
     - `top-m1 <top-m1.rst>`_
   * - clean-c1c80eb
     - both
     - ``make signoff`` from a clean checkout of c1c80eb, stopped once the top had its final database
     - slice +11.9 at sign-off; top +0.7 at the final stage
     - 0.0
     - slice +8.2 at sign-off
     - 0
     - 0
     - slice SIGNOFF OPEN on its die-area goal, databases equal to trial slice-x1's; top's final database equal to trial top-x10's; top's ECO and sign-off not run
     - `clean-c1c80eb <clean-c1c80eb.rst>`_
   * - slice-x2
     - ``dqm_slice``
     - the ECO stage under make at e2fad0b, with the post-route repair session, on run clean-c1c80eb's final database, trial
     - +13.6 by the ECO's timer
     - 0.0
     - 
     - 0
     - 0
     - repair session: no pin over its limit, database left as it is; ``7_eco.odb`` equal to run clean-c1c80eb's
     - `slice-x2 <slice-x2.rst>`_
   * - release-1.2
     - both
     - ``make signoff`` from a clean checkout of 3df6ec5 (tag ``v1.2``), to the end, with the ECO's post-route repair session, and ``signoff run --release`` at both levels
     - slice +11.9, top +25.1 at sign-off; flat +6.9
     - 0.0
     - slice +8.2 at FF, top +2.2 at TT; flat +2.2
     - 0
     - 0
     - final and ECO databases equal to trials slice-x1 and top-x11 (``cmp``); SIGNOFF OPEN at both levels, release bars FAIL on the die-area goals (and levels at the top); skew across the block 85.8 ps at SS; clock layers 93.94% and 86.62%
     - `release-1.2 <release-1.2.rst>`_
   * - ci-de6bd2e
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass, 874 s
     - 
     - 
     - 
     - 
     - 
     - after release 1.2's records; no flow file changed since ci-296f6d1
     - `ci-de6bd2e <ci-de6bd2e.rst>`_
   * - ci-21ef495
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass
     - 
     - 
     - 
     - 
     - 
     - 670 s
     - `ci-21ef495 <ci-21ef495.rst>`_
   * - ci-d269d56
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass
     - 
     - 
     - 
     - 
     - 
     - 1067 s, beside a flow run
     - `ci-d269d56 <ci-d269d56.rst>`_
   * - ci-296f6d1
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass
     - 
     - 
     - 
     - 
     - 
     - 1083 s, beside a flow run
     - `ci-296f6d1 <ci-296f6d1.rst>`_
   * - clean-d42c2fb
     - both
     - ``make signoff`` from a clean checkout that moved with the flow, on main's mended RTL; slice through sign-off and release bars, top stopped in its ECO's repair session
     - slice +11.4 at sign-off; top -9.3 at the final stage, +0.1 by the ECO's timer
     - 0.0
     - slice +8.5 at sign-off
     - 0
     - slice 0; top 7 left by the router at the east edge
     - slice SIGNOFF OPEN on its die-area goal, release bars FAIL on it alone; 14,736 um2; top's M7 reserved tracks 1,098 of 1,098 open at the power grid stage
     - `clean-d42c2fb <clean-d42c2fb.rst>`_
   * - ci-a581eef
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass, 1122 s, beside a flow run
     - 
     - 
     - 
     - 
     - 
     - slice mutants 27 of 30 and 18 of 20, top 28 of 30 and 18 of 20
     - `ci-a581eef <ci-a581eef.rst>`_
   * - ci-739001b
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass, 1314 s, beside a flow run
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci-a581eef <ci-a581eef.rst>`_
   * - layout-ef432c7
     - both
     - ``make signoff`` at ef432c7 and 46f7372 in run clean-d42c2fb's build folder, on main's mended RTL; slice stood and was signed off again with its release bars; top laid out again from its power grid stage, stopped in its ECO's repair session
     - slice +11.4 at sign-off; top -22.6 at the final stage, +15.2 by the ECO's timer
     - 0.0
     - slice +8.5 at sign-off
     - 0
     - slice 0; top 0 after route and after the ECO's reroute
     - slice SIGNOFF OPEN on its die-area goal, release bars FAIL on it alone; top 118,515 um2, no sign-off (its repair session stopped with DRT-1231 on two registers; sign-off's DRC on the final database found V7.M7.EN.1 markers at the M7 strap ends)
     - `layout-ef432c7 <layout-ef432c7.rst>`_
   * - ci-46f7372
     - both
     - ``bash .ci/run`` on a clean checkout: 11 of 11 steps pass, 2112 s, at low priority beside a flow run
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci-46f7372 <ci-46f7372.rst>`_
   * - layout-91ed02d
     - dqm
     - ECO, sign-off
     - 18.3
     - 0
     - 6.9
     - 0
     - 0 violations
     - 22,477 cells, 3,264 um2
     - `layout-91ed02d <layout-91ed02d.rst>`_
   * - layout-07d80ab
     - dqm
     - ECO, sign-off
     - -2.4
     - -2.4
     - 4.8
     - 0
     - 0 violations
     - 28,972 cells, 4,111 um2
     - `layout-07d80ab <layout-07d80ab.rst>`_
   * - ci-094c0b1
     - both
     - CI
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci-094c0b1 <ci-094c0b1.rst>`_
   * - ci-3793fbf
     - both
     - CI
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci-3793fbf <ci-3793fbf.rst>`_
   * - bench-wait-slots
     - ``dqm``
     - top bench lost-slot cases, ``scripts/wait_slots.sh``
     - 
     - 
     - 
     - 
     - 
     - fails: 6 of 24,000 slice windows short (worst 1,998 descriptors); a two-slot burst in one bank leaves 1,998 descriptors and 1,998 cells
     - `bench-wait-slots <bench-wait-slots.rst>`_
   * - bench-top-2
     - ``dqm``
     - bench and mutants under ``signoff``
     - 
     - 
     - 
     - 
     - 
     - a LOST whose queue's write waits at a full bank (``lost_in_flight``); mutants 28 of 30, 19 of 20
     - `bench-top-2 <bench-top-2.rst>`_
   * - bench-tags
     - both
     - benches, coverage and mutants under ``signoff``
     - 
     - 
     - 
     - 
     - 
     - a packet turned away by a live queue carries the queue's tag (slice ``limits``, top ``pool``); mutants slice 27 of 30, 18 of 20, top 28 of 30, 19 of 20
     - `bench-tags <bench-tags.rst>`_
   * - top-t1
     - dqm
     - placement
     - -141.7
     - -5930.9
     - 
     - 
     - 
     - 25,924 cells, 3,745 um2
     - `layout-f64aa30 <layout-f64aa30.rst>`_
   * - top-t2
     - dqm
     - placement
     - -44.3
     - -852.0
     - 
     - 
     - 
     - 26,169 cells, 3,746 um2
     - `layout-f64aa30 <layout-f64aa30.rst>`_
   * - top-t3
     - dqm
     - placement
     - -59.6
     - -9104.8
     - 
     - 
     - 
     - 
     - `layout-f64aa30 <layout-f64aa30.rst>`_
   * - ci-f64aa30
     - both
     - CI
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci-f64aa30 <ci-f64aa30.rst>`_
   * - ci-736870f
     - both
     - CI
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci-736870f <ci-736870f.rst>`_
   * - layout-f64aa30
     - dqm_slice
     - ECO, sign-off
     - 11.4
     - 0.0
     - 8.5
     - 0
     - 0 violations
     - as clean-d42c2fb
     - `layout-f64aa30 <layout-f64aa30.rst>`_
   * - layout-f64aa30
     - dqm
     - ECO close-out, sign-off
     - 1.8
     - 0.0
     - 7.2
     - 0
     - 15,941 M2 min-area markers (patches dropped)
     - 22,749 synthesized, 4,159 um2
     - `layout-f64aa30 <layout-f64aa30.rst>`_
   * - wait-mend
     - ``dqm``
     - top bench lost-slot cases, crossbar unit bench, bench, coverage and mutants under ``signoff``
     - 
     - 
     - 
     - 
     - 
     - passes: 48,000 slice windows of ``wait_slots`` at seeds 1 to 200, none short, and ``wait_burst`` and ``wait_chase``; crossbar 21,690 generic cells against 15,469
     - `wait-mend <wait-mend.rst>`_
   * - ci-2921f57
     - both
     - CI
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci-2921f57 <ci-2921f57.rst>`_
   * - layout-5fee292
     - dqm_slice
     - ECO, sign-off
     - 11.4
     - 0.0
     - 8.5
     - 0
     - 0 violations
     - as clean-d42c2fb
     - `layout-5fee292 <layout-5fee292.rst>`_
   * - layout-5fee292
     - dqm
     - ECO, four sign-off checks (clocks fails on five leaf edges at TT)
     - 11.5
     - 0.0
     - 4.0
     - 0
     - 0 violations after the ECO's detailed route
     - 25,773 cells placed, 3,706.7 um2
     - `layout-5fee292 <layout-5fee292.rst>`_
   * - layout-2921f57
     - dqm
     - tree stage
     - -92.2
     - -20959.3
     - 
     - 
     - 
     - 33,282 cells placed, 4,631.0 um2
     - `layout-2921f57 <layout-2921f57.rst>`_
   * - top-w2
     - dqm
     - tree stage (placement -132.4 ps)
     - -101.7
     - -58275.8
     - 
     - 
     - 
     - 32,328 cells placed, 4,524.1 um2
     - `layout-2921f57 <layout-2921f57.rst>`_
   * - ci-5f4b4d3
     - both
     - CI
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci-5f4b4d3 <ci-5f4b4d3.rst>`_
   * - top-c1
     - dqm
     - tree stage (placement +1.8 ps, 0 endpoints)
     - -63.6
     - -107.4
     - 
     - 
     - 
     - 32,923 cells placed, 4,546.6 um2
     - `xbar-timing <xbar-timing.rst>`_
   * - top-c2
     - dqm
     - tree stage, bank leads
     - -24.1
     - -62.0
     - 
     - 
     - 
     - as top-c1
     - `xbar-timing <xbar-timing.rst>`_
   * - top-c6
     - dqm
     - tree stage, bank leads, take-back, tap buffers
     - -0.7
     - -0.7
     - 
     - 
     - 
     - as top-c1
     - `xbar-timing <xbar-timing.rst>`_
   * - ci-95cfe15
     - both
     - CI, 12 of 12, 1725 s beside a tree stage and a slice trial
     - 
     - 
     - 
     - 
     - 
     - 
     - `xbar-timing <xbar-timing.rst>`_
   * - layout-6ce2f39
     - dqm
     - ECO first session, four sign-off checks (slack fails one hold endpoint by 7.4 ps); close-out session stopped in its reroute
     - 11.4
     - 0.0
     - -7.4
     - 0
     - 0 violations after the ECO's detailed route
     - 29,416 cells synthesized, 32,923 placed, 4,546.6 um2
     - `layout-6ce2f39 <layout-6ce2f39.rst>`_
