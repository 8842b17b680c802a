slice-p2: slice placement after retiming, and its global route
==============================================================

The same floorplan with the retimed slice RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-p1
     - slice-p2
   * - setup WNS at placement
     - -177.1 ps
     - +38.7 ps
   * - setup TNS at placement
     - -4,468.5 ps
     - 0
   * - cells (taps)
     - 
     - 23,025 (3,572)
   * - free-area utilisation
     - 47.2%
     - 47.4%

Global route then overflowed on five gcell edges and lost 257 ps of setup::

  M3              281443        148241           52.67%             0 /  1 /  2
  M4              220851         72206           32.69%             0 /  1 /  1
  M5              263969         60816           23.04%             0 /  1 /  2
  Total          1139748        420167           36.86%             0 /  3 /  5
  groute: clk worst setup slack -218.1 ps, TNS -17978.5 ps, 365 failing endpoints

The worst path ends in a long wire to a context SRAM's write-data pin, and ``flow/groute.tcl`` does no repair after global route.
Because the clock tree stage repairs setup with the tree built (slice-c1), the global-route figure was not pursued further before the tree.
The five overflows sit at SRAM pin edges and were left for the routing stage to judge.
