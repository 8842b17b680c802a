ci-3f89702: CI from a clean checkout
====================================

``bash .ci/run`` on a clean checkout of commit 3f89702, with an empty HOME, 15 cores shared with other work.

::

  PASS reference-model (1 s)
  PASS bench-dqm_slice (174 s)
  FAIL bench-dqm (856 s)
          fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
  PASS place-dqm_slice (327 s)
  PASS check-place-slice (18 s)
  PASS floorplan-dqm_slice (2 s)
  PASS vt-dqm_slice (1 s)
  PASS early-dqm_slice (52 s)
  PASS synth-dqm
  PASS early-dqm (36 s)
  PASS x-after-reset (7 s)
  10 passed, 1 failed

The placed slice of this run::

  place: clk worst setup slack 1.1 ps, TNS 0.0 ps, 0 failing endpoints
  place: 22450 cells and 3508 taps, 3125.2 um2 of cells
  place: utilisation of the area left free by macros and halos 47.8%
  place: utilisation counted with macros 65.1%
  check_place: PASS dqm_slice, 12 macros legal, every supply pin connected, constraints clean
  FIGURE slvt_share_pct 0.00
  chain 0: 448 flops on clk   (8 chains, 445 to 448 flops)

* Slice mutants pass (both bars). The top's bench caught 21 of 30 mutants. Most survivors sit in the slices' table logic (a hash bit, a table SRAM address bit, a stash tag bit), which only a table-full case shows; the top bench runs none, while the slice bench does. The miss stands in ``signoff/pending``.
* The CI gate on the placed database was seen to fail once on a real fault before this run: an earlier placement left the supply pins of 3,544 repair buffers and tie cells open, because they were inserted after the power grid's global connect. Placement now ends with ``global_connect``.
* The placed slice reads 47.8% of its free area against the 52% of the floorplan, because the floorplan counts the 4 um hold-buffer strips as used and the hold buffers only arrive with the tree.
