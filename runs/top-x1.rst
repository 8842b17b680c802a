top-x1: the top's ECO on slice views written at 150 ps of input slew
====================================================================

A trial, by hand, in a copy of run clean-1b9c679's build folder, with the change that ``flow/view_slew.tcl`` now makes: the slice's timing views (the abstract that the top's stages read, and the hand-off views that the top's sign-off reads) take their arcs at 150 ps of input slew, and give every data input of the slice, buses included, a ``max_transition`` of 150 ps.
Only the top's ECO stage ran again (``flow/eco.tcl`` and ``flow/eco_swap.tcl`` on the final database of run clean-1b9c679, with that run's sign-off parasitics), then the top's views, ``signoff run signoff/dqm.toml -j 10 -D stage=7_eco`` without ``--record``, the flat timing check and the skew check.
The placement, tree and route stages of the top were not run on the new views; make would run them again.

On the new views the setup arc of ``desc_valid`` at SS is 106.4 ps (68.7 before) and that of ``rst_n`` 438.7 ps (401.0).

The ECO's repair::

  repair_design: 247 buffers on 201 nets over the slew limit (87 on 72 in run clean-1b9c679)
  repair_timing -setup -setup_margin 15: -22.4 -> +6.2 ps, 130 cells resized (121 by Vt), 2 endpoints left under the margin
  repair_timing -hold: 90 hold buffers
  eco: 474 cells added or resized; 0 violations after the reroute; 14 cells swapped to SLVT; clk +14.4 ps

.. list-table::
   :header-rows: 1

   * - item
     - clean-1b9c679
     - top-x1
   * - flat timing, func SS setup (WNS, TNS)
     - -49.9 ps, -698.1 ps
     - -14.2 ps, -18.7 ps
   * - flat timing, hold (worst of all runs)
     - +5.4 ps
     - +4.9 ps
   * - sign-off setup, hold
     - +18.2 ps, +5.4 ps
     - +14.4 ps, +4.9 ps
   * - sign-off electrical
     - pass
     - fails: 15 slice pins over the views' 150 ps at SS, worst ``u_slice1/lnk_ret_data[11]`` at 340.5 ps
   * - skew across the block (project's check), SS
     - 91.9 ps
     - 93.0 ps
   * - IR drop, power at load, cells
     - 1.64%, 146.73 mW, 21,959
     - 1.64%, 146.76 mW, 22,109

The remaining flat miss (-14.2 ps) runs from link bank 1 through the ECC decode and the return mux to ``u_slice1/u_link_chase.lnk_rd_addr[3]``, where a BUFx16f (``wire9093``) drives the long wire to the slice's ``lnk_ret_data`` pin and the slice's input buffer takes 238 ps with that wire, on one of the pins whose slew the ECO left over the new limit.
The ECO's design repair sees those nets through placement estimates once it changes them, and sign-off's extraction then finds them slower.

The change was in the flow from the commit that added this record (a9322de); these figures are not the block's, which stay those of run clean-1b9c679.

Full run on the change, stopped
-------------------------------

``make signoff`` in run clean-1b9c679's clone, brought to commit bed9a71, then ran the slice's views and the top's stages again from placement on the new views (the slice's ECO stage was up to date and took 1 s).
The top's tree stage read -30.3 ps after repair with 3.15% SLVT (+0.0 ps and 1.27% in run clean-1b9c679), and the route stage stopped on its own guard after repair at global route::

  groute: clk worst setup slack -229.1 ps, TNS -16156.4 ps, 346 failing endpoints
  repaired: clk worst setup slack -219.7 ps, TNS -596.6 ps, 6 failing endpoints
  Error: route.tcl, 167 route: setup slack -219.7 ps at global route, more than 50 ps short

The first session's log ended during design repair without the error line; a second session of the same stage, by hand, gave the lines above.
The paths were read in a later session, by hand: an OpenROAD session read the stopped stage's saved database (``5_1_groute.odb``) with the clone's views and constraints at SS, re-estimated the wires from global route and listed the worst path to each of the 12 worst endpoints.
Six fail, and all but one end at a slice's link-return pins, the paths from a link bank through the ECC decode and the return mux (the kind that run top-x1's ECO left at -14.2 ps in flat timing):

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack
     - slew at the pin, wire delay to it
   * - ``u_slice0/lnk_ret_data[21]``, from bank 0
     - -216.4 ps
     - 941.7 ps, 313.2 ps (a BUFx10 drives 60.0 fF)
   * - ``u_slice0/lnk_ret_err``, from bank 5
     - -155.9 ps
     - 826.0 ps, 274.8 ps
   * - ``u_slice0/lnk_ret_data[16]``, from bank 1
     - -118.9 ps
     - 807.6 ps, 268.9 ps
   * - ``u_slice0/lnk_ret_data[20]``, from bank 1
     - -77.0 ps
     - 449.0 ps, 149.1 ps
   * - ``u_slice1/lnk_ret_data[17]``, from bank 1
     - -15.6 ps
     - 497.2 ps, 165.9 ps
   * - ``u_slice1/desc_valid``, from ``desc1_valid``
     - -6.3 ps
     - 380.4 ps, 126.8 ps

Each worst path ends in one long unbuffered wire into the slice pin, with a slew far over both the views' new 150 ps limit and the top's 320 ps.
The stage's log shows how the wire came to be so: design repair at global route fixed 129 slew violations with 204 buffers and took the worst slack from -229.1 to -157.9 ps (on ``u_slice0/lnk_ret_data[21]``), then setup repair removed 33 buffers while its worst slack went to -219.3 ps and its TNS from -5,912.5 to -720.2 ps, and ended with ``Unable to repair all setup violations``::

     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -157.923 |     -155.4 |    -5912.5 |    327 | u_slice0/lnk_ret_data[21]
       421* |      33 |      57 |        0 |      0 |    14 |    -0.0% | -219.297 |      -14.4 |     -720.2 |    327 | u_slice0/lnk_ret_data[21]
      final |      33 |     325 |        0 |      0 |    16 |    -0.0% | -219.658 |       -6.3 |     -596.6 |      6 | u_slice0/lnk_ret_data[21]

The tree stage had already left -30.3 ps on ``u_slice0/lnk_ret_data[14]``.
So on these views the link-return paths to the slices, which carry the largest setup arcs after the change, are what the top cannot meet, and the route stage's setup repair, weighing total slack, trades the worst of them for the rest.
A next attempt would need the link-return wires to the slices buffered to the pin's limit before and after setup repair (or buffer removal kept off those nets), and the return mux placed nearer the slices it feeds; neither has been tried.
The change is therefore taken out of the flow again (the commit after this record's update), so that ``make signoff`` builds what run clean-1b9c679 built, and it stays a trial until the top's stages meet the slower arcs.
