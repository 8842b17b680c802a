top-x10: the top's stages on the slice views of trial slice-x1
==============================================================

The top's stages from synthesis to its final database (``make THREADS=8 build/dqm/6_final.odb``, 21:52 to 22:52), in the clone of trial slice-x1, on that trial's slice views.
The clone holds commit 772b2ba with the three flow files of d269d56, none of which the top's stages up to 6_final read, so these are the stages that ``make signoff`` at d269d56 would run.
It was stopped there, since the top's sign-off extraction, its ECO and its sign-off would not have ended before this session's landing.

The slice's views differ from release 1.1's only through slice-x1's ECO (106 cells added or resized and 152 swapped to SLVT, against 109 and 160), yet the top's tree came out otherwise::

  release-1.1  cts: clk register arrivals at SS 526.5 to 613.2 ps
               cts: clk worst setup slack -45.5 ps, TNS -140.9 ps, 5 failing endpoints
               groute: clk worst setup slack -104.2 ps before repair
               final: clk worst setup slack -23.3 ps, TNS -35.6 ps, 3 failing endpoints

  top-x10      cts: clk register arrivals at SS 521.3 to 651.4 ps
               cts: clk worst setup slack 0.1 ps, TNS 0.0 ps, 0 failing endpoints
               groute: clk worst setup slack -192.4 ps, TNS -1737.0 ps, 24 failing endpoints
               repaired: clk worst setup slack 0.3 ps, TNS 0.0 ps, 0 failing endpoints
               route: 0 violations left by the detailed router; detailed route 2344 s
               final: clk worst setup slack 0.7 ps, TNS 0.0 ps, 0 failing endpoints
               final: sched_clk worst setup slack 65.6 ps

The final stage's own extraction reads hold at -5.7 ps (TNS -24.7 ps), which the top's ECO repairs.
Setup at the final stage is better than release 1.1's by 24 ps, but the tree spreads the ``clk`` registers over 130 ps at SS against 87 ps, so skew across the block, which the top's ECO trims only at the slices' clock pins, may not pass again.
This is one more case of the top moving far on a small change of its inputs (README, Open).

Not run: sign-off's extraction of the final database, the top's ECO, its sign-off, flat timing, skew across the block and the release bars.
