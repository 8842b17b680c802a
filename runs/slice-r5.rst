slice-r5: the slice on the RTL after the first full pass, routed and signed off OPEN
====================================================================================

The slice from synthesis to its final database on the RTL of commit 6d6717a: wake-up registers for the root gate (051307d), SRAM clocks gated in their wrappers (29c9c75), the seeded hash (87e6785), ``STASH_DEPTH`` 32 (03f6639) and a ``LOST`` that waits for its queue's link writes (b559382).
Synthesis to the route stage ran by ``make THREADS=8 route-dqm_slice``; the route stage was started again once, after design repair stopped on RSZ-3006 at a clock gate's enable (fixed in eaf8a0d).
Its OpenROAD session wrote ``5_route.odb`` with no router violation and then exited non-zero, so ``make`` kept no stage hash, and the final stage ran by hand (``LEVEL=dqm_slice openroad -threads 8 -exit flow/final.tcl``).
The run was signed off by ``signoff run signoff/dqm_slice.toml -j 8 -D stage=6_final --record``.

What changed in the flow since run slice-r4:

* The outline follows the cells at 52% of the free area: 131.544 x 111.840 um (14,712 um2) for 26,366 synthesized cells, against 13,310 um2 before and the goal of 13,380 um2 (pending row ``dqm_slice:goals:die_area_um2``).
* Tree cells with more than 40 ps of slew are upsized (90 cells, gates up to ICGx5), the wrapper gates are hung on the tree in place of their SRAM pins, and 31 tree nets above the leaf stage that span over 10 um get the tree's double-spacing rule before global routing.
* Design repair aims 20% below the Liberty slew limit.
* The link return data and error have an early bound of 120 ps in the functional mode.

.. list-table::
   :header-rows: 1

   * - item
     - slice-r4
     - slice-r5
   * - setup at SS
     - -73.1 ps on 380 endpoints, TNS -7.3 ns
     - -23.4 ps on 57 endpoints, TNS -0.38 ns, ``u_link_chase.forwarded`` to a context SRAM's ``wdata_in``
   * - hold, functional mode, SS / TT / FF
     - -14.8 / -16.7 / -24.5 ps on 8 to 36 endpoints
     - -35.7 / -22.4 / -16.8 ps on 1 or 2 endpoints, ``lnk_ret_id`` to ``u_link_chase.stage_id``
   * - hold, shift mode, SS
     - -14.8 ps
     - -46.9 ps on 12 endpoints, ``lnk_ret_data`` with an early bound of 0 in shift (given 120 ps in 5694316)
   * - port-register skew, clock slew at TT
     - 61.4 ps against 56.5; 81.9 ps on 15 pins
     - 42.3 ps; 46.4 ps, none over 60
   * - signal slew at SS
     - 40 pins over 320 ps
     - none, worst 303.9 ps
   * - skew (``scripts/check_skew.tcl``), SS / TT / FF
     - 97.0 / 74.1 / 62.5 ps
     - 70.2 / 59.6 / 54.1 ps
   * - IR drop, VDD
     - 0.466%
     - 0.453% against 0.75%
   * - power at TT, workload
     - 65.5 mW
     - 28.15 mW
   * - clock wire above the leaf stage on M5 and M6 (footprint rule)
     - 93.37%
     - 94.80%, 292.9 um elsewhere in 270 nets, the longest 25.3 um
   * - cells, utilisation, SLVT
     - 26,431, 53.9%, 0.90%
     - 30,716, 54.0%, 0.62%
   * - scan shift (``scripts/check_scan_shift.sh``)
     - 8 of 8 chains
     - 8 of 8 chains, longest 576 flops

Sign-off ended ``SIGNOFF FAIL dqm_slice (not signed off): 25 passed; failed: clocks, electrical; open: slack, goals``.
The two failures are pending rows for port-register skew, clock slew and signal slew under which nothing failed any more, and those rows were removed after the run.
drc, lvs, equivalence, the RTL proof, gatesim (24 of 24), coverage, mutants (27 of 30 and 18 of 20), crossings, IR drop and power passed.
The scan shift check first stopped in Icarus on an unknown ``ICGx5_ASAP7_75t_R``, and passed once the clock gate models covered x1 to x5 (c581237).

The setup misses are the link chase's forwarding path into the context SRAMs' write data, whose clocks the flow sets 40 ps ahead of the registers' mean on purpose.
The hold misses are the link return id, which comes from a register at the top and keeps an early bound of 0, into a register whose clock arrives late.
The ECO stage repairs both on sign-off's parasitics.
