top-x5: the top's route stage without buffer removal, judged at global route
=============================================================================

A trial, by hand, on the tree-stage database of run signoff-3025894, whose route stage had stopped at -184.8 ps after setup repair had removed seven buffers on the link returns into ``u_slice0``.
The change, in a copy of ``flow/route.tcl``: the top's setup repair at global route takes ``-skip_buffer_removal``, as the top's ECO does since trial top-x2.
The stage ran with ``ROUTE_STOP_AT_GROUTE=1`` on 8 threads, so it ended after global route.

::

  before repair:  -140.272 ps, 17 endpoints, worst u_slice0/lnk_ret_err
  signoff-3025894 (removal allowed):  7 removed, 233 resized  -> -184.8 ps, 5 failing endpoints
  top-x5 (no removal):                0 removed, 156 resized  -> -83.9 ps, 4 failing endpoints

Without removal the repair gains 56 ps where with it the path lost 45 ps, but the stage is still beyond the 50 ps at which detailed routing may start.
The worst path runs from bank 1's SRAM through the SEC-DED decoder and the return mux to ``u_slice0``'s ``lnk_ret_err``, and the top's tree stage had clocked the bank SRAMs at 565 to 682 ps at SS against 529 to 619 ps in run release-1.0.
The change is not in the flow, because the flow is release 1.0's and the change would alter that release's top; it is the first candidate for the next top run.
