ci-355eae1: the CI gate and tied-on clock gates
===============================================

``bash .ci/run`` on a clean checkout of commit 355eae1 passed ten steps and failed the CI gate on the placed slice::

  check_place: constraints: unconstrained or unclocked scan_out[1]
  check_place: FAIL dqm_slice, 1 faults (0 open supply pins)
  10 passed, 1 failed

``scan_out[1]`` is driven by ``u_context_update.entry_context[3][72]``, whose clock comes from a leaf ``ICGx1_ASAP7_75t_R`` with its ``ENA`` tied to a ``TIEHIx1`` cell.
OpenSTA passes no rising edge through an ICG whose enable is held at 1, so every register behind such a gate reads as unclocked, although sign-off times them.
The slice has four such gates with 280 registers behind them; with the placement of this run, one of them ended scan chain 1.

The gate now counts those registers and the ports they drive and leaves them out (``check_place: 4 clock gates with a tied-high enable, 281 registers and ports behind them``), and it passes on the databases of this run and of ci-b68b3dd.
The four tied-on gates are left by synthesis where a register group's enable folds to a constant; they cost area and clock power and should be removed in synthesis, which is not done yet.
