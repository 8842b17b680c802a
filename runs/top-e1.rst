top-e1: the top's ECO, the hand-off
===================================

The ECO stage by hand at commit 0f057ed (``ECO_SIGNOFF=build/signoff/dqm-final LEVEL=dqm openroad -threads 4 -exit flow/eco.tcl``, detailed routing on 12 threads) on the final database of run top-r6, with sign-off's parasitics of that database (``signoff run signoff/dqm.toml --only parasitics``) and the slice abstract of run slice-e6.
It is the first run of the top's ECO stage.
The SLVT swap that the ECO stage now makes after its reroute (bd61125) was then applied to its database by hand with the slice abstract of run slice-e8, in a session that read the database and its extracted parasitics, swapped, and wrote the database, GDS (with the slice's GDS of slice-e8), netlist and parasitics again, as the stage itself does.

The port registers that run top-s5 found early got their delay buffers, then repair ran on sign-off's parasitics::

  eco: 2 port registers on clknet_3_1_0_clk_regs, 76.6 ps before the port registers' mean, behind 2 delay buffers
  eco: 2 port registers on clknet_3_0_0_clk_regs, 72.7 ps before the port registers' mean, behind 2 delay buffers
  eco: 1 port registers on clknet_3_4_0_clk_regs, 58.0 ps before the port registers' mean, behind 2 delay buffers
  repair_design: 74 buffers on 73 nets over the slew limit
  repair_timing -setup -setup_margin 15: WNS -19.2 -> +16.1 ps, 11 cells resized
  repair_timing -hold -hold_margin 10: 45 hold buffers
  eco: 136 cells added or resized

The reroute ended with 0 violations after 4,971 s on 12 threads, and the stage's own extraction read -11.3 ps at SS on one endpoint: ``u_reset_control.link_reset_n`` through the slice's ``rst_n`` to ``desc_ready`` arc (261 ps) and a BUFx2 driving 23.7 fF of wire to the west pin ``desc1_ready``.
That register was one of those delayed for port skew, by 70 ps, and the path had carried its margin of 15 ps only on estimates.
The swap, judged with the slice's new views, gave 9 cells on the paths within 10 ps of setup their SLVT cells::

  worst slack max 4.64   (before the swap, with the slice-e8 abstract)
  eco: 9 cells swapped to SLVT for setup, 0 taken back for hold
  worst slack max 11.37
  worst slack min 1.91

Sign-off of the database (``signoff run signoff/dqm.toml -j 8 -D stage=7_eco --record``), with the slice's hand-off views of run slice-e8::

  SIGNOFF FAIL dqm (not signed off): 26 passed; failed: clocks, electrical, faults; open: levels, goals;
    not applicable: frozen, antenna, record

.. list-table::
   :header-rows: 1

   * - item
     - top-s5 (top-r5's final database)
     - top-e1
   * - setup, worst of all modes and corners
     - +7.0 ps
     - +11.4 ps at SS (``u_slice1/lnk_ret_err``)
   * - hold
     - +0.9 ps
     - +1.9 ps at FF (scan input of ``u_reset_control.link_reset_n``)
   * - slew pins over 320 ps at SS
     - 9, worst 479.1 ps
     - 5, worst 390.1 ps
   * - port-register skew at SS
     - 58.7 ps on 3 registers
     - 74.8 ps on ``u_reset_control.sched_ready`` alone (56.6 ps at TT)
   * - IR drop
     - VSS 3.26% on one unfed row
     - VDD 1.65%, VSS 1.62%, worst over the slices
   * - slice LEF against the one the layout was made with
     - differs on M6
     - equal
   * - DRC, LVS, gate-level (24 of 24), equivalence, mutants (27 of 30, 18 of 20), coverage
     - pass
     - pass

What failed and why:

* Slew: three nets that cross a slice were buffered by the ECO's design repair with a BUFx2 on each side, about 180 um apart, and two output buffers stand 157 and 160 um from their BUFx2 drivers. The repair saw the nets that it had just made without parasitics (``EST-0027``), so it never sized those drivers for the wire. Row ``dqm:electrical:slew/*``.
* Port skew: ``sched_ready`` reaches ``desc_ready`` and ``cmd_ready`` only through the slices' arcs, behind other start points, so the ECO's search by the worst path to each port missed it. The search follows the netlist since dc31ea2 and finds it 86 ps early here; no ECO has run with it. Row ``dqm:clocks:port_skew/*``.

The hand-off views of the top were written from this database with ``flow/views.tcl``, one corner a session, by hand: the LEF shows the supply pins on M9 alone and leaves 885 of the 1,097 reserved M7 tracks open, 212 being under or beside a top strap.

The faults check failed on the project's own planted fault, a single-stage synchroniser in a command FIFO: its build wrote the synthesized netlist over ``6_final.odb`` while this run judged ``7_eco.odb``, so the crossings check in the copy never saw the fault.
The build now writes the database of the stage that the run judges, and ``signoff run --only faults`` on this database then passes (1 of 1).
Levels stays open because the slice's run is open on its die-area goal, and goals on the top's own.

The project's own checks on this database (``scripts/ci_steps.sh`` on the check lines of ``scripts/signoff_steps.txt``): X after reset (ready at cycle 282), scan shift on 40 of 40 chains, SLVT 1.79%, floorplan and idle power (3.8% of full load) pass; clock wire above the leaf stage 91.12% on M6 and M7 and skew across the block 144.5 ps at SS (119.6 at TT, 104.4 at FF) fail, both pending rows.
The skew check first read the slice's final-stage database with its ECO database's parasitics and was run again once it took the ECO database (922d687).

Flat timing of the whole block (``sta -exit scripts/check_flat_timing.tcl`` on sign-off's netlists and parasitics of this run and of run slice-e8, after the record, 569 s) fails at SS::

  mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
  func   SS          -48.9       -240.8       19.3          0.0
  func   TT          132.5          0.0        7.5          0.0
  func   FF          224.8          0.0        1.9          0.0
  shift  SS          624.3          0.0       32.3          0.0
  shift  TT          754.7          0.0       18.1          0.0
  shift  FF          823.8          0.0       10.6          0.0

The worst path leaves the link bank ``g_bank[5].u_link_ram.u_ram`` (clocked at 544.7 ps) and reaches ``u_slice0/u_link_chase.lnk_rd_addr[5]`` (clocked at 452.4 ps, early derate) through ``wire8949``, one of the ECO's BUFx2 drivers across a slice (114.9 ps), and the slice's input buffer, which takes 173.0 ps on that slew.
Sign-off, which reads the slice through its timing view, put the worst setup at +11.4 ps.
Both causes are the slew of the ECO's new nets and the early clock pin of ``u_slice0`` (38.4 ps before ``u_slice3``'s).

