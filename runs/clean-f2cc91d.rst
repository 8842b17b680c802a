clean-f2cc91d: make signoff from a clean checkout, stopped in the top's route stage
===================================================================================

``make signoff`` in a clean clone of commit f2cc91d under ``/var/cache``, with an empty build folder, thread counts as ``scripts/signoff_steps.txt`` fixes them (18:00 to 20:31, stopped by hand).
Commit f2cc91d set the kit's via resistances in the slice's ECO before the extraction on which its SLVT swap times, on the belief that this extraction had none and that this was why the ECO's timer read the slice at +14.9 ps where sign-off read +2.6 ps.

The belief was wrong. The slice's ECO gave the lines of run release-1.1 to the digit::

  eco: 109 cells added or resized
  eco: 0 violations left by the detailed router
  eco: 160 cells swapped to SLVT for setup, 0 taken back for hold
  eco: clk worst setup slack 14.9 ps, TNS 0.0 ps, 0 failing endpoints

Reading ``build/dqm_slice/6_final.odb`` in a new session and printing the resistance of V1 gave 17.2 ohm before any command of ours: ``setRC.tcl``'s ``set_layer_rc -via`` writes the kit's values into the technology, every stage sources it before it writes its database, so the ECO's extraction had the via resistances all along.
Commit 772b2ba takes the change out again.

The slice's sign-off step then gave release-1.1's figures (setup +2.604 ps, hold +8.078 ps, 28.165 mW; ``runs/signoff.csv`` unchanged), and failed on clock wire off the clock layers as before.
The top's stages repeated release-1.1's summary lines up to global routing (``cts: clk worst setup slack -45.5 ps``, ``groute: clk worst setup slack -104.2 ps``).
The run was stopped in the top's detailed routing, since the top reads the same slice views as release 1.1 and would only have repeated that run, and the cores were wanted for trial slice-x1.

The machine ran slower than in release-1.1: the slice's detailed route took 2769 s against 1725 s, and its ECO step 6739 s against 4196 s, at the same thread counts and with the same results.
