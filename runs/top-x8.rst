top-x8: the top's ECO with every slice's clock pin aligned by a timed delay chain
================================================================================

A trial of commit bc2615e's ``flow/eco_block_skew.tcl``, in a clone whose build folder held trial top-x6's databases (the slice of run release-1.0 and the top's final database of top-x6) and the sign-off extraction of that final database.
``make THREADS=8 eco-dqm`` then ``make THREADS=8 signoff-dqm``, the project's skew check and the flat timing check.

The rule: each slice whose clock pin comes 5 ps or more before the latest slice's gets a chain of delay buffers whose length and last cell are chosen by timing the pin (inner buffers BUFx4 LVT, last cell BUFx2 to BUFx16f), the chain closest to the latest pin without passing it by more than 5 ps.
A probe on the same database first measured one cell ahead of ``u_slice1``'s pin: BUFx4 LVT 37.2 ps, BUFx16f to BUFx2 21.8 to 45.8 ps, so whole 25 ps steps had been the wrong size::

  eco: u_slice0 clock pin at 155.5 ps at SS, 49.3 ps before the latest slice's; behind 2 delay buffers (last BUFx12) at +0.4 ps
  eco: u_slice1 clock pin at 186.5 ps at SS, 18.3 ps before the latest slice's; behind 1 delay buffers (last BUFx16f) at +0.4 ps
  eco: u_slice2 clock pin at 191.9 ps at SS, 13.0 ps before the latest slice's; behind 1 delay buffers (last BUFx12f) at +4.3 ps
  eco: 423 cells added or resized; 0 violations left by the detailed router; 83 cells swapped to SLVT
  eco: clk worst setup slack -17.8 ps, TNS -23.6 ps, 2 failing endpoints (with the slice margin in); 2041 s

  PASS skew dqm: SS 75.5, TT 71.9, FF 71.4 ps, limit 100 ps          (104.2, 78.3, 71.8 in top-x6)
  FAIL flat_timing dqm: func SS setup WNS -23.7 ps, TNS -681.7 ps      (+3.7 in top-x6)
  SIGNOFF FAIL dqm: failed: routing, drc, electrical; open: levels, goals

Skew across the block passes with margin, but flat timing fails on 75 endpoints, all of them one path: ``u_reset_control.link_reset_n`` through ``u_slice2/rst_n`` to ``u_slice2/u_free_pool.free_map[*]``.
The ECO's setup repair ended 71.4 ps short at ``u_slice2/rst_n`` with the 60 ps slice margin in, where top-x6's had ended 10.7 ps short, and the top's part of that path came out 53.8 ps slower than in top-x6 (``place6774`` a BUFx6f where top-x6 has a BUFx12f, 76.8 against 29.5 ps; ``hold10410`` a BUFx2 against a BUFx6f).
``u_slice2``'s pin had moved 17 ps later, which moves the hold of every path into that slice and the setup of every path out of it by as much.

Sign-off, beside setup and hold, which pass:
- ``electrical``: one pin over the slew limit, ``output8063/A`` at 325.7 ps against 320 (the port buffer of ``sch_ntf3_data[45]``, 144 um from a BUFx2).
- ``routing`` and ``drc``: one M3 corner-to-corner spacing fault (M3.S.6) between ``clknet_2_3__leaf__15998_`` and ``net8201`` at (90.46, 299.76) um, which the ECO's detailed router did not report.

Commit f791451 then leaves alone the slices within 20 ps of the latest (trial top-x9).
