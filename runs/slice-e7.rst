slice-e7: the slice's ECO with setup margin, stopped in its reroute
===================================================================

The ECO stage by hand at commit 7cee5dd (``ECO_SIGNOFF=build/signoff/dqm_slice-final LEVEL=dqm_slice openroad -threads 8 -exit flow/eco.tcl``) on the final database of run slice-r6, with the 400 ps budget on ``lnk_ret_valid`` and ``lnk_ret_id`` (85daee6).
It wrote no database.

Before routing, on sign-off's parasitics of slice-r6, the repairs did what they were asked::

  repair_timing -setup -setup_margin 15: 279 endpoints below 15 ps, WNS -43.8 -> +15.6 ps, 56 cells resized, 2 cloned
  repair_timing -hold -hold_margin 10: 84 hold buffers, WNS -28.1 -> +10.0 ps
  eco: 149 cells added or resized

The stage then tried the detailed router on the touched nets alone, with a full reroute to follow if the router stopped:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - touched nets, passes 0 and 1
     - 2,447 and 713 violations, 19 and about 25 minutes
   * - touched nets, pass 2
     - stopped on ``DRT-1231``, ``u_free_pool.free_map[228]$_SDFF_PN1_/SI`` has no access point (a net that the ECO did not touch)
   * - full reroute in the same session, passes 0 to 2
     - 11,921, 2,467 and 704 violations; the router then ended after starting pass 3, reported 704 violations left, and after filler placement the session failed with ``invalid command name "global_rm"``, a name that the script does not contain

The ECO stage went back to routing every signal wire at once (0f057ed), as in run slice-e6, and the same ECO ran again as run slice-e8.
Nothing of this run was judged by ``signoff``.
