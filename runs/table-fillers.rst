table-fillers: the table runs' filler flows, and the slice's two surviving mutants
==================================================================================

We ran the ``table`` run of both benches with Verilator on copies outside the repository, with the benches' own command line (``+test=table +seed=N +period_ns=1.1299``), on 640789f and on 4eae4f8.
We then ran ``signoff run signoff/dqm_slice.toml -j 2 --only lock,design,bench,coverage,mutants`` on 640789f and again on 2ddcd8d, which has the bench change below (folder ``bench-slice-sbm`` both times).
The top bench was changed in the same way on e21c7fd, its ``table`` run was repeated for seeds 1 to 150 before and after, and ``signoff run signoff/dqm.toml -j 2 --only lock,design,bench,coverage,mutants`` was run on it (folder ``bench-top-tbm``).
Gate-level simulation was not run.

Families and fillers
--------------------

The seeds 28, 33 and 35 that the README lists as failing are those of the top bench's ``table`` run, not the slice bench's, which passes them on both commits.
On 4eae4f8 (CRC hash, 16-entry stash) they are the only ones of seeds 21 to 35 that fail it, for seed 28 with::

  BENCH FAIL slice 1: colliding family 7 placed 19 flows, the first family 20 (test table, cycle 5066, 5724.638 ns)

Before family 7 the run adds 200 filler flows to the 150 already live.
Fillers keep their rows at least two bits from the family's rows, so they never share an entry with a family, but nothing keeps a filler out of the stash.
For seed 28, filler key ``06c75b5d67`` found its four entries taken by other fillers and went to stash slot 0 of slice 1 at 4926 ns (about cycle 4360), as the stash rules require.
Family 7 then had 15 stash slots and placed 19 flows.
Seeds 33 and 35 each had one filler in stash slot 0 of slice 2 (at about cycles 4641 and 4523), with the same result.
The slice was right. A family places 4 + ``STASH_DEPTH`` flows only while no other flow holds a stash slot, and the benches expected it always.

On 640789f both benches pass these three seeds, because the benches have changed since and each seed now draws other keys, but the fault is still in both.
The slice bench fails for 8 of seeds 1 to 400 (96, 180, 203, 279, 292, 326, 327 and 342), for seed 96 with::

  BENCH FAIL colliding family 7 placed 35 flows, the first family 36 (test table, cycle 5858, 6619.519 ns)

There filler key ``102548adf9`` (tag 313) went to stash slot 0 at about cycle 5468, its rows ``75``, ``16``, ``df`` and ``c1`` of ways 0 to 3 being held by the fillers of tags 57, 136, 166 and 287.
The top bench fails for 16 of seeds 1 to 150 (8, 13, 22, 31, 34, 57, 66, 71, 91, 92, 98, 115, 124, 131, 146 and 147), always on family 7.

The slice bench now takes a filler only if one of its four rows is used by no live flow.
The slice may place a filler in any free way, but that row is free when the filler arrives, so no filler reaches the stash.
The top bench had the same filler code and the same fault.
For seed 8, filler key ``4724e35989`` (tag 322) went to stash slot 0 of slice 2 at 5939 ns (about cycle 5256), its rows ``03``, ``17``, ``c6`` and ``96`` being held by other fillers, and seed 13 put key ``589b2f3cb9`` (tag 347) in slot 0 of slice 1 at about cycle 5334.
On e21c7fd the top bench counts the rows of the slice's flows in ``tag_owner`` and takes fillers by the same rule, and seeds 1 to 150 pass.
The changed run still fails on two copies of the RTL with a broken stash.
With a stash that refuses flows whose key has bit 0 set, seed 10 stops at cycle 329 on a drop with table room left.
With a stash that stores tags without bit 8, seeds 8 and 10 stop at cycles 6326 and 6336, on the family hits after the fillers.
The top's five surviving mutants (in ``dqm_enqueue``, ``dqm_notify``, ``dqm_reset_control``, ``dqm_sync`` and ``dqm_link_queue``) were not traced.

Mutants that no port shows
--------------------------

The slice's mutant run on 640789f left these two survivors among the 30 drawn over all modules::

  note: survivor 11 (all): rtl/dqm_hash.sv:67: u_table.gen_way[0].u_hash.key[37] inverted in 'key[i] & (MASKS[b*KEY_W + i] ^ seed[CHOICES[4*(b*KEY_W + i) +: 4]])', in the logic of u_table.gen_way[2].u_hash.gen_bit[4].terms
  note: survivor 24 (all): rtl/dqm_link_write.sv:80: bit 8 of 'entry_address[i]' inverted in 'entry_address[i] == head_address', in the logic of u_link_write.head_match (Yosys's $eq, pin A, bit 8 of 14)

Neither can be seen at the slice's ports, so no bench can kill them.

* Survivor 11 makes the term of key bit 37 in bit 4 of way 2's index ``~key[37]`` ANDed with its row bit, where the design has ``key[37]``. For a given seed the row bit is a constant (1 under seeds of 0), so the mutant inverts that index bit for every key, or for none. Way 2's rows are then only renamed, and every set of keys that shares a row shares one under the mutant too. A seed changes only while no tag is allocated, and every release deletes its table entry before that, so no entry is placed under one seed and looked up under another. The mutated design passed the ``config``, ``table``, ``hazards`` and ``pool`` runs for seeds 1 to 6.
* Survivor 24 changes the compare of entry 5 of ``dqm_link_write``, the sixth held write, which is never filled. The admission check lets a descriptor in with at most three writes unacknowledged in the next cycle. A write acknowledged at the pins in the cycle of the check is popped in the first cycle of the slot, and only the writes of the previous slot and of this one are pushed after the check, so at most five writes are held. A copy of the RTL that printed the count held five writes, four of them sent, in each of the three ``random`` runs, and never six in any of the twelve runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 640789f
     - 2ddcd8d
     - e21c7fd
   * - slice bench ``table``, seeds 1 to 400
     - 8 fail
     - 400 pass
     - not run (bench unchanged)
   * - top bench ``table``, seeds 1 to 150
     - 16 fail
     - 16 fail
     - 150 pass
   * - slice mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20, the same survivors
     - not run
   * - slice coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
     - not run
   * - slice bench runs under ``signoff``
     - 12 of 12 pass
     - 12 of 12 pass
     - not run
   * - top mutants, all and control
     - not run
     - not run
     - 27 of 30, 18 of 20
   * - top coverage, lines and branches
     - not run
     - not run
     - 100%, 98.8%
   * - top bench runs under ``signoff``
     - not run
     - not run
     - 12 of 12 pass
