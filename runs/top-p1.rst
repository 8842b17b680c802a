top-p1: first top placement
===========================

The top ``dqm`` on its 3:2 die (269.2 by 403.8 um), with the slices as hardened blocks read from their placed abstract (clock arcs zeroed, so the slice clock is ideal), the eight link banks in mirrored pairs in the middle band, and the channels measured from the placed objects (11.78 to 11.93 um between slices and band, 12.00 um inside each bank pair).

::

  place: clk worst setup slack 5.8 ps, TNS 0.0 ps, 0 failing endpoints
  place: sched_clk worst setup slack 210.3 ps, TNS 0.0 ps, 0 failing endpoints
  place: 15225 cells and 13360 taps, 2429.1 um2 of cells
  place: utilisation counted with macros 77.9%

* The top's own logic fills 11.2% of the area that macros leave free, so most of the band and channels are empty rows (and taps).
* The scheduler crossing does not fit the 12 um channel between the north slices; only the ``sch_*`` pins pull it there, and part of it sits in the channel above the bank band.
* The slice abstract used here has no clock tree, so paths into and out of the slices are not yet timed with real latency. That needs the routed slice's views.
