top-r4: the top on the slice's final views, stopped by overflow at slice2's west pins
===================================================================================

``make THREADS=6 route-dqm`` at commit 5207dcd, on the slice abstract of run slice-r6's final stage, with the precedence arbiter and the slice's 740 ps link request budget of run top-g5.

The tree stage read -179.2 ps before its repair and +0.2 ps after.
Global routing then stopped on GRT-0116 with 173 gcells of overflow, all at slice2's west pins (x 0 to 5.1 um, y 45 to 68 um), on the descriptor port nets and the buffers between them and the slice::

  M6             1505240        121591            8.08%             2 /  0 /  2
  M7             1076968         12493            1.16%             0 /  2 / 23
  Total          6651772        557921            8.39%             6 /  8 / 173

The strip beside the slice held a chain of up to six hold buffers on each descriptor input (``desc2_data[10]``: ``hold8826``, ``hold6733``, ``hold8827``, ``input5796``, ``hold8828``, ``hold6734``), spread over 20 um of the strip's height.
They come from the tree, which the tree builder balanced to the slices' clock pins, not to the registers inside them.
A separate session on the tree stage's database read the four slice clock pins at 300.7 to 344.5 ps and the view's insertion on top of that, so the slices' registers arrived about 570 to 610 ps against 516 to 569 ps for the top's registers.
With input delays measured from the top's registers, every path from a port into a slice then needed hold delay at FF.

In the same session the link loop was balanced: with the banks at 569 to 618 ps, the worst request into a bank had +1.6 ps and the worst return into a slice +2.5 ps.
The worst setup left was on the result and ready ports (-8.9 ps at ``desc3_ready``, -8.8 ps at ``deq0_eop``).

The fix is in the tree stage (run top-g6).
