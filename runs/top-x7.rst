top-x7: the top's ECO with slice clock pins aligned to the nearest 25 ps
========================================================================

A trial, by hand, on trial top-x6's final database and its sign-off extraction, to judge the cause of the block skew miss in top-x6 (104.2 ps at SS against 100).
The change, in a copy of ``flow/eco.tcl``: each slice's clock pin gets a delay buffer for each 25 ps of its lead on the latest slice's, rounded to the nearest (``int(round(lead / 25))``), where the flow truncates after adding 5 ps.
The ECO and the SLVT swap ran on 8 threads, then sign-off's extraction alone, the project's skew check and the flat timing check.

::

  eco: u_slice0 49.3 ps early, 2 delay buffers (2 in top-x6)
  eco: u_slice1 18.3 ps early, 1 delay buffer  (0)
  eco: u_slice2 13.0 ps early, 1 delay buffer  (0)
  eco: clk worst setup slack -3.0 ps with the slice margin in, 1 failing endpoint; 1276 s

  SS  clk  21114 flops  517.5 to 618.5 ps   101.0 ps  (104.2 in top-x6)
  TT  clk                                    82.9 ps  (78.3)
  FF  clk                                    73.8 ps  (71.8)
  FAIL skew dqm: SS clk 101.0 ps, limit 100 ps

  func   SS   setup WNS -1.4   hold WNS 18.2   (+3.7 and 17.5 in top-x6)
  FAIL flat_timing dqm: func SS setup WNS -1.4 ps, hold WNS 18.2 ps

The skew moves by 3.2 ps and still fails, now between a crossbar read queue register at 517.5 ps and ``u_slice2``'s latest register at 618.5 ps, and flat timing fails again by 1.4 ps, at a leaf gate of ``u_slice3`` whose enable comes from ``desc3_valid``.
Whole delay buffers of about 25 ps on the slices' clock pins are too coarse to bring the spread under 100 ps with the slices' own 70 ps, and each one moves the paths into and out of that slice by as much.
The change is not in the flow, and sign-off was not run on this database.
