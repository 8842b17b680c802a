slice-e3: the ECO stage routed through
======================================

``make THREADS=8 eco-dqm_slice ECO_SIGNOFF=build/signoff/dqm_slice-final`` at commit 1e2eb6c, on the final database of run slice-r4 and the parasitics that sign-off extracted from it.
The repair is that of slice-e1 and slice-e2 (13 slew buffers, 94 resized cells, 319 hold buffers, 4 leaf gates moved up and 25 registers moved to a nearer leaf buffer, 424 cells in all).
After slice-e2 stopped on DRT-1231, the stage now destroys every signal wire and routes the whole slice again on the guides that the nets keep::

  eco: 26754 wires destroyed, routed again on their guides

The detailed router's passes left 8,961, 1,420, 1,072, 36 and 11 violations, and then none, with an empty DRC report.
The stage took 3,170 s, most of it in the detailed router on eight threads while sign-off of the top shared the machine.
Its own timer, on its extracted parasitics, reads::

  eco: clk worst setup slack -50.1 ps, TNS -1401.6 ps, 115 failing endpoints
  worst slack min -23.66

where the same timer read -102.0 ps and -8,230.6 ps on the final database.

``signoff run signoff/dqm_slice.toml -j 12 -D stage=7_eco --out build/signoff/dqm_slice-eco`` (not recorded) judged the ECO database in both modes:

.. list-table::
   :header-rows: 1

   * - item
     - final database (slice-r4)
     - ECO database (slice-e3)
   * - setup at SS
     - -73.1 ps on 380 endpoints, -7.3 ns in all
     - -54.1 ps on 116 endpoints, -1.46 ns in all, worst ``lnk_ret_data[10]`` to ``u_link_chase.stage_cell[10]``
   * - hold at SS, TT and FF
     - -14.8, -16.7 and -24.5 ps on 8 to 36 endpoints
     - -5.6, -14.6 and -23.7 ps on 2 to 5 endpoints, the same link returns
   * - port-register skew at SS
     - 61.4 ps against 56.5 ps
     - met
   * - clock slew at TT
     - 81.9 ps on 15 pins
     - 73.4 ps on 1 pin (``u_link_chase.stage_cell[4]``)
   * - signal slew at SS
     - 40 pins, worst 368.8 ps
     - 22 pins, worst 372.1 ps
   * - skew (``scripts/check_skew.tcl``)
     - 97.0, 74.1 and 62.5 ps
     - 97.8, 78.3 and 67.4 ps
   * - clock wire above the leaf stage on M5 and M6
     - 94.24%
     - 93.45%
   * - drc, lvs, equiv, rtl, gatesim, ir, power, mutants
     - pass
     - pass

The run ends ``SIGNOFF FAIL dqm_slice (not signed off): 27 passed; failed: clocks; open: slack, electrical``, and the one failure is the pending row for port-register skew, which now matches nothing.
The hold buffers on the link returns moved the worst setup path there, so those registers need a clock between what setup and hold allow, not more buffers.
The trim of late gated branches did not lower the spread once the whole slice was routed again.

The top was routed and judged on the final slice database (runs top-r2 and top-r3), so the ECO database is not yet the slice's hand-off: its views, the top's merge and the top's run on it are the next step.
