slice-p3: whole packets, drained broken queues, and the slice placed again
=========================================================================

A second review of the plan raised two slice cases.
An end cell turned away at the class limit let its frame's first cell join the next frame, and a broken queue that kept getting cells never drained.
We wrote ``dqm_slice_tb +test=packets`` and ``+test=broken`` from the specification, with a frame check at the receiver in every run, and ran them first on the RTL of commit f83c8be::

  packets: BENCH FAIL buffer 007e of flow 7e6f14a6b6 turned away while buffer 0108 of its packet is still queued
  broken:  BENCH FAIL broken queue of flow 7e6f14a6b6 not released after 300 slots of steady traffic (299 LOST, 6 cells queued)

With the first part of each run left out, the second parts failed too::

  packets: BENCH FAIL buffer 0108 of flow 7e6f14a6b6 starts a frame but is cell 1 of its packet
  broken:  BENCH FAIL buffer 0119 of flow 4b383f9c25 starts a frame but is cell 7 of its packet

The limit was tested on every cell, so a packet could lose its end cell and keep its first, or the reverse when room appeared in its middle.
A broken queue counted every new cell, so under steady traffic its count never reached zero, and once emptied in the middle of a packet it was released and the rest of the packet started a new queue without its head.

Commits e61680d to 01cd691 test the limit on a packet's first cell only, keep four records of packets being turned away, and let a broken queue take only the rest of the packet in progress.
A broken queue is kept until that packet has ended and is then released as usual.
The context's new open bit comes from its zero bits, so the register file pair stays 128 bits.

.. list-table::
   :header-rows: 1

   * - figure
     - before (f83c8be)
     - after (01cd691)
   * - slice bench (``build/signoff/slice-bench``)
     - 10 of 10 runs, no packet or broken run
     - 12 of 12 runs
   * - enqueue latency
     - 5 cycles
     - 5 cycles
   * - slice mutants, all modules and control (``slice-mutants``)
     - 26 of 30, 18 of 20 (ci-b68b3dd)
     - 27 of 30, 18 of 20
   * - slice coverage, lines and branches (``slice-cov``)
     - not run
     - 100% (828 of 828), 99.7% (342 of 343)
   * - top bench (``slice-topbench``)
     - 16 of 16 runs
     - 16 of 16 runs, 295.01 Mcells/s in the workload and one-cell runs
   * - reference model self-test
     - 29 cases
     - 42 cases, 12 of which fail on the earlier model
   * - synthesized slice
     - 2,717.0 um2
     - 2,840.0 um2
   * - placed slice, setup WNS
     - 21,781 cells, 3,033.4 um2, 47.3%, +2.1 ps
     - 22,284 cells, 3,152.2 um2, 47.7%, +2.4 ps

The branch left uncovered is the ``else`` of the return patch in ``dqm_context_update``, a chase return for an entry with no slot pending.
The five surviving mutants of the last run are a table SRAM's clock inverted, a bit of the held-write compare in ``dqm_link_write``, an unused context bit, and two that change ``lnk_wr_data`` and ``deq_bytes`` only while their valid bits are low.
Two survivors of the first run in this series, a stash key written with one bit flipped and a record code written in every cycle, are caught since commit 7dde1aa.

Placement ran with ``make place-dqm_slice THREADS=3`` and three threads in ``flow/place.tcl``.
The power grid stage failed at the new size::

  floorplan: die 127.008 x 104.800 um, core 124.848 x 102.600 um
  [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (125.0760 um, 1.0800 um) for VSS
  [ERROR PSM-0069] Check connectivity failed on VSS.

The core is 0.864 um wider than before, and the east context SRAM and its halo now leave a strip of about 0.9 um at the east core edge up to 34.7 um.
Its row segments hold only end caps, and the one M5 strap that crosses them lost its vias to M2, so 258 end caps have no VSS.
The placed figures above therefore come from a copy of the tree at 01cd691 in which ``check_power_grid -net VSS`` was left out.
The RTL of f83c8be placed in the same way, at the same three threads, gave +2.1 ps and 21,781 cells, the figures of place-355eae1.

Not run: gate-level simulation, the clock tree and later stages, and the Murphi models, which leave out class limits and link errors, the only inputs of the changed release rule.
