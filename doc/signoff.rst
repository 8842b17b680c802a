Project sign-off checks
=======================

Both levels of the queue manager, ``dqm_slice`` and ``dqm``, are judged by the ``signoff`` command.
Six targets lie outside what it measures, and we check them with short scripts of our own in ``scripts/``.
Each prints one ``PASS`` or ``FAIL`` line with its figure and exits non-zero on a miss.
A check that cannot run (a missing tool, file or report line, a crash or a time-out) prints ``FAIL`` with the reason.
Work files go to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - input
     - command
   * - X after reset
     - no control output unknown after reset
     - ``build/LEVEL/1_synth.v`` or a later netlist
     - ``scripts/check_x_after_reset.sh LEVEL [NETLIST]``
   * - scan shift
     - every chain shifts a pattern through, with the length and inversions traced from the netlist
     - ``build/LEVEL/3_place.odb`` or later
     - ``scripts/check_scan_shift.sh LEVEL [DATABASE]``
   * - routing rules
     - 100% of clock wire above the leaf stage on M5 and M6 (slice) or M6 and M7 (top), no signal wire on reserved tracks, every reserved M7 track open at the top and 66 reserved M6 tracks in the slice
     - a routed database
     - ``openroad -python scripts/check_routing_rules.py LEVEL DATABASE``
   * - skew
     - 80 ps in the slice, 100 ps across the block, at every corner
     - ``4_cts.odb`` or later
     - ``LEVEL=... openroad -exit scripts/check_skew.tcl``
   * - idle power
     - idle standard-cell power at most 15% of full load
     - final netlists of both levels
     - ``python3 scripts/check_idle_power.py``
   * - flat timing
     - setup and hold met at SS, TT and FF in ``func`` and ``shift``
     - final netlists and SPEF of both levels
     - ``sta -exit scripts/check_flat_timing.tcl``

LEVEL is ``dqm_slice`` or ``dqm``.
Inputs other than the defaults are given by argument or environment variable, as described below.

X after reset
-------------

The level's netlist runs in Icarus (``iverilog -g2012``) with the kit's cell models, where every register and latch starts unknown.
The resets follow the interface specification.
In the slice, ``rst_n`` is held low for 16 cycles, then ``sched_ready`` rises 8 cycles later.
At the top, ``rst_n`` and ``sched_rst_n`` are asserted together from the start with both clocks running, and released after 20 cycles.
From the release on, each control output is sampled on every falling edge of its own clock until 200 cycles after the level reports ready, and must never be X or Z.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
     - ready when
   * - ``dqm_slice``
     - ``slice_ready``, ``desc_ready``, ``deq_valid``, ``deq_code``, ``cmd_ready``, ``ntf_valid``, ``lnk_wr_valid``, ``lnk_rd_valid``, ``lnk_rd_id``
     - ``slice_ready`` and ``desc_ready`` high
   * - ``dqm``
     - ``desc*_ready``, ``deq*_valid``, ``deq*_code``, ``deq_ecc_count``, ``sch_cmd*_ready``, ``sch_ntf*_valid``, ``sch_core_ready``
     - ``sch_core_ready`` high, and then each command lane takes one command (tag 0), because an idle lane raises ``sch_cmd*_ready`` only for an offered command

Data outputs are qualified by a valid and may stay unknown.
``scan_out`` is left out because a chain holds unreset flops.
A level that never becomes ready within 1,000 cycles fails too.

The kit ships Verilog models for its RVT cells only.
The script therefore simulates a run-time copy of each netlist in which every LVT and SLVT cell is renamed to its RVT twin, which has the same function.
Icarus cannot read the initial block in ``tb/dqm_link_fault_pkg.sv``, so the top runs with a run-time copy of that package without it.
The link bank model then reads its fault arrays as unknown, which it treats as not armed.
At the top, the slices are their netlists by default (``SLICE_NETLIST``, else ``build/dqm_slice/1_synth.v``), or their RTL with ``SLICES=rtl``.

Scan shift
----------

The database is written out with ``write_verilog``, and ``scripts/scan_chains.py`` traces every chain from ``scan_in[N]`` through the ``SI`` pins of the scan flops to ``scan_out[N]``, through buffers and inverters and, at the top, through the slices.
It gives each chain's length and its count of inversions (one at every ``SDFH`` flop, whose only output is ``QN``, and one at every inverter).
A chain that breaks, branches, loops or ends on another port fails, as does a scan flop on no chain.

Icarus then shifts a fixed pseudo-random pattern into every ``scan_in`` at 100 MHz, with ``scan_en`` and ``test_mode`` held at 1 and both clocks on one edge.
After each chain's length, its next 128 outputs must equal the bits shifted in, inverted when the chain has an odd count of inversions.
A chain whose length is wrong by one flop shows about half of those bits wrong.
At the top, the slices are the netlist of ``SLICE_DESIGN`` (default ``build/dqm_slice/3_place.odb``).

Routing rules
-------------

The clock network is traced in the routed database from ``clk`` (and ``sched_clk`` at the top) through buffers, inverters, clock gates and other logic.
A net that drives a clock pin of a register or an SRAM is at the leaf stage, and every other net of the network lies above it.
At the top, a slice's clock pin ends the trace without making its net a leaf, since the slice's registers lie behind it.
We sum the routed wire of the nets above the leaf stage by layer.
Wire that lies inside the placement box of a cell with a pin on the net is pin access, because every cell pin is on M1.
It is printed on its own line, by layer, and left out of the share.
A segment that crosses the box edge counts from the edge on.
Vias have no length, so a via stack counts only through the wire legs between its vias that lie outside the box.
``tests/cases/routing_rules_bad_inputs.sh LEVEL DATABASE`` copies a tree net's longest run onto M4 and a signal run onto a reserved track, and fails unless the check fails on each and names the net.
It also copies the longest supply strap of the reserved layer at minimum width onto reserved tracks, one at the top and every one in the slice, and fails unless the check fails with fewer tracks open.

The rule script (``flow/rules.tcl``) reserves every fourth track of the reserved layer (M6 in the slice, M7 at the top), counted from the first track of that layer's grid.
The check takes the track grid from the database and counts every wire and via box of any net, supply included, that comes closer to a minimum-width wire on a reserved track than the layer's spacing for the wider of the two.
Signal wire on a reserved track fails.
Every reserved M7 track of the top must stay open, because chip buses take them.
In the slice at least 66 reserved M6 tracks must stay open, the most that the top routes over one slice, and the slice's supply pins may take the rest.

Skew
----

Skew is the spread of the late rising clock arrival over the clock pins of a clock's registers, with the SDC's derates, in a flat analysis with propagated clocks.
It is reported for each clock at each corner.
SRAM clock pins are printed apart and not counted, because the plan clocks the SRAMs a little early on purpose.
For the slice the script reads ``DESIGN``.
For the block it reads the top's ``DESIGN`` and the slice's ``SLICE_DESIGN``, links them flat and reads the slice's parasitics once for each of ``u_slice0`` to ``u_slice3``.
Each defaults to the latest of ``6_final.odb``, ``5_route.odb`` and ``4_cts.odb`` of its level.
``PARASITICS`` and ``SLICE_PARASITICS`` name folders of extracted ``SS.spef``, ``TT.spef`` and ``FF.spef``.
Without them, parasitics are estimated from placement with the platform's layer RC, and the output says so.

Idle power
----------

The top testbench's ``+test=workload`` run prints the load and idle windows (``load_start_ns`` to ``load_end_ns``, ``idle_start_ns`` to ``idle_end_ns``).
We run it in Verilator on the netlists of both levels, once to read those figures and once for each window with a VCD.
``tests/idle_power_tb.sv`` wraps the testbench, starts the VCD at the first time that it is given and ends the run at the second.
The testbench's real variables are dropped from the VCD, because OpenROAD's reader stops on some of their identifier codes.
OpenROAD reads each VCD with ``read_vcd`` at TT and reports standard-cell power, which is the total less the macro and pad groups.
The check compares the idle figure with the load figure.

We simulate the netlist rather than the RTL, because the netlist's names are the ones that ``read_vcd`` must find, and because clock gates and every always-on clock buffer only exist there.
On the final netlist every clock buffer of the tree counts, as the specification requires.
Cells are modelled from their RVT Liberty functions by Yosys, with hand-written models of the clock gates in ``tests/clock_gates.sv``.
The flops start at 1.
From 0, the netlist drives ``deq0_valid`` high in the first cycle, before the registered reset reaches the slices, and the testbench stops the run.
Defaults are signoff's ``build/signoff/dqm/layout/final.v`` and ``build/signoff/dqm_slice/layout/final.v``, and ``--spef`` and ``--slice-spef`` add the TT parasitics.
Clocks are propagated only with parasitics.

Flat timing
-----------

``sta`` reads both levels' final netlists from signoff (``build/signoff/NAME/layout/final.v``), links ``dqm``, reads the top's SPEF and the slice's SPEF once for each of ``u_slice0`` to ``u_slice3``, and reads ``constraints/dqm.sdc`` with propagated clocks.
Each mode and corner runs in a session of its own, as sign-off does, and the script prints setup and hold WNS and TNS for each.
``TOP_NETLIST``, ``SLICE_NETLIST``, ``TOP_PARASITICS`` and ``SLICE_PARASITICS`` override the inputs.
``NO_PARASITICS=1`` runs without SPEF and with ideal clocks, for a trial on netlists that have no layout yet, and the verdict line says so.

Faults
------

Each level's configuration lists one fault of its own for the ``faults`` check of ``signoff``, which plants it in a copy of the project and expects the named item to fail.
Both faults judge a netlist check, so their build stands the synthesized netlist in for the final database.
``tests/cases/netlist_db.tcl`` links ``build/LEVEL/1_synth.v`` and writes it to the path in ``NETLIST_DB``, since structure and crossings read no placement.

.. list-table::
   :header-rows: 1

   * - level
     - fault
     - caught by
   * - ``dqm_slice``
     - the netlist before scan stitching, whose ``scan_out`` pins are tied low
     - ``structure:constant_output``
   * - ``dqm``
     - ``tests/cases/single_stage_sync.patch``, which leaves every ``dqm_sync`` one flop deep
     - ``crossings:synchroniser/*u_command_fifo.write_gray*``

A fault passes only where the clean copy passes the named item, so both need the level's final database.

What was run
------------

The table below is the first run of each check, made before either level had been through clock tree synthesis or routing in the flow.
Each check was then run on the nearest input that existed, and each was seen to fail on a bad input made for it in ``build/checks/``.
Their runs on the routed databases of both levels are recorded in runs slice-r3, slice-r4 and top-r2, and on the slice's RTL after the first full pass in run slice-r5 (routing rules, skew, scan shift, SLVT and utilisation; flat timing, idle power and the top's checks were not run on that RTL).
The placed databases were taken from a trial run of the flow through scan stitching and placement.
The clock trees were built on those with OpenROAD's stock ``clock_tree_synthesis`` for this test alone.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - X after reset, slice
     - ``1_synth.v``
     - PASS, 0 of 9 outputs unknown, ready at cycle 273, 7 s
   * - X after reset, top
     - ``1_synth.v`` of both levels
     - PASS, 0 of 7 outputs unknown, ready at cycle 282, 31 s (7 s with RTL slices)
   * - X after reset, bad
     - slice netlist whose ``deq_valid`` flop lost its reset
     - FAIL, 3 of 9 unknown (``desc_ready``, ``deq_valid``, ``cmd_ready``)
   * - X after reset, bad
     - top netlist whose ``core_ready_sched`` flop lost its reset
     - FAIL, ``sch_core_ready`` unknown and never ready
   * - scan shift, slice
     - placed and stitched slice
     - PASS, 8 of 8 chains, 3,414 flops, longest 427, 46 s
   * - scan shift, top
     - placed and stitched top with that slice
     - PASS, 40 of 40 chains, 16,861 flops, longest 427, 239 s
   * - scan shift, bad
     - one flop's ``SE`` tied low
     - FAIL, chain 3 gives 128 of 128 bits wrong
   * - scan shift, bad
     - one ``SI`` tied low
     - FAIL, chain 5 not traced, 426 flops on no chain
   * - routing rules
     - ``dqm_link_queue`` (484 cells) routed with ``flow/rules.tcl`` as a slice
     - FAIL, clock 89.0% on M5 and M6, reserved M6 tracks clean
   * - routing rules, bad
     - same, clock layers set to M2 to M4
     - FAIL, clock 0.1% on M5 and M6
   * - routing rules, bad
     - same, reserved-track obstructions removed
     - FAIL, 7.6 um and 5 via boxes on reserved M6 tracks
   * - skew, slice
     - stock tree on the placed slice, estimated parasitics
     - FAIL, 165.1 ps (SS), 123.3 ps (TT), 104.0 ps (FF)
   * - skew, block
     - stock trees on the placed top and slice, flat
     - FAIL, 8.8 ns at SS
   * - idle power
     - ``1_synth.v`` of both levels, no parasitics
     - PASS, 3.9% (0.605 mW idle, 15.54 mW load), 503 s
   * - idle power, bad
     - ``1_synth.v`` of an earlier synthesis with the root clock gates held open
     - FAIL, 24.1%
   * - flat timing
     - ``1_synth.v`` of both levels, no parasitics, ideal clocks
     - FAIL, setup met, hold WNS -14.5 ps (func, SS) to -26.5 ps (shift, SS), 110 s

Notes on these runs:

* In the routed test design, five short clock nets between neighbouring tree buffers and clock gates were routed on M2 to M4, 5.5 um of 50.3 um, although ``set_routing_layers -clock M5-M6`` was in force.
  The global router gives the gcell of every pin guides on M1 to M4 for pin access.
  Where two pins of a net lie in neighbouring gcells, the detailed router joins them inside those guides and never climbs to M5.
  The flow must keep those nets off the lower layers by other means before the clock figure can reach 100%.
* The stock tree leaves the slice's ungated registers well ahead of its gated ones, which is the 165 ps above.
  The top's trial tree balanced itself against a slice abstract written before any tree, and added some 400 delay buffers, which is the 8.8 ns.
  Neither is the flow's tree, and both figures only show that the check measures what it should.
* The flat timing trial has no hold buffers and no clock tree, so its hold misses are expected.
* The idle figure on synthesized netlists has no clock tree, and will rise once the always-on tree buffers are counted.
  It is an estimate, as are all power figures that rest on the typical-only SRAM views.
* Holding the root clock gates open keeps the function, which the workload run confirms, but leaves every register and SRAM behind them clocked while idle.
  Holding every gate open does not, because the leaf gates stand for register enables, so that input stops the testbench and cannot serve as a bad case.

The scan shift check now simulates registers that switch 10 ps after the clock edge, because with the kit's zero-delay models 3 of the routed top's 40 chains came out shifted by a bit behind its deeper tree branches (run top-r2).
With those models the slice netlist with one ``SE`` tied low still fails, with 7 of 8 chains correct.
