xbar-timing: the mended top's timing at placement and at the tree stage
=======================================================================

Trials of the crossbar restructure of commit 542919d and of the tree-stage changes of commits 9763835 and 856c462, on the slice of run layout-5fee292 (main's slice).
Each trial ran in a clone of its commit whose build folder took a copy of that slice's stages.
The slice's synthesis ran again in each, since its inputs name every RTL file, and gave the same netlist.

Crossbar restructure
--------------------

Trial top-w2 (run layout-2921f57's record) had placed the mended top at -132.4 ps, on the slices' read address and valid pins through the write-behind-read compare, the bank arbiters and the write grants into the held writes' entry registers and the lookup's data registers.
In trial top-w2's placed database the write grant settled at about 1,045 ps of the 1,096 ps that a register's D pin allows, and the fill enables of the held entries then fanned out to 136 registers a bank.

Commit 542919d keeps the behaviour at every port that the slices read and changes three things (crossbar note, sections *Bids*, *Writes, acknowledges and ordering* and *Returns*):
compares and bank decodes per bid source, the held writes' row and data a cycle after the grant from a register of each slice's write bid, and the lookup registered as a one-hot entry select whose data the return takes in the next cycle.

Checks run on it, at commit 542919d's RTL (the RTL file is unchanged since):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/unit_benches.sh``
     - 6 of 6 pass; the crossbar's bench checks 166,331 returns and 38,066 acknowledges, 4,617 returns from held writes, 12,189 forwarded returns, longest waits 8 cycles for a write and 7 for a read
   * - ``make bench-dqm`` (signoff ``bench``)
     - 16 of 16 items pass, 295.01 Mcells/s in every throughput figure
   * - ``scripts/wait_slots.sh 1 40`` and ``scripts/wait_slots.sh 41 200``
     - 42 of 42 and 162 of 162 runs pass (``wait_burst`` and ``wait_chase`` in each, seeds 1 to 200 of ``wait_slots`` with 60 windows of 2,000 slots each): no short window among 48,000 slice windows, 295.01 Mcells/s in the worst
   * - signoff ``bench,mutants,coverage`` at the top (CI's step)
     - pass; the surviving mutants are 9, 24 and 96 as before (28 of 30, 19 of 20)

No formal equivalence check was run against the crossbar before the restructure: the values of free held entries and the return of a read that its slice replaces (which the slice never uses) differ by design, so a plain equivalence check would fail on them, and none with those outputs masked was written.

Placement
---------

Trial top-c1, ``make THREADS=4 place-dqm`` at commit 542919d's RTL::

  synthesis: 29,416 cells, 3,780.3 um2 (29,062 and 3,772 before the restructure)
  place: clk worst setup slack 1.8 ps, TNS 0.0 ps, 0 failing endpoints
  place: sched_clk worst setup slack 138.1 ps, TNS 0.0 ps, 0 failing endpoints
  place: 32923 cells and 16850 taps, 4546.6 um2 of cells

against -132.4 ps on 1,320 endpoints in trial top-w2.

Tree stage
----------

Trial top-c1 then ran the tree stage (``make THREADS=4 cts-dqm``) with the far-register copies of commit 9763835 but not yet its bank leads::

  cts: 6 leaf buffer copies for registers over 50 um from their leaf buffers
  cts: clk worst setup slack -63.6 ps, TNS -107.4 ps, 7 failing endpoints   (after repair)

The seven endpoints were the bank returns into the slices' ``lnk_ret_err`` and ``lnk_ret_data`` pins.
On its database (an OpenSTA session at SS with the flow's wire settings) the banks' input paths had far more slack than their returns::

  bank        0      1      2      3      4      5      6      7
  input     6.2   68.3   49.4   78.4   30.8    7.5   97.0   60.7
  return  -40.5  -63.6  -23.3  -31.9    7.3   -9.7  -58.5  -48.6

The farthest register from its leaf driver lies 48.9 um away, where run layout-5fee292's tree stage had left the south slices' port registers 100 to 132 um from theirs.

Trial top-c2, the same tree stage with the bank leads of commit 9763835 (``make THREADS=8 cts-dqm``), read before repair::

  g_bank[0] input slack -31.9 ps, return slack -147.2 ps at SS, lead 57.6 ps
  g_bank[1] input slack  49.3 ps, return slack -192.6 ps at SS, lead 60.0 ps
  g_bank[2] input slack   4.2 ps, return slack -114.5 ps at SS, lead 59.3 ps
  g_bank[3] input slack  78.4 ps, return slack -114.1 ps at SS, lead 60.0 ps
  g_bank[4] input slack  15.9 ps, return slack  -62.3 ps at SS, lead 39.1 ps
  g_bank[5] input slack -29.3 ps, return slack -102.9 ps at SS, lead 36.8 ps
  g_bank[6] input slack  58.1 ps, return slack -182.0 ps at SS, lead 60.0 ps
  g_bank[7] input slack  23.2 ps, return slack -190.9 ps at SS, lead 60.0 ps

and after repair::

  cts: clk worst setup slack -24.1 ps, TNS -62.0 ps, 4 failing endpoints
  cts: 28119 LVT, 7471 RVT, 235 SLVT cells, SLVT share 0.66%

Its registers' arrivals spread from 608.2 to 712.8 ps at SS after the last balance, where trial top-c1's had 584.6 to 661.1: the second feed search loads other tree nets, and groups that the first balance had delayed came last.
The 60 latest registers sit behind the balance's own delay buffers (``skew_delaybuf_88``, ``_89``, ``_91``, ``_97``), which the balance never takes back.
A script of commit 856c462's pass, run on trial top-c2's database, took back 36 such buffers of ``clk`` and left 608.2 to 692.7 ps.

The first attempt at the leads crashed the tree stage twice (signal 11 in ``sta::Properties::getProperty(PathEnd*)``): the input path found was read after the search for the return path, which frees it. Each slack is now read at once.

The slice's tree stage at THREADS=8 with commit 9763835's tree stage gives a database equal byte for byte to run layout-5fee292's (trial slice-c1, ``cmp``): no slice register lies over 50 um from its leaf buffer, and the leads and the take-back pass run at the top alone.

Trial top-c3 ran the tree stage of commit 856c462 (``make THREADS=4 cts-dqm``): the take-back pass left 608.2 to 692.7 ps, and repair ended at -24.1 ps, TNS -55.0 ps, on 4 endpoints.
Its banks' clock pins, though, arrived at 513.6 to 653.8 ps against the top's registers' mean of 666.2 ps: bank 0 152.6 ps early, banks 1 and 2 108 ps early.
The slices' hold budgets on the link returns allow a bank's clock at most 60 ps before the slices' registers' mean (*Specification and plan of the dynamic queue manager*, section *Timing budgets*), which the tree stage put at 620.1 ps.
The leads were aimed at the top's registers' mean, which the banks' feeds themselves move: they load the tree nets above the top's registers, and the last balance moved that mean from 629.7 to 670.4 ps.
After repair each bank's input and return slacks lay within 10 ps of each other but for bank 3 (+154.7 and -24.1 ps).

Trial top-c4 searched each bank that came over 60 ps before the top's registers' mean once more, aimed at 50 ps before it; moving those feeds moved the mean again (to 632.3 ps), banks 6 and 7 ended 134 ps early and bank 1 48 ps late, and the stage read -209.8 ps before repair. It was stopped in its repair.

Commit e09546c aims the banks at the slices' registers' mean less their lead, since the link loop starts and ends at the slices' registers and the top's balance leaves their mean where it is, and searches a bank once more when it ends over 60 ps before that mean.

Trial top-c5 was the first attempt of the main run at commit e09546c (``make THREADS=8 eco-signoff-dqm`` in the working tree, tree stage at THREADS=8 on a placement at THREADS=8 equal in its inputs to trial top-c1's): the banks' leads against the slices' registers' mean were 0 to 60 ps, but the banks' buffers hung 50 to 150 um of wire on the tree's upper nets, the top's registers came 584.6 to 737.7 ps before the last balance and 584.6 to 713.1 ps after the take-back (109 buffers), with their mean at 676.3 ps against the slices' 620.1 ps, and repair ended at -38.8 ps on 2 endpoints (``desc3_ready`` through its port budget, -25.5 ps in an OpenSTA session on the database). Its route stage was stopped.

Trial top-c6 (``make THREADS=4 cts-dqm`` in trial top-c1's clone, at commit 6ce2f39's tree stage) feeds each bank's buffer through a BUFx8 tap buffer at the feeding net's driver::

  cts: clk 9 branches moved ahead of a delay buffer and 0 groups delayed, register arrivals at SS 584.6 to 661.1 ps
  cts: clk 0 delay buffers taken back, register arrivals at SS 584.6 to 661.1 ps
  cts: clk worst setup slack -0.7 ps, TNS -0.7 ps, 1 failing endpoints   (after repair)
  cts: 28063 LVT, 7391 RVT, 374 SLVT cells, SLVT share 1.04%

Its registers' mean is 619.2 ps against the slices' 620.1 ps. Its banks' clock pins arrive at 519.2 to 608.0 ps, so five banks lie 72 to 101 ps before the slices' registers' mean although the last search aimed them at 50 ps: the search does not hold the 60 ps link skew budget. On that database, in an OpenSTA session with both corners, the slices' ``lnk_ret_data`` pins hold with 85.1 ps to spare at FF through the slices' timing views.

The layout run of main (run layout-6ce2f39) takes trial top-c6's stages from floorplan to the tree stage, which ran at THREADS=4 in the clone (its placement equals trial top-c1's), and runs every later stage at THREADS=8 in the working tree.
CI passed 12 of 12 at commit 95cfe15 in a clean clone (``env -i ... bash .ci/run``), 1725 s, beside the tree stages above (run ci-95cfe15).
