Design review
=============

The plan was reviewed before design work began by reviewers who had no part in it and were given only the requirements and the plan.
Each finding below comes with a case worked through the plan that shows the fault.
Rows 1 to 13 are the findings of the design review of the architecture, and the plan was fixed as shown.
Rows 14 to 23 are faults found since, by the stash study, the scan count of the plan, the Murphi models and a second review of the plan.
Rows 24 to 30 review the changes made after the first full pass (the seeded hash rows, SRAM clock gating, the wake-up registers and a stash of 32 entries), worked through the plan, the specification and the RTL as committed.
Row 31 is a fault that flat timing of the release run found in the top's synthesis.
Three of the cases worked showed no fault and have no row: the timing of the wake-up registers and of the root gates behind them, the registers behind closed gates under each reset alone (row 6 still holds, because each reset enters its root gate's enable directly), and SRAM outputs after a reset, since a macro holds its last read whether its clock is gated or its enable is low, and the clears after a core reset write every table and context row before the first lookup.

The last column names the test or run that checks each case.
Results are kept with the runs, not here.
Where no test or run exists yet, the row says "not yet covered".

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 29

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 1
     - Four slices each drain one backlogged queue over random banks. About 1.5% of chase reads rank third or fourth at a bank and wait two or three cycles, but the chain had only one spare cycle, so the dequeue rate falls to 291 to 294 Mcells/s against 295.
     - serious
     - The context keeps next-but-one. A chase read is issued as soon as its address is known, up to two are outstanding, and the refill uses the slot's spare context write. The chain can fall three cycles behind and catch up.
     - ``dqm_tb +test=workload`` (``FIGURE slice_mcells_per_s`` at least 295) and ``dqm_slice_tb +test=hazards`` (one ``CELL`` a slot on back-to-back dequeues of one queue). ``make model`` (the pipeline Murphi model, with next-but-one and a bank that delays returns by up to three cycles).
   * - 2
     - One-cell flows make three reports a slot (enqueue with allocation, dequeue, release), 885 M entries/s into a lane that drains at 800 M/s, so the slice stalls at 267 Mcells/s.
     - serious
     - One notification a slot carries both reports, with first and release flags. Each slice has its own command and notification lanes.
     - ``dqm_tb +test=onecell`` (fails below 295 Mcells/s)
   * - 3
     - A seed write while flow F holds tag T makes F's next cell miss and take tag T2, so F's cells can leave out of order and exceed the class limit.
     - serious
     - A seed is applied only while the slice holds no queue, and is otherwise refused with ``REFUSED``.
     - ``dqm_slice_tb +test=config`` and ``dqm_tb +test=config``
   * - 4
     - A double-bit error on a chase read frees the tag at once. Commands still in flight then dequeue a new flow's cell or a stale head, and delete another flow's table entry.
     - serious
     - The queue is marked broken and returns ``LOST`` until its count is zero, then is released. Commands carry a two-bit generation, and a command for a free tag or an old generation changes nothing and returns ``EMPTY``.
     - ``dqm_slice_tb +test=lost`` and ``dqm_tb +test=ecc``, with stale commands in ``dqm_slice_tb +test=hazards``, ``+test=pool`` and ``dqm_tb +test=config``. ``make model`` (the pipeline Murphi model, with next-but-one and a bank that delays returns by up to three cycles).
   * - 5
     - A scheduler reset alone in mid-traffic empties the scheduler's accounting while the slices keep 300 live tags, whose buffers are then never dequeued.
     - serious
     - While the scheduler side is in reset and until the lanes are resynchronised, ``desc*_ready`` is low. Each slice then sends a queue state notification for every live queue.
     - ``dqm_tb +test=sched_reset`` (every buffer must come back by the end) and ``dqm_slice_tb +test=resets``
   * - 6
     - Root and leaf clock gates open only on work, so registers behind a closed gate never see the synchronous reset and keep random values (free map, table clear counter, lane pointers).
     - serious
     - Every gate's enable includes the synchronous reset and the table clear.
     - ``dqm_slice_tb +test=resets`` (resets from a random start with no traffic) and ``dqm_tb +test=idle_resets``. The four-state X check after reset (``scripts/check_x_after_reset.sh``) passes on both synthesized netlists. Gate-level simulation under ``signoff`` is not yet run.
   * - 7
     - Counted as OpenROAD and sign-off count it, with macros, the planned slice is at 70%, not 52%.
     - serious as stated
     - Not adopted. The requirements' 52% is read as standard-cell density over the area that macros leave free, the figure that padding pushes up. The plan defines both measures and the project reports both.
     - Both figures are printed by the floorplan and placement steps and held to their range by ``scripts/check_floorplan.py`` in CI (run ci-3f89702: 47.8% and 65.1%).
   * - 8
     - SRAM inputs need about 58 ps of hold at FF, which takes two to five buffers an input, 1,900 to 5,800 cells that had no room at the pin edges.
     - serious
     - SRAM clocks arrive a little early, and a 4 um strip along each SRAM pin edge is left for hold buffers, with their area in the slice outline.
     - The placed cell count is in run ci-3f89702 (22,450 cells and 3,508 taps). Hold at FF in ``signoff run`` is not yet run, since no routed slice has been signed off.
   * - 9
     - One IR feed point a bump at up to 1.6 W/mm² in the slices gives about 2.7% at the top, against its 2% share.
     - serious
     - A feed point on every M9 strap under each bump's 16 um pad, which reads about half the drop.
     - Static IR in ``signoff run`` at both levels is not yet covered, since no routed run exists.
   * - 10
     - At 512 flows with turnover a 16-entry stash drops 0.44% of first cells while tags are free.
     - minor
     - Stash depth stays the sizing parameter, and the specification gives the flow count at which drops begin, from the model. The figure itself was wrong (row 14).
     - ``python3 model/stash_study.py``
   * - 11
     - Through a registered write queue at the top, the committed link write is 10 cycles after acceptance, with no margin.
     - minor
     - An uncontended write bypasses the queue, so the total is at most 9.
     - ``dqm_slice_tb +test=hazards`` (``FIGURE enqueue_latency_cycles`` at most 8). The crossbar assertion on the uncontended write is not yet covered.
   * - 12
     - The worst link read route is about 360 um, and the SEC-DED decoder is 340 ps in RVT, which leaves 21 ps.
     - minor
     - The budget uses the long route and an LVT decoder, with a raw-data read and replay as the fallback.
     - Run top-p1 meets setup at placement (+5.8 ps on ``clk``), but with a slice abstract whose clock is ideal, so the link read across the boundary is not yet timed with real latency.
   * - 13
     - A buffer address presented while still queued cross-links two queues.
     - minor
     - None. The interface specification states that the buffer block must never do this, and the block does not check it.
     - None, a limit of the design.
   * - 14
     - At 512 flows with turnover a 16-entry stash drops 1.51% of first cells while tags are free, not the 0.44% of row 10. Under a slow ramp with turnover, drops begin at about 457 live flows (447 in the worst of six runs).
     - minor
     - None in the design, since drops fall only on first cells and throughput is unchanged. The specification now gives the measured figures. ``STASH_DEPTH`` is still set at the first synthesis, and 24 entries would give 0.30% and 32 entries 0.003%.
     - ``python3 model/stash_study.py`` (1.509% at depth 16 with its default settings)
   * - 15
     - Keys that differ by a multiple of the least common multiple of the four hash polynomials share all four table rows under every seed. Three of the four polynomials share the factor x+1, so that multiple has degree 30 and every key has 511 partners. 4 + ``STASH_DEPTH`` chosen keys fill their way entries and the whole stash, and every new flow whose four entries are taken is then dropped while tags are free. In the reference model, 20 such flows held live raised first-cell drops under turnover from 0.04% to 1.9% at 448 live flows, and from 1.4% to 4.1% at 512 (one run of 20,000 arrivals for each point).
     - serious
     - The hash was changed after the first full pass (commit 87e6785). Each way's row for a key bit is the CRC row with its bits inverted by seed bits, so the index holds products of key and seed bits and a new seed changes which keys collide. Under seeds of 0 the families of this row remain (row 24).
     - ``dqm_slice_tb +test=config`` (4 + ``STASH_DEPTH`` + 2 keys that share all four rows drop two under the applied seeds and are all placed under new seeds, and 300 flows that overflow the stash under one set of seeds all fit under another; both checks failed on the old hash), ``+test=table``, and the reference model's self-tests ``test_seed_changes_which_keys_collide`` and ``test_new_seed_separates_a_full_row_set``. A mutant of the hash survives the slice's mutant run (key bit 37 inverted in one term of way 2's index bit 4), but no port can show it. Under any one seed it inverts that index bit for every key or for none, which only renames way 2's rows, and a seed changes only while the table holds no entry (run table-fillers).
   * - 16
     - All scheduler-clock flops go into chain 39, the only chain of that domain. The lane and reset-control RTL holds 683 of them (169 a lane and 7 in the reset control), against the plan's limit of about 500 a chain.
     - minor
     - The scheduler clock gets chains 38 and 39 (338 and 337 flops in run top-p1), and the constraints time both against ``sched_clk``.
     - ``scripts/check_scan_shift.sh`` on a trial placed top (40 of 40 chains); not yet on a committed run.
   * - 17
     - A link write that has left the slice can wait at the top's write queue behind reads. Meanwhile its old tail is dequeued, the buffer returns, the buffer block gives it to another slice, and that slice rewrites its link entry. The old write then lands last, and the new owner's chase reads a buffer of another queue. Found by the link Murphi model (counterexample L2 in doc/models.rst).
     - serious
     - The dequeue compares its head with every held link write. A write not yet sent is cancelled, and a sent one that is not yet acknowledged holds the dequeue for a slot, so a buffer leaves as ``CELL`` only after every write to its entry is acknowledged. An assertion in ``dqm_link_write`` checks it.
     - ``make model`` (the link model finds it when the rule is taken out); ``dqm_tb +test=contention`` and the slice benches, which check at the pins that no link request names a returned buffer.
   * - 18
     - A queue released in one slot and a new flow in the next slot, with no other tag free: the free pool takes the released tag back three cycles later, so the new flow is dropped. Found by the pipeline Murphi model (P2).
     - minor
     - The interface specification now says that a released tag can be allocated again from the second slot after its release.
     - ``make model``; ``dqm_slice_tb +test=pool``
   * - 19
     - The polynomials of ways 0, 2 and 3 have even weight, so those three index parities equal the key's parity, and a seed only XORs a constant into each index. Every collision is the same under every seed, so a new seed cannot be seen at the pins.
     - minor
     - Part of row 15 and fixed with it. The three parities now depend on the seeds, except under seeds of 0.
     - ``dqm_slice_tb +test=config`` (keys that collided are all placed under new seeds) and the reference model's self-test ``test_hash_not_linear_in_key_and_seed``
   * - 20
     - From a second review of the plan. Slices 1 to 3 drain long queues held in bank 0, so bank 0 reads in every cycle and takes no write. In slice 0 the write of A's entry (B behind A) waits at the top, slice 0 dequeues A from its context, and the buffer block gives A to slice 1, where C joins behind it. If bank 0's write rotation then serves slice 1 first, the entry ends up holding B, and slice 1's queue runs on into slice 0's buffers. This is the fault of row 17, reached from the top's ports.
     - serious
     - None needed. The rule of row 17 already holds it: A leaves as ``CELL`` only after the write of its entry is acknowledged, about 90 cycles after its command in this case.
     - ``dqm_tb +test=reuse`` (both orders of bank 0's write rotation). With the stall on a sent write taken out of ``dqm_link_write`` it fails in every one of 30 seeds, where slice 1 returns slice 0's buffer B as ``CELL``. ``make model`` (the link model, change 2 in its table of checks).
   * - 21
     - Found by a second review of the plan. The class limit is 4 and each frame is a 64-byte cell and a 1-byte end cell. A queue holding two frames gives up one cell, the next frame's first cell joins and its end cell gets ``OVER``. Two dequeues later the following frame joins whole, and a receiver that finds frames by the end-of-packet bit builds one frame from two packets. The ``OVER`` left out of queue order, so it cannot mark the place.
     - serious
     - The limit is tested only on a packet's first cell, and a packet is queued or turned away whole, so a queue may pass its limit by the rest of one packet. Four records of flow key and code keep the rest of a turned-away packet out even after its queue is released. A queue emptied in the middle of a packet is still released, so the rest of that packet starts a new queue, or is turned away after its earlier cells have all left, and the receiver then gives up the frame.
     - ``dqm_slice_tb +test=packets``, which failed on the earlier RTL with the end cell turned away while its first cell was queued, and the frame check at the receiver in every slice bench run; the reference model's self-test
   * - 22
     - Found by a second review of the plan. A flow runs at 295 Mcells/s with a backlog of six cells when a chase read has a double-bit error. New cells keep joining the broken queue, so its count never reaches zero, every dequeue gives ``LOST``, the queue is never released, and the buffer block cannot tell the lost buffers from others.
     - serious
     - A broken queue takes the rest of the packet in progress and turns every new packet away with ``DROP``, so it drains, is released at a packet boundary, and the flow starts a new queue. The buffers behind the bad entry are recovered by the buffer block, one for each ``LOST``, from its own record of the buffers it gave out, since no memory of the block holds their addresses any more.
     - ``dqm_slice_tb +test=broken``, which failed on the earlier RTL (no release after 300 slots of steady traffic, and the rest of a packet queued without its head), and ``+test=lost``; the reference model's self-test
   * - 23
     - Found by reasoning on the fix of row 22. A ``LOST`` result does not wait for the head's link write, because the stall of row 17 compares the head address, which a broken queue no longer has. If the write of a buffer's entry is still out at the top when that buffer's ``LOST`` leaves, and the buffer block hands the buffer to another slice, the old write can land after the new one, as in row 20.
     - serious
     - Each held link write keeps its queue's tag, and a ``LOST`` waits a slot while any write of its tag is held in the slice or unacknowledged at the top (commit b559382). A buffer recovered for a ``LOST`` can then be presented again at once, as after a ``CELL``. Neither Murphi model covers link errors, so the rule is not model-checked.
     - ``dqm_tb +test=lost_reuse``, also run inside ``+test=reuse``, which failed on the earlier RTL for each of seeds 1 to 6. It breaks a queue on slice 0 only, so the tag compare stuck at 0 in slice 1 survives among the top's mutants.
   * - 24
     - The seeds reset to 0, and under seeds of 0 the new hash equals the old CRC. Until the seeds are written, every key still has the 511 partners of row 15, where almost any other seeds leave 127, and 4 + ``STASH_DEPTH`` keys of one family fill their entries and the stash after every core reset. Worked with the reference model's hash: 36 keys that share all four rows under seeds of 0 take 36 different row sets under random seeds and are all placed in ways. Of 3,000 random seed sets, 2,973 left families of 128 keys and 27 left families of 256.
     - minor
     - None in the hash. The chip must write random seeds to every slice after each core reset and before the first descriptor, because a seed is applied only while the slice holds no queue, and fixed seeds give families that anyone can compute. The integration notes ask for this (commit e1df6ab).
     - The separation is covered as in row 15. The seed write after reset is a duty of the chip, which no testbench of the block can check.
   * - 25
     - The plan takes every top gate's enable from registers, the link crossbar's included, but the leaf gates that synthesis infers in the crossbar take their registers' load enable. The entries of each slice's write and read queue at the top load on a push that the bank arbiter decides from the slices' link requests in the same cycle. In run top-r3 those gates are clocked at about 435 ps, and 24 of them miss setup at SS, by up to 90.6 ps (``_23757_``, from ``u_slice0/lnk_rd_addr[2]`` at 1,053 ps, through the arbiter, to the gate at 1,555 ps). The wake-up registers change none of them. Commit 13f44ec keeps the write queue entries on enable muxes, which removes 16 of the 24, but the 8 gates on the read queue entries (``u_read_queue.entry``, 15 flops each, worst -66.8 ps) have the same enable.
     - serious
     - Commits 13f44ec and 4ffe765 keep both queues' entries on enable muxes, and a trial synthesis of the top then infers 98 gates where it inferred 122.
     - Gating checks at SS in the top's sign-off and in flat timing (run release-1.0, where every crossbar gate meets). Row 31 takes the same fix further.
   * - 26
     - With ``STASH_DEPTH`` at 32 each stash entry adds 52 flops (valid, key, tag and class), and a generic Yosys synthesis of the slice RTL counts 4,569 flops against 3,737 at 16. The slice has eight chains, fixed by its scan pins, so each would hold about 570 flops. The plan allows about 500, and the floorplan and scan check in CI fails a chain over 500. At 16 the chains hold 462 to 465 flops (run slice-r4).
     - minor
     - None in the RTL. Commit 4ffe765 lets the check allow 600 flops a chain, because a longer chain costs shift time only (5.7 us a load at 100 MHz), and the plan now gives about 570 flops a slice chain (commit 8df103d).
     - ``scripts/check_floorplan.py`` in CI on the slice placed at depth 32 (run ci-9858d4e), and the scan shift check on every chain (run release-1.0).
   * - 27
     - The seeded rows cost area that the outline did not count. Each index bit is now an XOR of 39 terms, each the AND of a key bit and a row bit that a seed register can invert, so every way has 312 such terms whatever the polynomial. At depth 32 the slice synthesizes to 26,658 cells against 24,528 with the CRC, 2,130 cells and 225 um² more, 6.9% of its standard-cell area (run synth-2). The outline goal of 13,380 um² was set with the CRC, when a 32-entry stash put the standard cells near 51% of the free area. With the seeded rows and the scan flops they come to 4,148 um², 62.4% of the free area in that outline, against the requirements' 52%.
     - minor
     - None in the RTL, since a cheaper hash would give up seed bits. The slice's outline now follows the 52% at 14,712 um², over its goal, and the die-area goals of both levels are listed as pending (commit 10195a6).
     - The die-area goals in sign-off at both levels, pending. Utilisation at placement at the new outline by ``scripts/check_floorplan.py`` (run release-1.0).
   * - 28
     - A parked slice woken by a descriptor and a command in one cycle. The wake-up register opens the gate one cycle later, and the slot goes on from its first cycle, so the descriptor is taken two cycles after it is offered (one before the change) and the command three cycles after (two before). Nothing is lost or taken twice, because a parked slice holds both ready outputs low, and the latency from acceptance is unchanged. The requirements count the 10 cycles of enqueue latency from the slice input, while the plan, the specification and the bench count from acceptance. A descriptor can wait two cycles for the first cycle of its slot, in a running slice as in a parked one, so the plan's bounds give 2 + 8 + 1 = 11 cycles from the input to the committed write. The measured latency gives 2 + 5 + 1 = 8.
     - minor
     - None in the RTL. The specification and the plan now give the bound from the first cycle of ``descN_valid``, with the wait for the slot in it. Without contention the write leaves the slice at most 7 cycles after that cycle (2 of waiting and 5 from acceptance) and is committed at most 8 cycles after it.
     - ``dqm_slice_tb +test=hazards`` measures from the first cycle of ``desc_valid`` to the link write at the slice's pins, prints ``FIGURE enqueue_input_latency_cycles`` (7) beside ``FIGURE enqueue_latency_cycles`` (5 from acceptance), and fails a write more than 7 cycles after that first cycle (commit f46d9e6). With one more register on the write path, in a copy of the RTL, it failed at 8 cycles (run bench-slice-1). The same run offers a descriptor, a command and both in one cycle to a parked slice and fails a wait over two and three cycles (commit 92371a5). The commit at the bank is outside the slice bench and is not measured.
   * - 29
     - A scheduler reset alone, with ``sch_cmd0_valid`` held high through it. Once the lane is resynchronised, ``sch_cmd0_ready`` stays low for one more ``sched_clk`` cycle, because the lane's wake-up register samples the valid after the port gate, which was closed in the cycle before. The specification says that ready is low only in the first cycle of ``sch_cmdN_valid`` after a cycle without it, so a testbench written from it would call this a fault. A simulation of ``dqm_async_fifo`` behind the port gate of ``dqm`` shows ready rising one cycle after the port opens, with valid high throughout. Nothing is lost.
     - minor
     - None in the RTL. The specification's sentence now keeps ``sch_cmdN_ready`` low in the first cycle after the lane is resynchronised, and gives that as the sixth rising edge of ``sched_clk`` after the last reset is released, so a command held through a reset is taken at the eighth (commit 1c3f1b6).
     - ``dqm_tb +test=idle_resets`` holds a command on every lane through each reset alone and fails a rise of ``sch_cmdN_ready`` before or after the eighth edge. Every run of the top bench fails ready high in the first cycle of ``sch_cmdN_valid`` after a cycle without it, and ready low in the second cycle with at most four commands outstanding (commit 1c3f1b6). A copy of the RTL that opens the lane one cycle late fails at the eighth edge (run bench-top-1).
   * - 30
     - The gate in each slice SRAM wrapper takes the macro's own enable, decided in its cycle through a few gates, not a register as the plan asks (commit 29c9c75). The flow hangs the gate so that the SRAM clock pin keeps its place, about 40 ps ahead of the registers' mean arrival, so the gate's clock pin comes earlier by the gate's own delay, and the gate needs about 80 ps of setup against the macro's 50 ps. The clock tree stage of commit f549bfe, on placement parasitics at SS, sizes every wrapper gate to ICGx5, which drives its 25 fF pin in about 68 ps, and clocks the gates at 276 to 304 ps against a register mean of 402 ps. After that stage's repair the write-port gates meet by only +17.9 ps (``u_context_update.u_store.gen_pair[2].u_high.u_write_gate``, from ``u_link_chase.displaced`` through 21 cells) to +40.5 ps, where the slice's worst endpoint is +0.1 ps. The read-port gates have +227 ps or more and the table gates +143 ps or more. In run slice-r4 the macros' own write enables met by +41 to +108 ps, so the gate costs these paths about 100 ps. Between the tree and the final stage the slice lost about 50 ps in run slice-r3 (-54.1 ps to -102.0 ps), which would leave the write-port gates near the slice's worst paths once routed.
     - minor
     - Enable each write-port gate from registers with a superset of the write, known at the start of the cycle (the valid bits of the stages that can write a context), and keep ``wen_in`` as the macro's own enable. A gate enabled straight from a flop on the same tree has about 750 ps to spare, because the flop's output reaches it by about 500 ps and its window closes about 1,290 ps after the edge (1129.9 ps, plus the gate's clock near 280 ps, less 34 ps of uncertainty and 80 ps of setup). Open in the RTL as committed.
     - Gating checks at SS in the slice's sign-off (run release-1.0, where every wrapper gate meets). The RTL is unchanged, so the row stays open against the plan.
   * - 31
     - The top's command FIFOs load their read side on the slice's ``cmd_ready``, which follows the slice's ``sched_ready`` input through four gates, so the leaf gate that synthesis infers on that load enable takes an enable that crosses a slice, against the plan's rule that every top gate's enable comes from registers. Flat timing at SS in run release-1.0 follows it from ``u_reset_control.sched_ready`` through ``u_slice2`` to the gate of ``g_lane[2].u_command_fifo`` and misses by 3.1 ps, while sign-off through the slice's views reads +120 ps on the same path before the top's ECO. The bank arbiters' precedence registers load on grants decided from the slices' requests in the same cycle, and their gates are the next worst there (+11.7 ps flat).
     - serious
     - None in the RTL. Synthesis keeps enable muxes on the command FIFOs' read-side registers and on the arbiters' precedence registers, as row 25 does for the queue entries (commit 6bedef7). The same change alone, in trial top-x4, removed the gate's miss, but the rebuilt top failed flat timing elsewhere through slow edges at the slice pins, which the top's stages now limit to 100 ps in the same commit.
     - Flat timing at SS (``scripts/check_flat_timing.tcl``), trial top-x6 and run clean-f791451 (+9.9 ps).
