layout-2921f57: the top with the crossbar's write-wait mend, to the tree stage
==============================================================================

The write-wait mend (run wait-mend) changes only the top's crossbar, so the slice of run layout-5fee292 stands, and the top was laid out again from synthesis on its views with ``make THREADS=4 eco-signoff-dqm``, in a clone of commit 2921f57 whose build folder took a copy of the slice's stages of run layout-5fee292.
The slice's synthesis ran again, since its inputs name every RTL file, and gave the same netlist, so every later slice stage stood.
The run was stopped after the tree stage, because that stage ended far from the pre-mend top's figure.

.. list-table:: The top before and after the mend, same flow (commit 5fee292's) and slice
   :header-rows: 1

   * - stage
     - run layout-5fee292 (crossbar before the mend)
     - this run (mended crossbar)
   * - synthesis
     - 22,761 cells, 3,045 um2
     - 29,062 cells, 3,772 um2
   * - placement, worst ``clk`` setup
     - -59.2 ps, TNS -15.7 ns, 630 endpoints
     - -114.6 ps, TNS -92.7 ns, 1,311 endpoints
   * - placement, cells and area
     - 25,773 cells, 3,706.7 um2
     - 33,282 cells, 4,631.0 um2
   * - tree stage, ``clk`` register arrivals at SS after the balance
     - 563.2 to 632.1 ps
     - 562.0 to 682.4 ps
   * - tree stage, after repair
     - -44.1 ps, TNS -0.1 ns, 13 endpoints, SLVT 3.36%
     - -92.2 ps, TNS -21.0 ns, 963 endpoints, SLVT 10.31%

Worst paths by start and end after placement (an OpenROAD session on the placed database, placement estimates, slice views of the placement stage's abstract)::

  -114.6   327 u_slice3/lnk_rd_addr[*] -> u_link_xbar.held_data[*][*]$_DFF_P_/D
  -106.5   165 u_slice3/lnk_rd_addr[*] -> u_link_xbar.held_row[*][*]$_DFF_P_/D
  -104.6   377 u_slice2/lnk_rd_id -> u_link_xbar.held_data[*][*]$_DFF_P_/D
  -101.6   187 u_slice2/lnk_rd_id -> u_link_xbar.held_row[*][*]$_DFF_P_/D
   -89.3    22 u_slice2/lnk_rd_addr[*] -> u_link_xbar.bypass_data[*][*]$_DFF_P_/D
   -87.9     1 g_bank[*].u_link_ram.u_ram/rd_out[*] -> u_slice0/lnk_ret_err

and after the tree stage, with propagated clocks::

  -175.9     1 g_bank[*].u_link_ram.u_ram/rd_out[*] -> u_slice0/lnk_ret_err
  -139.2    22 g_bank[*].u_link_ram.u_ram/rd_out[*] -> u_slice0/lnk_ret_data[*]
  -110.9    21 g_bank[*].u_link_ram.u_ram/rd_out[*] -> u_slice1/lnk_ret_data[*]
   -81.0     1 u_slice2/deq_valid -> deq2_valid
   -80.4     1 u_slice2/lnk_rd_valid -> u_link_clock_gate.gate/ENA
   -79.6   647 u_slice3/lnk_rd_addr[*] -> u_link_xbar.held_data[*][*]$_DFF_P_/D
   -62.7     1 u_reset_control.slice_reset_n[*]$_DFF_P_/QN -> desc3_ready

After placement the mend's new path shows first: the read id of a fresh request selects its slice's forwarded flag through the read queue's bid, and the flag reaches the read requests and the write grants, so ``lnk_rd_id`` starts 564 paths into the held writes.
Commit 92e3947 selects the flag by the read queue's stored head instead, which the request never passes, and Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2`` on the flattened crossbar) finds it equal to 2921f57's crossbar (8,134 cells proven); a copy that selects the flag by address bit 0 leaves 8 cells unproven.
Trial top-w2 placed the top of commit 92e3947 in the same way (``make THREADS=4 place-dqm`` in a clone with the same slice)::

  place: clk worst setup slack -132.4 ps, TNS -102172.4 ps, 1320 failing endpoints
  place: sched_clk worst setup slack -44.8 ps, TNS -138.9 ps, 5 failing endpoints
  place: 32328 cells and 16850 taps, 4524.1 um2 of cells

  -132.4    22 u_slice3/lnk_rd_addr[*] -> u_link_xbar.bypass_data[*][*]$_DFF_P_/D
  -128.2    93 u_slice3/lnk_rd_addr[*] -> u_link_xbar.held_row[*][*]$_DFF_P_/D
  -127.6   165 u_slice3/lnk_rd_addr[*] -> u_link_xbar.held_data[*][*]$_DFF_P_/D
  -124.5     6 u_slice2/lnk_rd_valid -> u_link_xbar.g_slice[*].u_write_queue.head[*]$_SDFFCE_PN0P_/D
  -122.9   174 u_slice2/lnk_rd_valid -> u_link_xbar.held_row[*][*]$_DFF_P_/D

No path from ``lnk_rd_id`` is among the worst there, but the read address and valid pins' paths into the held writes and the held-write lookup came out 13 to 42 ps worse than in this run's placement, and ``sched_clk`` missed too, so the change alone does not close the gap. Its tree stage (``make THREADS=4 cts-dqm``) ended at -101.7 ps, TNS -58.3 ns, on 1,272 endpoints after repair, against this run's -92.2 ps on 963, and the trial went no further.

After the tree the bank returns into the slices are worst, on paths whose logic the mend did not change: the crossbar is 28% larger, and its registers' arrivals spread over 120 ps where the pre-mend top's spread over 69 ps.

Not done: the tree stage's paths were not traced further, the route stage did not run, and no trial of a floorplan or tree change for the larger crossbar was made.
The top with the mend therefore has no routed layout, and its timing is open.
