top-g3: the top on the new RTL, stopped by global routing
=========================================================

``make THREADS=6 route-dqm`` with ``ROUTE_SETUP_LIMIT_PS=250`` at commit 6d6717a, on the RTL after the changes of the first full pass (wake-up registers, SRAM clock gating in the slices, the seeded hash, ``STASH_DEPTH`` 32) and on a slice abstract taken from the slice's tree stage (run slice-r5), so the slice's insertion delay is an estimate.
The run was to judge the new power grid, the port buffers and the top's timing before the slice was routed.

The die grew to 277.632 x 416.448 um (115,620 um2) with the slice outline of 131.544 x 111.840 um.
Placement read -69.2 ps on 870 endpoints with ideal clocks, and the tree stage stopped twice at the same place before it ran through.
Its error output, captured on the second attempt, was ``invalid command name "NULL"`` in the balance: a late branch was walked up to the net that the ``clk`` port drives, which has no driver cell (fixed in 4418dee).
Between the two attempts the wrapper-gate code was also tightened by reading it (6a3be94): it would have lifted the crossbar's clock gate, which drives the clock pins of all eight banks, for the first bank alone.

After the tree and its repair::

  cts: clk 3 branches moved ahead of a delay buffer and 0 groups delayed, register arrivals at SS 461.5 to 588.5 ps
  cts: clk worst setup slack -148.7 ps, TNS -102332.3 ps, 1118 failing endpoints

The worst paths run from a slice's link request (``u_slice3/lnk_wr_valid``, 582 ps after the slice clock pin in the view) through the crossbar's arbitration, about 640 ps of logic and buffers, to a bank's ``wd_in`` or ``addr_in``, where the bank clock arrives 40 ps early by design.
The plan gave the arbiter and mux 150 ps.
The 16 write-queue entries that synthesis no longer gates (13f44ec, 4ffe765) now appear as D-pin endpoints of the same paths.

Global routing then stopped::

  M2    868806   114702   13.20%   10 /  0 /  7531
  M3   1039610   231377   22.26%    0 /  8 / 35187
  ...
  Total 6246509  653726   10.47%   22 / 15 / 46822
  [ERROR GRT-0116] Global routing finished with congestion.

The overflow lies over the four slices, on the port nets (``desc0_data[37]`` 155 gcells, ``deq1_addr[10]`` 149).
``buffer_ports`` put each buffer at its port, but the strip between the die edge and a slice was 1.344 um wide, and rows stop a halo (1.08 um) short of a slice, so no row was left there.
Legalization moved the buffers beyond the slices' corners (``input5906`` for ``desc0_data[37]`` at y = 298.6 um, 63 um below its port), and their nets then crossed the slices, which block M2 to M6.

Fix: the west and east margins become a halo and six rows wide (2255ba3), which widens the die.
Not reached: detailed routing, the final stage, sign-off, IR drop on the new grid.
