signoff-3025894: hold repair kept off the slice's through inputs, with the top's enable muxes
=============================================================================================

``make signoff`` in a clone of commit 3025894, whose build folder held the slice's stage databases up to its final stage from run release-1.0 and the top's synthesis from trial top-x4.
Make judged those stages up to date by their inputs' content and ran the slice's ECO, its views and sign-off, and the top from placement on.
The commit carries two changes: the top's enable muxes of trial top-x4, and a slice ECO that holds the port nets of ``sched_ready`` and ``rst_n``, the two inputs with paths to outputs, through hold repair.

The slice ECO did what it was meant to do.
Its hold buffer ``hold7730`` now sits behind the fan-out buffer of ``sched_ready`` and drives only the wake-up register's branch, and the gates to ``desc_ready`` and ``cmd_ready`` take the fan-out buffer's net directly::

  eco: inputs with paths to outputs: rst_n sched_ready
  eco: 21 shared input nets held through hold repair      (19 in run release-1.0)
  eco: clk worst setup slack 14.7 ps, 0 failing endpoints  (14.9 ps)

Sign-off of the slice failed on setup by less than a picosecond, on the path that was already its worst::

  FAIL  slack        35 of 36 items passed, 209 s
        fail setup/func/SS: -0.000131 ns (at least 0), lnk_ret_data[8] to u_link_chase.lnk_rd_addr[0]$_DFF_P_/D
  SIGNOFF FAIL dqm_slice (not signed off): 27 passed; failed: slack; open: goals

Run release-1.0 had +2.6 ps there.
The ECO moved 109 cells and rerouted every wire again, and its own timer reads the slice about 12 ps better than sign-off does, so a path at +2.6 ps can fall either way.

The top stopped in its route stage::

  0* | ... | -140.272 | -80.1 | -479.5 | 17 | u_slice0/lnk_ret_err
  final | 7 removed, 233 resized | -184.778 | 0.0 | -246.5 | 3 | u_slice0/lnk_ret_err
  Error: route.tcl, 167 route: setup slack -184.8 ps at global route, more than 50 ps short

The slice's views moved by under 5 ps on every arc compared (the setup arc of ``lnk_ret_err`` is 4 ps shorter), yet the top's placement and tree came out differently.
The tree stage gave register arrivals at SS of 497 to 715 ps and bank SRAM clocks of 565 to 682 ps, against 509 to 622 ps and 529 to 619 ps in run release-1.0.
A by-hand session on the saved global-route database (``5_1_groute.odb``, placement estimates) shows the return paths from bank 0 to ``u_slice0`` behind a BUFx6f that drives 38.8 fF into the slice's pin with 335 ps of slew.
Setup repair then removed seven buffers and made the path worse, as it did in trial top-x1.

Neither level reached the project's checks, and the steps that need the top's sign-off failed for want of its files.
Both changes are out of the flow again, so the flow is that of release 1.0, and this run's figures stand for nothing in the README's table.
The top's result moves by far more than either change was worth whenever its inputs move at all, which is now the first thing to fix.
