wait-mend: link writes no longer wait behind their own slice's forwarded reads
===============================================================================

We mended the lost slots of run bench-wait-slots in the crossbar alone, at commit b439cde; the slice's RTL is unchanged.
The runs below were made in the working tree on the shared machine, four threads at a time.
At b439cde we ran ``scripts/wait_slots.sh 1 200`` (``wait_burst``, ``wait_chase`` and ``wait_slots`` at seeds 1 to 200, 60 windows each), ``scripts/unit_benches.sh`` and ``make bench-dqm``, and a first ``signoff run signoff/dqm.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/top-cov``.
That run showed a top bench case weakened by the mend (below), which commits 76f784c and a4bcd09 mend, and the same ``signoff`` run was made again at each, and ``make model`` at a4bcd09.
The figures of the RTL before the mend come from top bench binaries built in the same way on the crossbar of commit 795aba9, and from the crossbar unit bench run on that crossbar.

Cause
-----

A slice waits for a link write's acknowledgement at two checks.
Its descriptor port closes while four writes are unacknowledged, which with a write in every slot needs each write committed within eight cycles of leaving the slice.
Its dequeue holds a head whose link entry's write is unacknowledged, which needs the write committed within six cycles, since the old tail of a written entry is at least two dequeues from the head.
The top let a write wait longer in three ways.

- A write did not bid while any read bid of its entry was at the bank, its own slice's chase read included, although that slice replaces the read's return with the very write (``lnk_rd_forwarded`` high). In short queues the chase read of an entry follows its write by two cycles, so this was common, and it cost up to four cycles.
- A bank that held two writes committed none in a cycle in which it granted a read, and it granted reads in every cycle while four slices' chase reads met there, forwarded ones included.
- The write rotation put up to three other slices' writes ahead of it.

One case seen before the mend shows the first two together, with c the cycle in which the write left the slice: slice 0's write of entry 11133 at bank 5 waited behind its own chase read from c+2 to c+5, and for room in c+4 and c+5, and was committed in c+7, a cycle after its head's dequeue needed it.

Fix
---

- A read of the writer's own slice that the slice replaces no longer holds the write back. The crossbar judges a queued read by its ``lnk_rd_forwarded`` bit, which is settled from the cycle after the request, and counts a fresh read as replaced only against its own slice's write of the same entry, which is unacknowledged and so forwarded.
- A queued read whose bit is set is answered at once without its bank, and its return carries no data. The bank arrays, the held-write drains and the read rotation see only reads that take bank data.
- Each bank holds four committed writes, not two.

Reads that take bank data are arbitrated, applied and returned as before, so the nine-cycle read bound and the three-cycle bank wait that the chase needs are unchanged.
An uncontended write still leaves the slice five cycles after acceptance and is committed at the end of that cycle.
A write is now committed within three cycles of leaving its slice unless its bank holds four writes and grants reads that take bank data (derivation in the crossbar note, *Write wait*).
The wait still has no bound for every pattern of addresses: four slices can keep one bank reading in every cycle, and only a delay of reads would bound the writes.

We added the steps one at a time, each on a top bench binary built in the same way, with figures taken by hand and not repeated at b439cde.

- The first step alone left ``wait_burst`` failing (1,999, 1,998 and 1,998 descriptors and cells on slices 0 to 2) and ``wait_chase`` failing, and in the crossbar unit bench's replay of the case above slice 0 still had its write acknowledged after seven cycles.
- With forwarded reads from the queue kept off the bank array but still arbitrated, and two held writes, seeds 58 and 97 of ``wait_slots`` still lost two descriptor slots each. That version read row 0 of the bank when a forwarded read won over one that took bank data, and the top bench's ``entry_read_order`` failed on it at seeds 86 and 92 (``a write of buffer 0004's next use (cycle 160586) overtook an older read of its entry in bank 4``); the committed crossbar reads no row for a read answered without its bank.
- With four held writes as well, seeds 1 to 100 and the six seeds that fail before the mend passed, and ``wait_chase`` passed, but ``wait_burst`` left slice 2 at 1,999: eight chase reads that took bank data kept bank 3 reading for eight cycles while it held four writes.
- Answering forwarded reads from the queue without their bank, the third step, made ``wait_burst`` pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check
     - crossbar of 795aba9
     - crossbar of b439cde
   * - ``wait_slots``, seeds 40, 58, 75, 86, 92 and 97, 60 windows each
     - each fails on one slice window (1,999 or 1,998 descriptors, 2,000 cells), as in run bench-wait-slots
     - pass (among seeds 1 to 200)
   * - ``wait_slots``, seeds 1 to 20
     - pass (4,800 slice windows, 624 s with the build)
     - pass
   * - ``wait_slots``, seeds 1 to 200
     - not run (6 of 24,000 windows short at seeds 1 to 100, run bench-wait-slots)
     - 48,000 slice windows, none short, worst 2,000 descriptors and 2,000 cells (295.01 Mcells/s), 838 s of runs
   * - ``wait_burst``, two slots of every port in bank 3
     - fails: slices 0, 1 and 2 at 1,998 descriptors and 1,998 cells
     - passes, 2,000 and 2,000 on every slice
   * - ``wait_chase``, four writes and their own chase reads meeting at bank 5
     - fails: slice 3 at 1,999 descriptors and 1,999 cells
     - passes
   * - ``wait_burst +burst=3`` and ``+burst=4``
     - worst slice 1,995 and 1,994 (run bench-wait-slots)
     - worst slice 1,997 and 1,996 (fail)
   * - crossbar unit bench, the case above replayed at its ports (bank 5)
     - fails: slice 3's write acknowledged after 7 cycles and slice 0's after 8, at most 4 allowed
     - passes
   * - crossbar unit bench, longest wait in random traffic
     - 15 cycles for a write, 7 for a read
     - 8 cycles for a write, 7 for a read
   * - crossbar alone, generic Yosys synthesis (``synth -flatten``, no cell library)
     - 15,469 cells, 1,648 flops
     - 21,690 cells, 2,192 flops

The script's summary at b439cde::

  FIGURE wait_slots_windows 48000
  FIGURE wait_slots_short 0
  FIGURE wait_slots_worst_descriptors 2000
  FIGURE wait_slots_worst_cells 2000
  FIGURE wait_slots_worst_mcells_per_s 295.01
  wait_slots seeds 1 to 200, 60 windows of 2,000 slots each, 838 s of runs
  1389 s in all
  202 passed, 0 failed

The crossbar unit bench before the mend::

  FAIL cycle 35 slice 3: write 009d acknowledged after 7 cycles, at most 4 expected
  FAIL cycle 36 slice 0: write 0085 acknowledged after 8 cycles, at most 4 expected

The unit bench failed on three planted faults in the mended crossbar: every read of the writer's own slice let past its write (10 wrong returns), no read holding any write back (270), and the forwarded bit judged in a read's request cycle (15,041).
A copy of the link Murphi model whose writes pass every read of their own slice failed after 3,688 states (read older than the slice's own acknowledged write).

Under ``signoff`` (``--only lock,design,bench,coverage,mutants``) the top passed design (14 of 14), bench (16 of 16, every throughput figure 295.01 Mcells/s), coverage (100% of 1,113 lines, 99.09% of 438 branches, the crossbar's only miss the saturated error count) and mutants at each of the three commits below.
``make bench-dqm`` at b439cde passed design and bench in 152 s. At a4bcd09 mutant 95 is caught again, and the survivors are those of run bench-top-2.

.. list-table::
   :header-rows: 1

   * - ``signoff`` run
     - mutants, all
     - mutants, control
     - survivors
   * - b439cde
     - 28 of 30
     - 18 of 20
     - 9, 24, 95, 96
   * - 76f784c
     - 28 of 30
     - 18 of 20
     - 9, 24, 95, 96
   * - a4bcd09
     - 28 of 30
     - 19 of 20
     - 9, 24, 96

Mutant 95 holds ``entry_tag[i] == dequeue_tag`` at 0 for one of the six held writes in ``tag_in_flight`` of slice 1, so a ``LOST`` no longer waits for that write of its queue, and the ``lost_in_flight`` phase of the ``reuse`` run caught it before the mend (run bench-top-2).
That phase filled bank 0's two held writes with two of flow K's writes, so that the write of F5's entry for cell Y waited at the top unacknowledged.
With four held writes it was committed at once, and the mutant survived the first run.
Commit 76f784c added a write on each other slice's backlog in bank 0, sent with K's: Y's write waited again, and the phase failed on a copy with ``tag_in_flight`` off in every slice (``link write naming 0106 landed on the entry of buffer 0360``), but one of K's writes could now lose bank 0's write rotation and wait as well, which put Y's write behind it in the slice's buffer and out of the mutant's reach (F5 back 154 cycles after F's commands with the mutant, as without it).
A bench that sent K's writes first and the backlog writes after them, which was not committed, left Y's write alone in the slice. On a copy of the RTL with the compare held at 0 for the first held write in every slice, each ``LOST`` then came back 33 or 34 cycles after F's commands, where it waits 137 to 139 cycles on the RTL, but the next slice's write of F5's entry no longer came first, since the backlog writes had moved bank 0's write rotation, and the case passed.
Commit a4bcd09 therefore has two backlogs other than the next slice's write bank 0 first and K's two writes fill its last two held places, so Y's write is the only one that the broken slice holds and the next slice is first in the rotation, as the case had it with two held writes.

What failed or was not run
--------------------------

- The new case in the top bench, ``wait_chase``, follows the plan of the case above but not its cycles: its four ports write bank 5 in one cycle in the order 1, 2, 3 and 0 and read their entries there, forwarded, but the bench's steady queue of about six cells puts each chase read five cycles after its write, not two, and on the old crossbar slice 3, not slice 0, loses the slot. The case's own cycles are replayed at the crossbar's ports by its unit bench, where the old crossbar commits slice 3's write in c+6 and slice 0's in c+7, as seen before.
- The write's wait still has no bound for every pattern of addresses (crossbar note, *Write wait*), and ``wait_burst`` with three or four slots of every port in one bank fails.
- Nothing was synthesized with the cell library, placed or timed. Each slice's ``lnk_rd_forwarded`` now reaches the write grant, the read requests, the read queue's pop and the drains, where it reached only the error count before, and the two more held writes a bank (544 flops in all) widen every read's held-write lookup. The generic synthesis above is the only area figure. Main's top has no layout with the mend.
- Gate-level simulation and CI (``.ci/run``) were not run.
- ``lock`` did not apply in this working tree, which had no copy of the locked limits beside it, nor in the CI dry runs ci-2921f57 and ci-5f4b4d3, whose clones had none either.
- The arbiter's bounded proof was not repeated, since ``dqm_bank_arbiter`` is unchanged; no formal check covers the new crossbar logic.
- The link model still grants a forwarded read through its bank's rotation, where the crossbar answers it without its bank; both leave its data unchecked.
- ``scripts/wait_slots.sh``, the unit benches and ``make bench-dqm`` ran at b439cde only. Commits 76f784c and a4bcd09 change only the ``lost_in_flight`` phase, whose bench runs passed under ``signoff`` at each.
- No slice file changed. ``make bench-dqm_slice`` at b410d90 passed design (14 of 14) and bench (15 of 15, enqueue latency 5 cycles from acceptance and 7 from the input) in 35 s; the slice's coverage and mutants were not run.
- ``make model`` at a4bcd09 passed both models: the link model, whose writes no longer wait for their own slice's forwarded reads, in 264 s on 4 threads (22,647,945 states, against 17,578,749 before), 36 s inside the make file's limit of five minutes, and the pipeline model, unchanged, in 85 s.
