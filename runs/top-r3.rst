top-r3: the top's shift constraints corrected, judged again
============================================================

The database of run top-r2, judged by ``signoff run signoff/dqm.toml -j 6 --record`` at commit 2ea5e32 after two changes to the shift constraints and one to the sign-off configuration.

In top-r2 the shift mode read -310.7 ps of removal from ``sched_rst_n`` to the scheduler reset synchroniser, -22.1 ps of output hold through the reset bypass, and -269.8 ps of hold on 80 endpoints between the two clocks, all at SS.
The shift constraints timed each reset as an ordinary input of its clock and the two clocks as one.
Both were wrong for shift:

* The scan shift simulation holds both resets high, as a tester does while the chains shift, so the shift constraints now hold ``rst_n`` and ``sched_rst_n`` inactive by case analysis.
  The crossing entry that allowed the reset bypass in shift then matched nothing and was removed.
* No chain holds flops of both clocks, and with ``scan_en`` high no path between the clocks is captured.
  Those paths are now bounded at 1 ns with no hold relation, as in the functional mode; a bare false path left them unbounded, which ``constrained`` failed.

The flow reads only the functional constraints, so the database is unchanged, but the shift file is among the top's stage inputs and ``make`` will rebuild the top from its tree.

.. list-table::
   :header-rows: 1

   * - item
     - top-r2
     - top-r3
   * - removal in shift, SS
     - -310.7 ps on 6 endpoints
     - not timed (resets held)
   * - hold in shift, SS
     - -269.8 ps on 80 endpoints
     - -6.3 ps on 2 endpoints, the scan inputs of the functional hold row
   * - output hold in shift, SS
     - -22.1 ps
     - met
   * - timed endpoints, exceptions
     - 15,476, 12
     - 15,465, 17
   * - verdict
     - ``SIGNOFF FAIL`` (27 passed; failed: ir, slack, electrical; open: levels)
     - ``SIGNOFF OPEN dqm (not signed off): 27 passed; open: ir, slack, electrical, levels``

Every other figure equals top-r2: setup -103.6 ps at SS, functional hold -21.8 ps at FF, 68 slew pins at SS, 290 unbuffered ports, IR drop 6.15%, and drc, lvs, gatesim, mutants and the rest passing.
``runs/signoff.csv`` now holds this run's figures.

The flat timing check, run again with the new shift constraints, reads the functional mode as before (setup -117.9 ps at SS, hold -21.8 ps at FF) and passes shift, with hold +34.4, +18.8 and +10.2 ps at SS, TT and FF, where top-r2 read -301.8 ps at SS.
