Dynamic queue manager
=====================

The dynamic queue manager keeps a linked-list queue of cell buffers for every active flow of four 100GbE ports, on the ingress side of a 400G carrier Ethernet traffic manager.
It is closed on ASAP7 at 885 MHz.

* The interface specification gives what is seen at every port and is the reference for the testbenches.
* The plan gives the organisation, the floorplan, the clocking and the budgets, and includes the slice pipeline and the link crossbar.
* The stash note sizes ``STASH_DEPTH`` from the reference model.
* The models note gives the Murphi models and what they found.
* The design review table lists the faults found in the plan and what covers each.
* The integration notes are for the chip team.
* The sign-off note lists the project's own checks beside the sign-off command.

.. toctree::
   :maxdepth: 2

   interface
   plan
   stash
   models
   design_review
   integration
   signoff
