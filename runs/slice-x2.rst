slice-x2: the slice's ECO stage under make with the post-route repair session
=============================================================================

``make THREADS=8 eco-signoff-dqm_slice`` in a clean clone of commit e2fad0b (02:59 to 03:48), on the slice's stages of run clean-c1c80eb copied into its build folder; make took them as up to date by their content, and ran the ECO stage again because its inputs now include ``flow/eco_fix.tcl``.
The slice's sign-off extraction of 6_final was reused, since its database equals the one it judged.

::

  eco: 106 cells added or resized
  eco: 31104 wires destroyed, routed again on their guides
  eco: 152 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack 13.6 ps, TNS 0.0 ps, 0 failing endpoints
  eco: 266 nets changed, 2877 s
  eco fix: on the ECO's extraction: 0 pins over the slew limit, 0 over the capacitance limit
  eco fix: nothing to repair, build/dqm_slice/7_eco.odb left as it is

``7_eco.odb`` equals that of run clean-c1c80eb and trial slice-x1 (``cmp``), so the repair session under make leaves a slice with no electrical fault as it was.
This is the first run of ``flow/eco_fix.tcl`` from the make file; at the top it has run only by hand (trial top-x11).
