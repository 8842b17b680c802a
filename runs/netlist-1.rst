netlist-1: first netlist checks of both levels
==============================================

We ran ``signoff`` on the synthesized netlists of both levels with ``--only lock,design,bench,size,gatesim,structure,crossings,goals,faults`` and ``-j 3``, first on the RTL of f092ed7 (``build/signoff/nl-dqm_slice``, ``nl-dqm``) and again after the fixes below (``nl2-dqm_slice``, ``nl2-dqm``).
No final database of the present RTL existed, so structure, crossings and the final netlist's gatesim could not run there.
They ran instead on the slice database of run slice-r1, through a configuration kept outside the repository whose files name copies of that database and of a synthesis rebuilt from its commits (RTL of f83c8be, synthesis scripts of e6050fd).

Both levels failed gatesim on ``1_synth.v``::

  fail synth/test=hazards,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL desc_ready high twice within three cycles (test hazards, cycle 280, 315.807 ns)
  fail synth/test=workload,seed=1: fails from seed3, ones: %Error: dqm_free_pool.sv:122: Assertion failed in dqm_tb.dut.u_u_slice2.u_free_pool: 'assert' failed.

In the slice netlist every flop sits behind the root clock gate.
The slice bench changed ``rst_n`` by a non-blocking assignment on the clock edge, and in the zero-delay netlist that change raced the gated edge.
At the release, ``slot_cycle[0]`` still saw the reset while ``slot_cycle[1]`` already did not, so the slot ring held two ones (011, 110, 101) and ``desc_ready`` rose in two cycles of every slot.
The RTL, with the same gate, ordered the two the other way, and a netlist run with separately modelled cells did too.
The bench now drives every slice input 0.1 ns after the edge (15af86e).

At the top the slices are simulated as RTL, and their reset is the top's ``slice_reset_n`` register, which keeps its start value until the first ``clk`` edge.
From a start of all ones a slice spends that edge with ``rst_n`` high on random state, and the free pool's rule on released tags fired at 1 ns.
The request rules of the six slice modules that have them now wait for a cycle with ``rst_n`` low (75d688c, 48d9146).
The flag drives nothing but assertions and synthesis removes it.
The slice netlist keeps its 3,717 flops, and ABC's mapping moved by under 1% because the cell order changed.

.. list-table::
   :header-rows: 1

   * - figure
     - before (f092ed7)
     - after (48d9146)
   * - slice gatesim on ``1_synth.v``
     - 0 of 12 runs, failing from every start
     - 12 of 12 runs from three random starts and all ones
   * - top gatesim on ``1_synth.v``
     - 0 of 12 runs, failing from seed 3 and all ones
     - 12 of 12 runs
   * - slice bench, coverage of lines and branches
     - 12 of 12 runs, 100% and 99.7% (slice-p3)
     - 12 of 12 runs, 100% (840 of 840) and 99.7% (342 of 343)
   * - slice mutants, all modules and control
     - 27 of 30, 18 of 20 (slice-p3)
     - 27 of 30, 18 of 20
   * - top bench and mutants (``mut-dqm``, RTL of 75d688c)
     - 16 of 16 runs, 27 of 30 and 16 of 20 (ci-b68b3dd)
     - 16 of 16 runs, 27 of 30 and 15 of 20
   * - slice synthesis, cells (logic cells)
     - 21,921 (20,181)
     - 21,785 (20,122)
   * - top synthesis, cells (logic cells)
     - 14,130 (13,048)
     - 14,130 (13,048)

On the slice-r1 database (``r1-dqm_slice``, ``r1-gatesim-dqm_slice``) structure passed 6 of 6 items, crossings 2 of 2 with shift mode not searched, equiv 6 of 6 in 26 s and rtl 6 of 6 in 133 s.
Gatesim passed 20 of 20 items there with the bench of that commit and the drive delay above.
That database is older than the present RTL, so these verdicts do not carry over.

The slice's next final database, synthesized from the RTL of f092ed7, followed.
Its RTL differs from ours only by the request rules' flags, which synthesis removes, so we judged it with our RTL and bench and with its own ``1_synth.v`` (``f1-dqm_slice``, again through a configuration kept outside the repository).

.. list-table::
   :header-rows: 1

   * - check
     - result on the slice's final database
   * - structure
     - 6 of 6 items
   * - crossings
     - 2 of 2 items, 0 crossings; ``shift`` was not searched, since it only shifts the chains
   * - equiv
     - 6 of 6 items in 41 s, with ``scan_en`` and ``test_mode`` at 0 and ``scan_out`` not compared
   * - rtl
     - 6 of 6 items in 232 s, with the same holds
   * - gatesim
     - 24 of 24 items, every run on ``1_synth.v`` and on the final netlist from three random starts and all ones
   * - faults
     - 1 of 1, ``unstitched_chains`` caught by ``structure:constant_output``

The slice was then routed again from the frozen RTL of 762dfe8, whose ``1_synth.v`` is identical to ours.
We placed copies of that final database and its GDS in our build and ran the committed configuration on them (``f2-dqm_slice``): structure 6 of 6, crossings 2 of 2, equiv 6 of 6 in 40 s, rtl 6 of 6 in 226 s, gatesim 24 of 24 and faults 1 of 1.

A trial of the top's structure and crossings on its synthesized netlist, linked without placement (``pre-dqm``), found only what such a netlist lacks: unstitched scan pins and the slices' unconnected supplies.
Crossings in ``func`` also listed ``u_sliceN.scan_out[1]`` as asynchronous, because the slice Liberty views that this trial read, written from an earlier placed slice, give that pin no arc.
In ``shift`` the same trial listed 54 crossings from the resets past the bypassed reset synchronisers.
Sign-off did not search ``shift`` in the stitched slice databases, since every flop there is a scan flop, but the top keeps its reset synchronisers out of the chains.

Views written by ``flow/abstract.tcl`` from the slice's final database give ``scan_out[1]`` its arc from ``clk``.
With those views, and an entry of scheme other for the resets in ``shift`` (ae915dd), crossings passed 9 of 9 items on the linked top netlist (``pre3-dqm``).
Its structure items still fail there for the unstitched scan pins and the slices' supplies, as a netlist without a layout must.

With ``STASH_DEPTH`` set to 32 in a scratch edit that was not committed (``stash32-dqm_slice``), every slice run passed on the RTL with the present bench, and on the RTL as Yosys reads it (the mutants check's runs with no mutant) with the bench both before and after the drive delay (``stash32-oldbench``).
The table run's miss at that depth, which ``signoff/pending`` still lists, no longer appears on the present RTL, and we did not look for the change that removed it.
The mutants then caught 25 of 30 against the 26 required, with two new survivors in ``dqm_stash`` (``match_slot_next`` bit 0 stuck at 1, ``match_class_next`` bit 2 stuck at 0), and 18 of 20 in control logic.
Gatesim, size and the flow were not run at that depth.

Not run: any check on a final database of the top, which had not been routed, and the top's fault, which needs one.
The slice's ECO database was not judged either, since none had been written.
