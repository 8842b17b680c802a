slice-r6: the slice with the 740 ps link request budget
=======================================================

The slice from its tree stage to its final database at commit 67a49fd, on the placement of run slice-r5 (commit 6d6717a's RTL), with the link requests held to 740 ps outside the slice in place of 560.
``make THREADS=8 final-dqm_slice`` ran the tree and route stages; the route session wrote ``5_route.odb`` with no router violation and then ended non-zero, as in slice-r5, so ``make`` kept no stage hash and the final stage ran by hand (``LEVEL=dqm_slice openroad -threads 8 -exit flow/final.tcl``).
The route stage now stands when its log shows the line that follows ``write_db`` (5207dcd).
Sign-off extracted the final database (``signoff run signoff/dqm_slice.toml -D stage=6_final --only parasitics``) for the ECO stage; no full sign-off run was made on it.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-r5
     - slice-r6
   * - tree, setup at SS after repair
     - 
     - +0.1 ps (-50.5 ps before), SLVT 0.12%
   * - global route, setup at SS before and after repair
     - 
     - -287.9 ps (1,037 endpoints), -9.2 ps (16 endpoints); hold -22.2 ps
   * - detailed route
     - 0 violations
     - 0 violations in 5,168 s
   * - final, setup at SS on sign-off's parasitics
     - -23.4 ps, 57 endpoints, TNS -0.38 ns
     - -43.8 ps, 52 endpoints, TNS -0.33 ns
   * - final, hold
     - -35.7 ps (SS), ``lnk_ret_id`` to ``stage_id``
     - -28.1 ps, ``lnk_ret_id`` to ``stage_id``
   * - view, clock to ``lnk_rd_addr[10]`` at SS (placement view of slice-r5, routed view here)
     - 613.5 ps (tree stage)
     - 666.9 ps, with the clock pin's insertion at 267.8 to 379.6 ps

The worst endpoints at the final stage were the context SRAMs' write data (``wdata_in[19]``, -43.8 ps, the class of slice-r5), four ``lnk_rd_addr`` outputs against the new budget (-16.1 ps at worst) and ``entry_context`` registers (-10.0 ps).
The output paths start at ``u_link_chase.lnk_rd_addr``, a flop whose output drives eight loads besides the port, and the route stage's repair on global-route estimates left them short; the ECO stage repairs on sign-off's parasitics.
Placement: 26,999 cells and 3,938 taps, 3,898 um2 of cells, 48.5% of the area that macros and halos leave free.
