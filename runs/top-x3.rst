top-x3: the top's ECO with a 7% late derate on the slices' arcs
===============================================================

A trial, by hand, in a copy of run release-1.0's clone and build folder, to judge whether the top's ECO can also buy back what the slice's views leave out on the arcs out of and through a slice, where the ECO's setup margin at the slices' clock pins does not act (run release-1.0: 330 of the 355 flat endpoints under 30 ps at SS run out through a slice's output pins, and the one failing endpoint crosses ``u_slice2``).

The change, in a copy of ``flow/eco.tcl`` as of commit 9d62f80: beside the 60 ps of setup margin at the slices' clock pins, ``set_timing_derate -late -cell_delay 1.07`` on the four slice instances, 2% over the SDC's 5%, so that every arc of a slice's view (clock to output, input to output) is repaired about 2% further.
Only the ECO stage ran (``flow/eco.tcl`` and ``flow/eco_swap.tcl`` on 14 threads, on the final database and sign-off extraction of run release-1.0), then sign-off's extraction alone (``signoff run signoff/dqm.toml -D stage=7_eco --only parasitics``) and the flat timing check.

::

  signoff: clk worst setup slack -35.1 ps, TNS -838.7 ps, 139 failing endpoints (19 in run release-1.0's ECO)
  repair_timing -setup -setup_margin 15: -47.2 -> +13.0 ps on 660 endpoints, 124 cells resized (105 by Vt), 10 buffers
  repair_timing -hold: 89 hold buffers
  eco: 22608 wires routed again; 0 violations left by the detailed router
  eco: 18 cells swapped to SLVT; clk worst setup slack 6.9 ps with margin and derate in; 599 nets changed, 1576 s

  mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
  func   SS           -3.7         -3.7       14.9          0.0
  func   TT          156.6          0.0        8.4          0.0
  func   FF          234.6          0.0        4.9          0.0
  shift  SS          682.3          0.0       27.0          0.0
  shift  TT          779.6          0.0       12.3          0.0
  shift  FF          830.8          0.0        4.9          0.0
  FAIL flat_timing dqm: func SS setup WNS -3.7 ps, hold WNS 14.9 ps, 233 s

Flat timing is no better: the same endpoint fails, the top's clock gate ``_28818_`` reached from ``u_reset_control.sched_ready`` through ``u_slice2``, at -3.7 ps (-3.1 in run release-1.0).
The ECO's timer, with the derate in, read every path at +6.9 ps or more after its reroute, so on this path the view's arc from ``sched_ready`` to the slice's output stays more than 7% short of the flat path inside the slice (the 135 ps hold buffer on ``sched_ready`` driven by the top's long wire, then 346 ps of gates and buffers to the pin).
A derate on the views does not reach it; the path's own fixes (an enable mux in place of the gate, or an early bound on the slice's ``sched_ready`` that removes the hold buffer) have not been tried.
The change is not in the flow; sign-off was not run on this database beyond its extraction.
