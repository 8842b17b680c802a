bench-wait-slots: slots lost while a link write waits at its bank
=================================================================

We ran ``scripts/wait_slots.sh`` (``make wait-slots``) on the tree of commit 62e3bee, whose RTL is that of commit 63eeb57.
It builds the top bench with Verilator 5.046, runs ``+test=wait_burst +seed=1`` once and ``+test=wait_slots +windows=60`` at seeds 1 to 100, four runs at a time, at ``clk`` 1.1299 ns and ``sched_clk`` 1.25 ns.
Both cases fail on the RTL of commit 63eeb57: the script ends ``94 passed, 7 failed``, the seven being ``wait_burst`` and six seeds of ``wait_slots``.
The machine was shared with layout runs (load about 12 on 15 cores).
The build took 327 s and the hundred runs 236 s, 564 s in all.
A run of 60 windows takes about 9.2 s, about 45 us of simulated time a second (40,000 ``clk`` cycles).

Both cases stay outside ``signoff``, since the bench already has the twelve runs that ``signoff`` allows.
``signoff run signoff/dqm.toml -j 4 --only design,bench`` on the same tree passes design and bench (16 of 16 items, 80 s), and the workload run's output equals that of commit 63eeb57's bench line by line.

Traffic and figures
-------------------

``wait_slots`` gives each port two to four flows, whose packets of one to eight cells interleave cell by cell, and draws every buffer from the free buffers of all eight banks.
It builds a backlog of 6 to 15 cells a port, then offers a descriptor on every port in every slot and a command in every slot for a queue, drawn at random, that holds a cell not yet commanded.
It counts windows of 2,000 slots back to back, prints every window in which a slice took fewer than 2,000 descriptors or gave fewer than 2,000 cells, and fails after the last window.
Each window takes 8,000 cell records, so a run holds at most 60 windows.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wait_slots``, seeds 1 to 100
     - ``wait_burst``, seed 1
   * - slice windows run
     - 24,000
     - 4 control, 4 with the burst
   * - slice windows short
     - 6
     - 0 control, 3 with the burst
   * - worst descriptors in 2,000 slots
     - 1,998
     - 1,998
   * - worst cells in 2,000 slots
     - 2,000
     - 1,998
   * - worst window's rate
     - 294.72 Mcells/s
     - 294.72 Mcells/s

The short windows of ``wait_slots``, each the only one of its run::

  seed 40: wait slots window 47 slice 2: 1999 descriptors and 2000 cells in 2000 slots, 11 cells held
  seed 58: wait slots window 48 slice 3: 1998 descriptors and 2000 cells in 2000 slots, 10 cells held
  seed 75: wait slots window 23 slice 1: 1999 descriptors and 2000 cells in 2000 slots, 11 cells held
  seed 86: wait slots window 0 slice 0: 1999 descriptors and 2000 cells in 2000 slots, 9 cells held
  seed 92: wait slots window 22 slice 0: 1999 descriptors and 2000 cells in 2000 slots, 9 cells held
  seed 97: wait slots window 29 slice 3: 1998 descriptors and 2000 cells in 2000 slots, 8 cells held

That is one slice window in 4,000, and seeds 1 to 39 lose nothing, so fewer seeds can pass on this RTL.
An earlier run of 50 windows at the same seeds found the same six windows.
No window of ``wait_slots`` lost a cell, only descriptors.

``wait_burst`` gives each port one flow over a backlog of four cells and takes port N's buffer in slot S from bank (2N + S) mod 8, so no two ports share a bank in a slot.
Its control window of 2,000 slots passes on every slice.
In its second window every port takes its buffer from bank 3 for two slots, and slices 0, 1 and 2 then take 1,998 descriptors and give 1,998 cells::

  BENCH FAIL 3 slices short of one descriptor and one cell a slot after 2 slots of buffers from bank 3, worst 1998 descriptors and 1998 cells in 2000 slots (test wait_burst, cycle 12673, 14319.788 ns)

With ``+burst=1`` the run passes, with ``+burst=3`` the worst slice has 1,995 of each (294.27 Mcells/s), and with ``+burst=4`` 1,994 (294.13 Mcells/s).
Seeds 1 to 4 give the same counts on every slice, since the banks follow the slot and not the seed.

Cause
-----

We read the crossbar and slice signals around the losses with a copy of the bench that printed them, outside the repository.
In ``wait_burst`` all four slices send a link write to bank 3 at cycles 9684 and 9687.
The bank holds two writes from cycle 9687 and then grants one chase read in each cycle from 9689 to 9696, so it writes none of them and takes no other.
From cycles 9692 and 9693 the writes of slices 0 and 1 are also held back by their own chase reads of the same entries, which bid at bank 3 (``write_bid_clear`` low), and slice 2's write is held so at 9696.
At cycle 9697 slices 0, 1 and 2 each have four unacknowledged writes, so ``desc_open`` is low, and the head's link write is one of them, so the dequeue compute finds ``head_in_flight`` and holds the command a slot.
Seed 40 of ``wait_slots`` shows the same wait without the burst: bank 3 held two writes and granted reads in seven cycles in a row, slice 2's write waited nine cycles, and its fourth unacknowledged write closed the descriptor port for one slot.

Not checked
-----------

- The cases are not in CI, since they fail, and they have not run under coverage, mutants or gate-level simulation.
- The earlier figure of about one short window in a thousand came from two flows a port and runs of three windows; we did not repeat that traffic here.
- Only Verilator has run the cases.
