slice-c1: first slice clock tree
================================

``flow/cts.tcl`` on the slice-p2 database: tree above the leaf stage on M5 and M6 with their own wire RC, the 20 SRAM clock pins taken off the macro tree and hung on the register tree, then the SDC read again with the tree built and setup and hold repair.

::

  cts: 20 clock pins of 12 SRAMs taken off the tree
  cts: 428 tree cells
  cts: u_context_update.u_store.gen_pair[0].u_high.u_macro/rclk arrives at 334.7 ps, registers at 375.8 ps on average
  cts: clk worst setup slack -142.3 ps, TNS -4321.1 ps, 139 failing endpoints   (before repair)
  cts: clk worst setup slack -23.4 ps, TNS -28.8 ps, 2 failing endpoints         (after repair)
  cts: 22152 LVT, 3641 RVT, 36 SLVT cells, SLVT share 0.14%

* The SRAM clocks arrive about 40 ps before the register average, which is the early clocking that the plan leaves for SRAM input hold.
* Register arrivals spread from 349.0 to 413.3 ps at SS, against the 80 ps skew limit inside a slice.
* Setup after repair is within the 57 ps margin that the plan allows before routing.
