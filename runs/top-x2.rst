top-x2: the top's ECO with 60 ps of margin at the slices' clock pins
====================================================================

A trial, by hand, in a copy of run clean-1b9c679's build folder (the clone of trial top-x1, brought to commit b5657e0, whose flow files are those of 1b9c679), to judge whether the top's ECO can buy back what the slice's timing views leave out.
The slice's timing views (the abstract and the hand-off views) were first written again with the flow's own code, since trial top-x1 had replaced them, and came out as in run clean-1b9c679.

The change, in a copy of ``flow/eco.tcl``: after the SDC, the ECO session sets a setup uncertainty of 94 ps (the SDC's 34 ps and 60 ps more) on the clock pins of the four slices, so that every setup check of a slice's view is repaired 60 ps further than sign-off asks.
Sign-off through the views read the worst path into a slice 68 ps better than flat timing in run clean-1b9c679 (+18.2 against -49.9 ps), and two by-hand view sessions had measured 38 ps of that as input slew and about 20 ps as the derate that ``write_timing_model`` leaves out.
The detailed reroute ran on 6 threads, beside another run, where the flow's ECO uses 14, so the router's result is not the one that make would give.

First try
---------

Setup repair stopped the stage at its first pass::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -47.205 |      -85.2 |    -3106.7 |    486 | u_slice3/desc_valid
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Second try
----------

The same, with ``-skip_buffer_removal`` on the setup repair.
Stage lines::

  signoff: clk worst setup slack -35.1 ps, TNS -157.6 ps, 19 failing endpoints (the margin included)
  repair_design: 87 buffers on 72 nets
  repair_timing -setup -setup_margin 15: -47.2 -> +13.0 ps on 486 endpoints, 88 cells resized (74 by Vt), 8 buffers, 5 pin swaps
  repair_timing -hold: 89 hold buffers
  eco: 286 cells added or resized; 22672 wires routed again; 0 violations left by the detailed router
  eco: 4 cells swapped to SLVT; clk worst setup slack 6.8 ps (the margin included), sched_clk 132.6 ps; 2943 s

Then the top's views, ``signoff run signoff/dqm.toml -j 6 -D stage=7_eco`` without ``--record``, and the flat timing check::

  SIGNOFF OPEN dqm (not signed off): 30 passed; open: levels, goals; not applicable: frozen, antenna

  mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
  func   SS           -3.1         -3.1       14.2          0.0
  func   TT          156.7          0.0        8.0          0.0
  func   FF          232.7          0.0        5.0          0.0
  shift  SS          677.8          0.0       27.0          0.0
  shift  TT          774.9          0.0       12.3          0.0
  shift  FF          826.4          0.0        5.0          0.0
  FAIL flat_timing dqm: func SS setup WNS -3.1 ps, hold WNS 14.2 ps, 224 s

.. list-table::
   :header-rows: 1

   * - item
     - clean-1b9c679
     - top-x2
   * - flat timing, func SS setup (WNS, TNS)
     - -49.9 ps, -698.1 ps
     - -3.1 ps, -3.1 ps (one endpoint)
   * - flat, ``desc1_valid`` into ``u_slice1``'s gate ``_46643_``
     - -49.9 ps
     - +6.0 ps
   * - flat, ``desc3_valid`` into ``u_slice3``'s gate
     - -30.6 ps
     - +7.9 ps
   * - flat, ``desc1_data[60]`` into ``u_slice1/u_enqueue.arrival_config``
     - -33.6 ps
     - +6.4 ps
   * - flat, reset into ``u_free_pool.free_map`` of ``u_slice0`` and ``u_slice2``
     - -7 to -19 ps
     - +52.5 and +101.3 ps
   * - sign-off setup (SS), hold (FF)
     - +18.2 ps, +5.4 ps
     - +16.2 ps (``u_slice0/lnk_wr_valid`` into ``u_link_xbar``), +5.0 ps
   * - worst slew at SS, port-register skew, clock skew
     - 286.1 ps, 23.2 ps, 47.5 ps
     - 286.0 ps, 22.4 ps, 47.9 ps
   * - IR drop, power at load, cells
     - 1.64%, 146.73 mW, 21,959
     - 1.64%, 146.73 mW, 21,967

The flat figures on single paths come from a by-hand OpenSTA session with the check's own set-up at func SS (``find_timing_paths -through`` each slice pin), which also listed every failing endpoint: one.

The one endpoint left runs from the top's ``u_reset_control.sched_ready`` through ``u_slice2`` (its input ``sched_ready``, a 135 ps hold buffer and its input buffer, then four gates to an output) and back into the top, to the leaf clock gate ``_28818_`` of the read side of ``g_lane[2].u_command_fifo``.
The margin does not reach it, since it ends at a top gate and crosses the slice only through the view's combinational arc.

The change went into the flow at commit 9d62f80, as tried here; the release run is made on it.
