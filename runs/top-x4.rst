top-x4: enable muxes in place of the top's gates that the slices' outputs enable
================================================================================

A trial of commit 8680289, by hand, in a clone whose build folder held the slice's stage databases of run release-1.0.
Make judged every slice stage up to date by its inputs' content, built the top from synthesis with ``make THREADS=8 eco-signoff-dqm``, and ran ``make THREADS=8 signoff-dqm``, whose ``--record`` wrote its figures to the trial clone's ``runs/signoff.csv``, not to this one.
Sign-off's extraction of the ECO database into a folder of its own and the flat timing check on it ran beside that. The trial clone was made before the top bench's new pool test, so its mutant figures are release 1.0's.

The change is in the top's synthesis.
In run release-1.0 the one failing endpoint of flat timing was the leaf gate that Yosys had put on the load enable of ``g_lane[2].u_command_fifo``'s read side, whose enable follows ``cmd_ready`` out of ``u_slice2``, and that follows the slice's ``sched_ready`` input through four gates (*Design review*, row 31).
The command FIFOs' read-side registers and the bank arbiters' precedence registers, whose gates came next, now keep enable muxes, as the link queues' entries do.

::

  synth: leaf gates 114 -> 94
  route: clk worst setup slack -38.5 ps after repair, 1 failing endpoint (u_slice0/lnk_ret_data[11]); release-1.0 0.1 ps
  final: clk worst setup slack -6.9 ps, 4 failing endpoints; release-1.0 -22.4 ps, 12
  eco: clk worst setup slack -4.9 ps with the slice margin, 1 failing endpoint (desc3_ready); 1702 s
  SIGNOFF OPEN dqm (not signed off): 29 passed; open: levels, goals

  mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
  func   SS          -11.3       -132.6       22.0          0.0
  func   TT          108.8          0.0       12.8          0.0
  func   FF          178.5          0.0        7.2          0.0
  shift  SS          708.5          0.0       28.6          0.0
  shift  TT          810.4          0.0       16.3          0.0
  shift  FF          859.6          0.0        8.1          0.0
  FAIL flat_timing dqm: func SS setup WNS -11.3 ps, hold WNS 22.0 ps, 278 s

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - top-x4
   * - sign-off setup at SS
     - +16.2 ps
     - +19.1 ps (``desc3_ready``)
   * - sign-off hold at FF
     - +5.0 ps
     - +7.2 ps
   * - flat timing at SS
     - -3.1 ps, one endpoint
     - -11.3 ps, TNS -132.6 ps
   * - power at the bench's load
     - 146.73 mW
     - 146.95 mW

The gate is gone, and so is its miss, but flat timing fails by more on another path from the same register through the same kind of arc.
The worst endpoint is now the output port ``desc3_ready``, from ``u_reset_control.sched_ready`` through ``u_slice3``'s ``sched_ready`` input and ``desc_ready`` output::

   80.6  724.8 v place5359/Y (BUFx12f_ASAP7_75t_SL)
  115.1  839.8 v u_slice3/hold7730/Y (BUFx2_ASAP7_75t_R)
   32.6  872.5 v u_slice3/input4670/Y (BUFx2_ASAP7_75t_SL)
  ...
  112.9 1141.0 v place4847/Y (BUFx12f_ASAP7_75t_SL)
         -11.3   slack (VIOLATED)

Sign-off through the views reads the same path at +19.1 ps, 30 ps better.
The hold buffer ``hold7730`` is the slice ECO's, put on the ``sched_ready`` port net ahead of the port buffer, so it delays both paths through the slice, to ``cmd_ready`` and to ``desc_ready``.
Behind it the wake-up register misses hold at FF (-31 ps at the slice's final stage, by a by-hand session on placement estimates).
The view's arc counts the buffer at the ideal input slew, and flat timing at the slew that the top's wire gives (218 ps at ``u_slice2`` in run release-1.0).
Flat timing also fails on 24 paths into ``u_slice1``, ``u_slice2`` and ``u_slice3`` (22 registers of the free map of ``u_slice2``, by up to 11.1 ps, and one leaf gate in each of ``u_slice1`` and ``u_slice3``), which passed in run release-1.0 and which the change does not touch, so the top's placement, not the change, decided most of this run's figure.
The next run holds that port net through the slice ECO's hold repair (commit 3025894), so that the delay goes on the branch to the wake-up register alone, and keeps the enable muxes (run signoff-3025894).
