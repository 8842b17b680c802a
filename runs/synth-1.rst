synth-1: first synthesis and the stash depth
============================================

The first synthesis of both levels with ``flow/synth.tcl`` (LVT logic and flops, RVT clock gates, leaf gates inferred on register enables), with ``STASH_DEPTH`` set by a Yosys parameter in scratch runs only.

.. list-table::
   :header-rows: 1

   * - ``STASH_DEPTH``
     - cells
     - without buffers and ties
     - flops
     - clock gates
   * - 8
     - 19,743
     - 18,144
     - 3,021
     - 62
   * - 16
     - 20,757
     - 19,080
     - 3,414
     - 70
   * - 24
     - 21,459
     - 19,770
     - 3,807
     - 78
   * - 32
     - 22,340
     - 20,590
     - 4,199
     - 86

* Each stash entry costs about 100 to 130 cells. Every depth synthesizes below the 26,000 cells a slice of the specification, which counts cells as placed with scan, hold buffers and the tree.
* The top's own logic came to 15,410 cells (14,328 without buffers and ties) against the 17,000 estimated.
* The depth stayed at 16 for the first placement runs. The stash study (doc/stash.rst) puts the first drops at about 457 flows at depth 16 and about 500 at depth 32.
* At synthesis, with ideal clocks and no wires, the slice missed by 107 ps on paths that started at the ``lnk_ret_id`` input and ran 11 to 15 levels into the link chase. The slice now registers every link return at its pins (see slice-p2).
