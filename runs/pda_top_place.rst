====================
Top: first placement
====================

The first full top placement (``make place-top`` with tile views written
from a trial clock tree of the tile, four threads) stopped at scan stitching:

.. code-block:: text

   [ERROR FLW-0910] Chain scan_in[32] would hold 6297 flip-flops, over 4000.

The top's own logic has 6,365 flip-flops, 6,297 of them on ``clk``, and the
interface gave the ``clk`` domain one chain. A scratch run with the limit
raised to 6,500 was used only to read timing: worst setup +2.8 ps at SS with
placement parasitics and ideal clocks, worst hold +0.1 ps at FF, and ``shift``
+725 ps. The worst path ran from the core reset synchronizer
(``u_sync_reset.q``) through about 500 ps of buffers to
``u_dispatch.taken_q[5]``.

Two RTL changes followed (commit 6c7aba5). The ``clk`` flip-flops are split
over chains 32 and 33, and the ``pclk`` ones move to chain 34, so the top has
35 chains. Each unit (dispatcher, each row, merge, registers) takes its own
reset copy one stage after the synchronizer, all released in the same cycle,
so no single reset net spans the strip.

The scratch run's 23,160 placed cells had 6.5% SLVT, including about 1,000
hold buffers, most on SRAM inputs.
