slice-p1: first slice placement
===============================

The first placement of ``dqm_slice`` on its designed floorplan (table SRAMs in mirrored pairs along the north edge, context SRAMs in mirrored pairs along the link edge, 4 um hold-buffer strips), with the RTL as first written.

::

  place: clk setup WNS -177.1 ps, TNS -4468.5 ps
  place: utilisation of the area left free by macros and halos 47.2%
  place: utilisation counted with macros 65.2%

Global routing congestion was local to the context SRAM pin edges (one or two tracks over capacity on a few gcells next to ``u_context_update.u_store`` read data).

The failing paths ran from the dequeue compute to the chase request register (the first chase read of a chain was issued straight from the compute), from the enqueue compute to the notification queue, and from the context SRAM read data into the link write, the notification entry and the context update, 25 to 26 levels deep.
The fix was in the RTL: registered link returns, the first chase read issued one cycle later from a register, and the SRAM read data registered before the wide merges.
