Stash sizing
============

Each slice looks its flows up in four table ways of 256 entries and in a stash of ``STASH_DEPTH`` entries held in flops.
Every way has its own seeded index (interface specification, *Table hash*), so a key has four candidate entries, and the stash is searched in parallel with them.
A new flow takes the first free entry of its four in way order, and the lowest free stash slot only when all four are taken.
An entry stays where it was placed until its queue is released, and nothing moves from the stash back into a way.
With 512 tags on 1024 way entries the ways are never more than half full.

A new flow that finds no free way entry and no free stash slot is dropped with ``DROP`` even though a tag is free.
The stash depth sets how close to 512 flows a slice can run before that happens.
Depths from 8 to 32 are accepted and 32 is built, because it came nearest the planned slice size at the first synthesis (22,340 cells against 20,757 at 16, run synth-1).
The depth changes area only, not throughput.

Method
------

We ran the Python reference model of one slice with random 39-bit keys (reserved keys excluded), all seeds at 0, and flows of one cell each.
Each depth was run under three loads:

* Fill. New flows arrive and none leaves, until 512 flows are live or the first drop.
* Ramp. The slice is filled to 256 flows and churned for 1024 arrivals, then one flow is added every 256 arrivals. Every other arrival replaces a live flow picked at random. The figure is the number of live flows when the first cell of a new flow is first dropped.
* Turnover at 512. The slice is kept full, and each new flow arrives in the slot after a random live flow is released, so a tag is always free. The first 2048 arrivals are not counted.

Every depth sees the same keys, because the same generator seeds are used for all of them.
The table was produced by ``python3 model/stash_study.py`` with its default settings (40 fill runs, 6 ramp runs, 4 turnover runs of 25,000 arrivals).
It takes about 110 s on one core.
We ran it again on the seeded-row hash with ``STASH_DEPTH`` at 32 and got the same table, because under seeds of 0 that hash gives the same index as the CRC before it.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``STASH_DEPTH``
     - fill runs dropping below 512 flows
     - ramp, mean flows at first drop
     - ramp, lowest flows at first drop
     - ramp runs with a drop
     - first cells dropped at 512 flows with turnover
     - mean stash entries in use at 512 flows
   * - 8
     - 0 of 40
     - 392
     - 369
     - 6 of 6
     - 3.11%
     - 7.6
   * - 16
     - 0 of 40
     - 457
     - 447
     - 6 of 6
     - 1.51%
     - 14.6
   * - 24
     - 0 of 40
     - 500
     - 477
     - 6 of 6
     - 0.30%
     - 19.2
   * - 32
     - 0 of 40
     - 502
     - 502
     - 1 of 6
     - 0.003%
     - 20.4

* A slice that only fills never dropped a first cell below 512 flows, even with 8 entries.
* Turnover is what fills the stash. A stash entry is freed only by its own flow, and at 512 flows about 20 entries are in use when the stash has room for them. Any depth under that drops first cells steadily at full load.
* With 32 entries one ramp run in six dropped, at 502 flows, and the drop rate at 512 flows is 3 in 100,000.

Chosen depth
------------

With ``STASH_DEPTH`` at 32, as built, one ramp run in six dropped a first cell, at 502 live flows, and the other five reached 512 flows without a drop.
At 512 flows with turnover 3 in 100,000 first cells are dropped (3 of 100,000 arrivals), and about 20 stash entries are in use, so 12 are left for bursts of new flows.
At 16, as first built, first cells start to drop at about 457 live flows (447 in the worst run), and 1.5% of first cells are dropped at 512 flows.

Limits of the figures
---------------------

* The ramp figure depends on how long the slice stays at each flow count. At depth 16 the mean first drop was 477 with one flow added every 64 arrivals (``--churn 64 --ramp-runs 10``) and 441 with one every 1024 (``--churn 1024 --ramp-runs 4``). A slice that stays near one count for long will drop somewhat earlier than the table shows.
* These are figures of the reference model. They hold for the RTL as long as its insert takes the lowest free way, as the model does.
* Keys are uniform and random, and every seed is 0, under which the index is the plain CRC of the key. Under any fixed seeds a key shares all four indexes with at least 127 others (511 under seeds of 0), and 4 + ``STASH_DEPTH`` of them live at once fill their way entries and the whole stash. Which keys those are depends on the seeds, so the software can break up such a set by emptying the slice and writing new seeds. The slice bench checks this (``+test=config``).
