bench-slice-1: enqueue latency from the input, and the slice bench's surviving mutants
======================================================================================

We ran ``signoff run signoff/dqm_slice.toml -j 3 --only lock,design,bench,coverage,mutants`` on 1ddd353 and again on f46d9e6, which has the bench change below, and ``make JOBS=3 bench-dqm_slice`` on f46d9e6.
The ``hazards`` run was also built by hand with Verilator and run for seeds 1 to 8.
Gate-level simulation, and the top bench, were not run.

Enqueue latency from the input
------------------------------

The requirements count the 10 cycles of enqueue latency from the slice input, and *Design review* row 28 found that the specification and the plan counted from acceptance.
The slice bench now keeps the first cycle in which each descriptor's ``desc_valid`` is high, and the ``hazards`` run measures from it to the link write at the slice's pins.
It prints the result as ``FIGURE enqueue_input_latency_cycles`` beside the figure from acceptance, and fails a write that leaves more than 7 cycles after that first cycle.
The interface specification (section *Enqueue latency*) and the plan now give that bound, 7 cycles to the write leaving the slice and 8 to its commit in the bank, made of up to 2 cycles of waiting for the slot and 5 from acceptance.
The slice bench's link model stands in for the top, so the commit itself is not measured here.

Seeds 1 to 8 all gave::

  FIGURE enqueue_latency_cycles 5
  FIGURE enqueue_input_latency_cycles 7

In a copy of the RTL outside the repository we put a second register after the output register of ``dqm_link_write``, so that every link write leaves one cycle later.
The ``hazards`` run of the new bench then stopped with::

  BENCH FAIL link write for buffer 0181 left 8 cycles after the first cycle of desc_valid (2 waiting), more than 7 (test hazards, cycle 311, 350.834 ns)

Bench verdict
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1ddd353
     - f46d9e6
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 100% (850 of 850)
     - 100% (850 of 850)
   * - branches covered
     - 99.71% (344 of 345)
     - 99.71% (344 of 345)
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - ``bench_enqueue_latency_cycles``
     - 5
     - 5
   * - ``bench_enqueue_input_latency_cycles``
     - not measured
     - 7

Both runs end ``SIGNOFF PARTIAL`` with lock, design, bench, coverage and mutants passing.

Surviving mutants
-----------------

The five survivors are those of the release build, and we found no input sequence that makes any of them differ at the slice's ports or at a check that the specification allows, so no test was added for them.

* 11 (way 2, index bit 4, key bit 37 inverted). The term becomes the row bit XOR the original term, so under one seed every key's way 2 index has bit 4 flipped alike. That renames the rows of way 2 without changing which keys share one, and no port shows a row. A seed is applied only while no tag is allocated, so no entry written under one seed is looked up under another. We confirm that it is equivalent.
* 24 (bit 8 of entry 5 in the head compare of ``dqm_link_write``). The admission check, in the cycle before the slot, passes with at most three writes unacknowledged, and by then the write of two slots back has already been pushed, so only the previous slot's write and the new one can follow. Worked through the count, the buffer then holds at most five writes, and entry 5 is never filled. A probe in a scratch copy of the bench saw at most five in the ``random`` runs of seeds 1 to 3, with acknowledgements delayed. We confirm the argument, although the buffer's own comment counts six.
* 27 (bit 121 of a chase entry's view stuck at 1 on its way back to the context SRAM). Bit 121 is ``spare[4]`` of the context, which no logic reads, so the mutant reaches no output.
* 97 (``link_write_slot`` high on an allocating enqueue). The mutant loads the write buffer entry just past the held writes, which nothing reads, and the output register's address and data, while ``lnk_wr_valid`` stays low because no write is pushed. The specification gives no value to ``lnk_wr_addr`` and ``lnk_wr_data`` without a write, so no check can be made on them.
* 108 (``enqueue_slot`` stuck at 1 for ``deq_bytes``). Both result valids come only in the dequeue and enqueue cycles of the slot, which keep their branches, so ``deq_bytes`` changes only in cycles after which ``deq_valid`` is low. The specification gives no value to the result fields then.

The integration notes still give the old bounds from acceptance and say that no testbench measures from the first cycle of ``descN_valid``. They were not changed here.
