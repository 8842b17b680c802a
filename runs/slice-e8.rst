slice-e8: the slice's ECO with setup margin and SLVT swaps, the hand-off
=======================================================================

The ECO stage by hand at commit 0f057ed (``ECO_SIGNOFF=build/signoff/dqm_slice-final LEVEL=dqm_slice openroad -threads 8 -exit flow/eco.tcl``) on the final database of run slice-r6, with the 400 ps budget on ``lnk_ret_valid`` and ``lnk_ret_id`` (85daee6).
It repeats run slice-e7 up to the reroute, which routes every signal wire at once, as run slice-e6 did.
The SLVT swap that the ECO stage now makes after its reroute (bd61125) was then applied to its database by hand, in a session that read the database and its extracted parasitics, swapped, and wrote the database, GDS, netlist and parasitics again, as the stage itself does.

Before routing, on sign-off's parasitics of slice-r6::

  repair_design: 13 buffers on 16 nets
  repair_timing -setup -setup_margin 15: WNS -43.8 -> +15.6 ps, 56 cells resized (45 by Vt), 2 cloned
  repair_timing -hold -hold_margin 10: 84 hold buffers, WNS -28.1 -> +10.0 ps
  eco: 149 cells added or resized

After the reroute (0 violations, 6,716 s of detailed routing on 8 threads beside the top's ECO on 12) the stage's own extraction read -13.9 ps at SS on 3 endpoints and +8.3 ps of hold, so the reroute took up to 30 ps from the repaired paths.
The swap then gave 36 cells on the paths within 10 ps of setup their SLVT cells::

  eco: 36 cells swapped to SLVT for setup, 0 taken back for hold
  worst slack max 11.68
  worst slack min 8.25

Sign-off of that database (``signoff run signoff/dqm_slice.toml -j 6 -D stage=7_eco``) failed on one output alone, ``lnk_rd_addr[12]`` at -1.8 ps against its 740 ps budget, with every internal path met (and on the three slack rows of run slice-e6 in ``signoff/pending``, which no longer failed and were removed).
The ECO's own timer had placed that path 14 ps better, since it picks another register at the mean clock arrival as the budgets' reference than sign-off does.
``flow/vt_patch.tcl`` (by hand, ``ENDPOINTS='lnk_rd_addr[12] lnk_rd_addr[2] lnk_rd_addr[3]'``, the three outputs within 11 ps at sign-off) gave the inverter and the two buffers after each of those registers their SLVT cells::

  vt patch: _32988_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL for lnk_rd_addr[12]
  vt patch: 9 cells swapped

Sign-off of the patched database, recorded (``--record``)::

  SIGNOFF OPEN dqm_slice (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - item
     - slice-e6
     - slice-e8
   * - setup at SS, worst of all modes and corners
     - -5.4 ps, and -4.9 ps at ``lnk_rd_addr[10]``
     - +13.1 ps
   * - hold
     - -2.2 ps at SS
     - +8.3 ps
   * - clock skew, port skew, clock slew (sign-off)
     - 62.7, 43.9 ps, 35.7 ps
     - 64.5, 45.3 ps, 37.0 ps
   * - IR drop
     - 0.435%
     - 0.439%
   * - power at the bench's load, TT
     - 28.16 mW
     - 28.17 mW
   * - cells, SLVT share
     - 30,793, 0.61%
     - 30,794, 0.83%

Every check passes: DRC, LVS, equivalence, gate-level simulation (24 of 24), mutants, coverage, electrical, clocks, IR and power among them.
The run stays open on the die-area goal alone (14,712 um2 against 13,380, pending row ``dqm_slice:goals:die_area_um2``).
The project's own checks on the same database: skew 69.5 ps at SS (58.8 at TT, 53.3 at FF) against 80, scan shift on 8 of 8 chains, X after reset (ready at cycle 273), SLVT 0.83%, utilisation 54.1% pass; clock wire above the leaf stage on M5 and M6 93.34% fails (pending row ``dqm_slice_clock_layers``).
The hand-off views and the abstract were written again from this database; its LEF equals the one that the top of run top-r6 was built on.
