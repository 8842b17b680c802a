slice-x1: the slice's ECO reads its SDC after sign-off's parasitics
===================================================================

Trial of commit d269d56's ECO on the slice alone: a clone of 772b2ba with the new ``flow/eco.tcl`` and ``flow/views.tcl``, on the final database of run clean-f2cc91d, which is release-1.1's to the digit.
``make THREADS=8 eco-signoff-dqm_slice`` and then ``make THREADS=8 signoff-dqm_slice`` (20:31 to 21:41).
The top was not built on it.

Cause
-----

The slice's worst path at sign-off runs from the link return data pins to the chase's read address registers (+2.6 ps in run release-1.1), and the ECO's timer read the same path at +14.9 ps, so neither its repair nor its SLVT swap took it.
The port budgets are written with ``at_mean_arrival``, which picks, as the SDC is read, the register whose clock arrives nearest the mean, and takes its clock pin as the reference of every port delay.
The ECO read the SDC before sign-off's parasitics, so it picked a register by estimates, 12.2 ps earlier than the one that sign-off picks on its own extraction.
Two sessions on the ECO database of run clean-f2cc91d, equal but for the order of ``read_sdc`` and ``read_spef``, show it::

  SDC first:  reference u_context_update.retire_written[0]  worst slack max 14.88
              u_link_chase.lnk_rd_addr[0]/D   14.88;  lnk_rd_addr[3] (output)  26.78
  SPEF first: reference u_link_chase.stage_valid           worst slack max 2.64
              u_link_chase.lnk_rd_addr[0]/D    2.64;  lnk_rd_addr[3] (output)  39.02

With the SDC read first, every input path read 12.2 ps better and every output path 12.2 ps worse than at sign-off.
That is also why, in run slice-e8, sign-off had found an output 14 ps worse than the ECO's timer had, which led to the swap's 25 ps window on output paths; that window stays.
The hand-off SDC of each mode had the same fault: run clean-f2cc91d's names ``u_table.u_stash.slot_class[19][2]`` as its reference, where sign-off's SS run names ``u_link_chase.chain_was_ready[0]``, and read after the parasitics it now names the same register as sign-off.

Result
------

The ECO, with the SDC read after the parasitics::

  signoff: clk worst setup slack -47.6 ps, TNS -6810.9 ps, 380 failing endpoints
  eco: 106 cells added or resized
  eco: 0 violations left by the detailed router
  eco: 152 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack 13.6 ps, TNS 0.0 ps, 0 failing endpoints

Sign-off of the ECO database::

  SIGNOFF OPEN dqm_slice (not signed off): 27 passed; open: goals
  setup/func/SS  +11.9 ps  lnk_ret_data[17] to u_link_chase.lnk_rd_addr[9]
  hold/func/FF    +8.2 ps  u_context_update.older_context[13] to entry_context[2][11]

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1
     - slice-x1
   * - ECO timer after the swap, setup at SS
     - +14.9 ps
     - +13.6 ps
   * - sign-off setup at SS, hold at FF
     - +2.6 ps, +8.1 ps
     - +11.9 ps, +8.2 ps
   * - cells added or resized, swapped to SLVT
     - 109, 160
     - 106, 152
   * - skew at SS, TT, FF (project's check)
     - 70.6, 60.7, 55.2 ps
     - 70.7, 60.8, 55.2 ps
   * - port-register skew (sign-off)
     - 37.7 ps
     - 37.8 ps
   * - power at the bench's load, IR drop
     - 28.165 mW, 0.361%
     - 28.163 mW, 0.360%
   * - placed cells, SLVT share
     - 30,547, 1.03%
     - 30,542, 1.01%
   * - clock wire above the leaf stage on M5 and M6
     - 94.09%
     - 93.94% (362.7 um elsewhere in 209 nets)

The ECO's timer now reads the slice within 1.7 ps of sign-off, and the slice has 11.9 ps of setup margin at SS instead of 2.6 ps.
Scan shift (8 of 8 chains), X after reset (ready at cycle 273), the floorplan check (53.5%) and reserved tracks (none) pass as before; the clock-layer check fails as before.

Not run: the top on this slice's views, flat timing of the block, skew across the block, and the release bars.
The slice's port paths moved, so the top's stages, which read its timing views, will differ from release 1.1's, and the top has shown large moves on small changes of its inputs.
``runs/signoff.csv`` keeps release-1.1's figures until a full run on this flow.
