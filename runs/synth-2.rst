synth-2: the slice with a 32-entry stash and the seeded-row hash
================================================================

We synthesized the slice with ``flow/synth.tcl`` (``make synth-dqm_slice``) in two clones of commit e00409f outside the build folder.
The first is that commit as it stands, with ``STASH_DEPTH`` at 32 and the seeded-row hash.
The second takes ``rtl/dqm_hash.sv`` and ``rtl/dqm_table.sv`` back to the CRC hash of commit 87e6785's parent, with the depth still at 32.

.. list-table::
   :header-rows: 1

   * - hash
     - cells
     - area (um²)
     - flops
     - clock gates
     - buffers and ties
   * - CRC of key XOR seed
     - 24,528
     - 3,279.4
     - 4,605
     - 91
     - 1,878
   * - seeded rows
     - 26,658
     - 3,504.8
     - 4,605
     - 91
     - 2,151

Yosys reports the count as::

  26658  3.5E+03 cells
  Chip area for module '\dqm_slice': 3504.813300

* The seeded rows cost 2,130 cells and 225 um², 6.9% of the slice's standard-cell area. Of these 273 are buffers, because every key bit and every seed bit now fans out to about 32 AND terms. The rest are the AND terms and the longer XOR trees (39 inputs an index bit against about 20 before).
* At depth 16 the slice routed to 26,431 cells from 21,785 synthesized (run slice-r4), about 4,650 cells of scan, hold buffers, repair and tree. With the same growth this slice would place at about 31,300 cells, 20% above the 26,000 of the specification, and its standard cells would take about 54% of the outline's free area where the plan puts a 32-entry stash near 51%, if they grow in proportion to the synthesized area.
* The lookup path runs from the key register through one AND term and a 39-input XOR tree (six levels) to the table SRAM address, against one XOR and a tree of about 20 inputs (five levels) before. OpenSTA on each ``1_synth.v`` at SS, with ideal clocks, no wires and the slice's SDC, puts the worst address pin at 585.0 ps against 501.1 ps with the CRC hash, a slack of 460.9 ps against 544.8 ps. About 275 ps of it is the buffers and the inverter that fan each key bit out to its AND terms::

    43   95.8  323.8 ^ _28226_/Y (BUFx2_ASAP7_75t_L)
    ...
               585.0   data arrival time
               460.9   slack (MET)

Not run: placed timing, gatesim, equivalence and the rest of the flow on this netlist. The build folder's ``1_synth.stat`` was not touched.
