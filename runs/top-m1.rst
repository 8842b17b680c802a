top-m1: the top's M7 straps between the reserved tracks, to global route
========================================================================

``make abstract`` and ``make groute-dqm feed-points`` (4 threads) on an empty build folder at commit 6a5c920, with the release 1.2 RTL.
The slice ran through placement only, so the top reads the slice's placed abstract.
The same top, from the same scan database, was built to global route with the power grid stage of release 1.2 (commit ba84294) for the figures before.
The trial judges the grid and the reserved tracks, not timing.

Cause
-----

Release 1.2's grid put 0.544 um M7 strap pairs every 13.568 um over the top's rows and over each slice.
Each pair, 1.408 um across, took five or six adjacent reserved tracks, and the routing-rules check, which left supply nets out, did not see them::

  reserved M7 tracks open: 885 of 1097, 212 taken by supply metal (17716.98 um and 6478 via boxes), 0 by signal wire
  FAIL 885 of 1097 reserved M7 tracks open, 1097 needed; supply metal takes 212 with 17716.98 um and 6478 via boxes, first VDD at (276.372, 5.680) um

Fix
---

Every M7 strap is now 0.032 um wide, on the first (``VSS``) and third (``VDD``) free track between two reserved ones, with a pair every 2.048 um over the top's rows, every 1.024 um over the slices and one down the middle of the channel between the slices (6a5c920).
Without that channel pair, pdngen's channel repair put a pair of its own at the channel's centre, with ``VDD`` on the reserved track at x = 140.304 um.
With the slice pairs on the core pairs' tracks, pdngen left out 65 M7 to M8 vias at ``u_slice3``'s north edge (PDN-0110), so the slice pairs stand halfway between.

The drop was estimated with ``analyze_power_grid`` at sign-off's resistances and the committed feed points, with each slice at 28.17 mW, each link bank at 3.71 mW and the top's cells at 4.3 mW spread by area.
It is not sign-off's figure, which needs the routed layout and the workload's power.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 grid
     - this grid
   * - M7 straps
     - 0.544 um pairs, 13.568 um pitch
     - 0.032 um pairs, 2.048 um (rows) and 1.024 um (slices)
   * - reserved M7 tracks open, routing-rules check (power grid, placement, global route)
     - 885 of 1,097
     - 1,097 of 1,097
   * - reserved M7 tracks open, ``flow/lef.tcl`` on the placed database
     - 885, 212 covered
     - 1,097, 0 covered
   * - router's checker with a bus wire on every reserved M7 track
     - 324 markers (264 shorts, 60 spacing)
     - none
   * - V6 cuts at a crossing with a slice strap
     - 28
     - 4
   * - drop estimate, power grid database, macros only
     - 1.64% ``VDD``, 1.62% ``VSS``
     - 1.03% ``VDD``, 1.02% ``VSS``
   * - drop estimate, placed database, with the top's cells
     - 1.64% ``VDD`` at ``u_slice2``, 1.62% ``VSS``
     - 1.03% ``VDD`` at ``u_slice3``, 1.03% ``VSS`` at ``u_slice0``
   * - placement, setup on ``clk`` at SS
     - -60.3 ps, 2 endpoints
     - -80.7 ps, 2 endpoints
   * - global route, M7 capacity and overflow
     - 749,297, none
     - 747,586, none

Sign-off read 1.645% on release 1.2's grid, so the estimate holds for it.
Two other densities were estimated on the power grid database: a pair every 1.024 um over rows and 0.512 um over slices read 0.88%, and a pair every 2.048 um over both 1.16% and 1.13%.
The placement slack moved by 20 ps on a change that the placer sees only as M7 capacity, as the top's results do on any change.

For the bus wires, a net of its own got a minimum-width M7 wire on each of the 1,097 reserved tracks from y = 0.5 to 420.5 um, on the placed database with the rule script's M7 obstructions removed, and ``drt::check_drc`` judged the whole die.
This covers the strap ends at the slices, the banks' halos and the die's margins, where the 0.032 um straps have end-of-line rules that the wider straps did not.

The slice's figure is unchanged, 374 of 437 reserved M6 tracks open, with 63 under its supply straps (5,434.13 um and 1,043 via boxes), against the 66 that the check asks, so the slice's grid stays as it is.
The feed points rebuilt from the new grid equal the committed ones.

The bad-input harness on the placed databases made the supply case fail the check at both levels (1,097 to 1,096 open at the top, 374 to 0 in the slice), and the check of release 1.2 did not count the strap in either.
It could not make its clock and signal cases, which need routed wire.

Not run: the clock tree, detailed routing, the deck's DRC on the 0.032 um straps and their single-column V6 vias, sign-off's IR drop, the hand-off views and CI.
