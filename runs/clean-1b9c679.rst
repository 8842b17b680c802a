clean-1b9c679: make signoff from a clean checkout, on a new machine
==================================================================

``make signoff`` in a clean clone of the repository, under ``/var/cache``, with an empty build folder, on a machine whose build cache was empty.
The clone was made at commit 3aa3288 and brought forward by fast-forward to each of the commits below while the run went on, each before the first stage that reads a file it changed; so every stage's inputs are those of a clean checkout of 1b9c679, and make's content hashes show which stages each change reran.

* cd9f0d3, before the slice's route stage: detailed routing on 14 threads at both levels in the route and ECO stages (8 and 12 before).
* 444d2e8 and 87163fe: the ECO's SLVT swap takes paths to output ports within 25 ps. The first try (444d2e8) crashed the slice's ECO stage after its reroute, since its second path search freed the paths of the first; 87163fe gathers the cells of both searches before it swaps.
* 916c76f: the step runner runs the slice's sign-off beside the top's build, and the top's checks side by side; the ECO's sign-off extraction runs only for a final database that it has not judged.
* 1b9c679: the ECO stage writes its database, DEF, netlist and GDS before extraction, and applies the SLVT swap in a second session. The second try of the slice's ECO (87163fe) wrote them after ``extract_parasitics``, which dropped the router's patches, and sign-off then failed routing (6,803 M2 minimum-area faults among others), DRC and LVS, with every timing, power and function check passing. That try's recorded sign-off is not kept.

Slice
-----

Stage lines of the slice (the stage logs' summary lines)::

  place: 27050 cells and 3938 taps, 3903.5 um2 of cells, 48.5% of the area left free by macros and halos
  cts: clk worst setup slack 3.8 ps after repair, 0.04% SLVT
  groute: clk worst setup slack -223.2 ps; repaired: +0.5 ps
  route: 0 violations left by the detailed router; global route 83 s, repair 63 s, detailed route 2170 s (14 threads)
  final: clk worst setup slack -47.6 ps, TNS -6809.9 ps, 379 failing endpoints (the stage's own extraction)
  eco: 109 cells added or resized; repair_timing -setup -setup_margin 15: -47.6 -> +15.5 ps; 49 hold buffers
  eco: 31104 wires destroyed, routed again on their guides; 0 violations left by the detailed router
  eco: 160 cells swapped to SLVT for setup, 0 taken back for hold; clk worst setup slack 14.9 ps
  eco: 271 nets changed, 1807 s
  eco swap: 160 cells given their SLVT cells in build/dqm_slice/7_eco.odb

Sign-off of the ECO database (``make THREADS=4 signoff-dqm_slice``: views, then ``signoff run signoff/dqm_slice.toml -j 4 -D stage=7_eco --record``)::

  SIGNOFF OPEN dqm_slice (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - item
     - slice-e8
     - clean-1b9c679
   * - setup, worst of all modes and corners
     - +13.1 ps
     - +2.6 ps at SS (``lnk_ret_data[8]`` to ``u_link_chase.lnk_rd_addr[0]``)
   * - hold
     - +8.3 ps
     - +8.1 ps at FF
   * - clock skew, port skew, clock slew (sign-off)
     - 64.5, 45.3 ps, 37.0 ps
     - 65.7, 37.7 ps, 53.4 ps
   * - IR drop
     - 0.439%
     - 0.361%
   * - power at the bench's load, TT
     - 28.17 mW
     - 28.17 mW
   * - cells, SLVT share
     - 30,794, 0.83%
     - 30,547, 1.03%
   * - mutants caught
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Every check passes: DRC, LVS, equivalence, gate-level simulation (24 of 24), mutants, coverage, electrical, clocks, IR and power among them, and the run stays open on the die-area goal alone (14,712 um2 against 13,380).
No by-hand step was used: the output that run slice-e8 patched with ``flow/vt_patch.tcl`` (``lnk_rd_addr[12]``) passes here through the stage's own swap, and the worst output path is ``lnk_rd_addr[3]`` at +39.1 ps.

The slice's own checks (``checks-dqm_slice``): skew 70.6 ps at SS, 60.7 at TT, 55.2 at FF against 80; scan shift on 8 of 8 chains (4,605 flops, longest 576); X after reset, ready at cycle 273; SLVT 1.03%; floorplan pass.
Clock wire above the leaf stage lies 94.09% on M5 and M6 (354.4 um elsewhere in 210 nets, most in ``delaynet_21_clk``, 41.9 um), which fails as in every slice run (row ``dqm_slice_clock_layers``); no signal wire lies on a reserved M6 track.

Top
---

The top's stages ran on the slice's ECO views, beside the slice's sign-off (the step runner's background step). Its placement and tree stages had first run on the views of the second slice ECO try, whose timing views came out equal in content, so make kept them. Stage lines::

  place: 18697 cells and 16838 taps, 2830.2 um2 of cells; clk worst setup slack 0.3 ps
  cts: clk worst setup slack 0.0 ps after repair; 1.27% SLVT; tree 18 s, repair 77 s
  groute: clk worst setup slack -117.8 ps; repaired: +0.1 ps, 234 hold buffers
  route: 0 violations left by the detailed router; global route 137 s, repair 49 s, detailed route 1306 s (14 threads)
  final: clk worst setup slack -22.4 ps, TNS -83.1 ps, 12 failing endpoints; sched_clk +136.2 ps
  eco: u_slice0 clock pin at 168.3 ps at SS, 36.9 ps before the latest slice's, behind 1 delay buffers
  eco: 2694 registers of the top, mean arrival 526.6 ps at SS, 141 delayed
  eco: 22 port registers of clk, mean arrival 535.0 ps at SS (none more than 35 ps early after the block skew trims)
  eco: repair_design 87 buffers on 72 nets; repair_timing -setup: +16.6 ps, 49 cells resized (44 by Vt); 88 hold buffers
  eco: 22740 wires destroyed, routed again on their guides; 0 violations left by the detailed router
  eco: 3 cells swapped to SLVT for setup; clk worst setup slack 19.7 ps, sched_clk 126.0 ps; 1414 s
  eco swap: 3 cells given their SLVT cells in build/dqm/7_eco.odb

The make run's own sign-off of the top (``make THREADS=8 signoff-dqm``) ended ``SIGNOFF FAIL`` on two pending rows alone, ``dqm:electrical:slew/*`` and ``dqm:clocks:port_skew/*``, under which nothing failed any more. With the rows removed (5b9fe03), the same database was signed off again and recorded (``signoff run signoff/dqm.toml -j 8 -D stage=7_eco --record``, 17:44)::

  SIGNOFF OPEN dqm (not signed off): 29 passed; open: levels, goals;
    not applicable: frozen, antenna, record

.. list-table::
   :header-rows: 1

   * - item
     - top-e1
     - clean-1b9c679
   * - setup, worst of all modes and corners
     - +11.4 ps
     - +18.2 ps at SS (``desc1_valid`` to ``u_slice1/desc_valid``)
   * - hold
     - +1.9 ps at FF
     - +5.4 ps at FF (``g_lane[1].u_notify_fifo`` pointer synchroniser)
   * - slew pins over 320 ps at SS
     - 5, worst 390.1 ps
     - 0, worst 286.1 ps (``output6355/A``)
   * - port-register skew at SS
     - 74.8 ps (``sched_ready``)
     - 23.2 ps on clk, 15.5 ps on sched_clk
   * - clock skew, clock slew (sign-off)
     -
     - 47.5 ps, 39.6 ps at TT
   * - IR drop
     - VDD 1.65%, VSS 1.62%
     - 1.64%
   * - power at the bench's load, TT
     - 146.78 mW
     - 146.73 mW
   * - cells, SLVT share
     - 21,968, 1.79%
     - 21,959, 1.76%
   * - DRC, LVS, gate-level (24 of 24), equivalence, mutants (27 of 30, 18 of 20), coverage, faults
     - pass, faults failed
     - pass

Levels stays open because the slice's run is open on its die-area goal, and goals on the top's own (118,193 um2 against 108,600).

The project's checks, side by side after the sign-off step: X after reset (ready at cycle 282), scan shift on 40 of 40 chains (21,789 flops), SLVT 1.76%, floorplan, idle power (3.8% of full load: 1.369 of 35.974 mW of standard-cell power) pass, and skew across the block passes for the first time: 91.9 ps at SS, 82.9 at TT and 77.5 at FF against 100 (clk registers at 500.4 to 592.2 ps at SS; 144.5 ps in run top-e1).
Clock wire above the leaf stage lies 91.34% on M6 and M7 (478.8 um elsewhere in 324 nets), which fails (row ``dqm_clock_layers``); no signal wire lies on a reserved M7 track.

Flat timing of the whole block (``sta -exit scripts/check_flat_timing.tcl`` on the netlists and parasitics of both sign-off runs) fails at SS, 223 s::

  mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
  func   SS          -49.9       -698.1       11.7          0.0
  func   TT          136.5          0.0        8.7          0.0
  func   FF          233.4          0.0        5.4          0.0
  shift  SS          684.0          0.0       31.0          0.0
  shift  TT          781.8          0.0       17.3          0.0
  shift  FF          833.5          0.0        9.3          0.0

A by-hand OpenSTA session with the check's set-up at func SS (``report_checks`` with slews) read the failing endpoints: 40 or more, all inside the slices, and three kinds of path.

* ``desc1_valid`` into the clock gate ``u_slice1/_46643_`` (-49.9 ps; ``u_slice3``'s -30.6 ps): the top's BUFx12f ``wire9046`` drives the long wire to ``u_slice1``, whose pin sees 154 ps of slew, and the slice's input buffer ``input4634`` (BUFx2, 21.3 fF, 177 ps out) and an AND2x2 take 116 and 79 ps. Sign-off through the slice's view put the same path at +18.2 ps: the view's setup arcs are scalars, written with no driving cell and so with no input slew, and the slew of the top's wires at the slice pins never reaches them.
* ``desc1_data[60]`` into ``u_slice1/u_enqueue.arrival_config`` (-33.6 ps): 131 ps of wire delay across the top to a slice pin, then three hold buffers that the slice's hold repair put on that input, whose early bound is 0 (120 ps together).
* ``u_reset_control.link_reset_n`` into ``u_free_pool.free_map`` of ``u_slice0`` and ``u_slice2`` (-7 to -19 ps): the slice's reset fan-out of five buffer stages with 36 to 70 loads each and 136 to 157 ps of slew.

So the top's sign-off through the views is about 68 ps more hopeful than flat timing on the slices' input paths; no change was made for it in this run.

Two by-hand sessions of the abstract stage's code on the slice's ECO database at SS, each writing a view to a scratch file, then measured how the view leaves out what flat timing sees:

* with ``set_input_transition 150`` on every input but the clock, the setup arc of ``desc_valid`` grows from 68.7 to 106.4 ps and that of ``rst_n`` from 401.0 to 438.7 ps (+38 ps each);
* with the SDC's timing derates removed, both arcs are equal to the digit, so ``write_timing_model`` leaves the 5% derate of the slice's own cells and wires out of every arc, about 20 ps on these paths.

Together these account for about 58 of the 68 ps between sign-off through the views and flat timing on the worst path.
