top-s5: sign-off of the routed top of run top-r5
================================================

``signoff run signoff/dqm.toml -j 7 -D stage=6_final --out build/signoff/dqm-r5`` on the final database of run top-r5 (commit 6958c01), not recorded.
The slice views that it read are the hand-off views written from the slice's ECO database of run slice-e6; the top itself was built on the abstract of run slice-r6's final stage.
It is the first sign-off of the top on the RTL after the first full pass.

Verdict::

  SIGNOFF FAIL dqm (not signed off): 24 passed; failed: macros, slack, clocks, electrical, record;
    open: ir, levels, goals; not applicable: frozen, antenna

What it found:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup +7.0 ps and hold +0.9 ps, every mode and corner met; fails only because four pending rows of the first full pass (setup, hold in both modes) no longer fail
     - the precedence-matrix arbiter, the 740 ps link request budget and the slices clocked with the top (runs top-g5, top-g6, top-r5)
   * - electrical
     - 9 pins over the 320 ps slew limit at SS (worst ``wire8589/A``, 479.1 ps), 6 at TT and FF; every port has its buffer, so the row for unbuffered ports fails as no longer failing
     - long wires left after repair at global route; the top's ECO stage had not run
   * - clocks
     - port-register skew 58.7 ps at SS against 56.5 ps (5% of the period), on 3 of 32 registers; the rest passes
     - the reset control's registers (``u_reset_control.sched_ready`` at 436.2 ps against a mean of 494.9 ps), about 60 ps before the other port registers
   * - macros
     - the slice's LEF differs from the one that the top was made with, in the M6 obstructions
     - the abstract that the top's flow reads left every reserved M6 track open, where the hand-off LEF keeps the 63 tracks under the slice's supply straps covered
   * - ir
     - VDD within its 2.25%; VSS 3.26% (22.8 mV) at ``slice_clkbuf_1`` (195.696, 304.56)
     - one row below the north slices: pdngen ended the M5 straps 0.27 um short of its VSS rail at the slices' halo, so the rail was fed only at the die edges and the channel, 139 um apart, and its 427 cells read 22.8 mV where every other row read under 12 mV
   * - drc, lvs, equiv, gatesim, bench, mutants, coverage, routing, power, crossings
     - pass
     - power at the bench's load 146.69 mW (295.69 mW in run top-r2)
   * - levels, goals
     - open: the slice's run says FAIL (run slice-e6); die area 118,193 um2 against the goal of 108,600
     - pending rows

Changes that followed, for the next top run (top-r6): the abstract now writes its LEF with the same code as the hand-off views, the top's power grid stage cuts every stretch of a row whose rail has more than 40 um between its M2 feeds (here only that row below the north slices), and the top's ECO stage delays the port registers that arrive more than 35 ps before the port registers' mean and repairs slew on sign-off's parasitics.
