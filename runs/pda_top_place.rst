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

Second placement: 35 chains and a reset copy per unit
=====================================================

``make place-top`` ran again from synthesis with the RTL of commit 6c7aba5,
the tile's abstract and timing views from its clock-tree database, and four
threads. The flow SDC now also holds ``scan_en`` off the ``pclk`` flip-flops
in the flow's own mode, where the crossing bound had turned it into a 1 ns
path from a ``clk`` port, and the ``shift`` mode holds SE only where scan
flip-flops exist, so that the synthesized netlist reads it too.

.. code-block:: text

   [INFO FLW-0912] Chain scan_in[32] -> scan_out[32]: 3149 flip-flops on clk, ends on INVx2_ASAP7_75t_R.
   [INFO FLW-0912] Chain scan_in[33] -> scan_out[33]: 3149 flip-flops on clk, ends on INVx2_ASAP7_75t_R.
   [INFO FLW-0912] Chain scan_in[34] -> scan_out[34]: 68 flip-flops on pclk, ends on BUFx2_ASAP7_75t_R.
   top: 23193 cells, LVT 9944, RVT 11735, SLVT 1514 (6.5%, limit 25%)

The die is 228.474 x 866.794 um with a strip of 123.744 um. Timing is read
from the placed database with placement parasitics and ideal clocks:

==================  ============  ============
figure              func          shift
==================  ============  ============
setup WNS at SS     +100.9 ps     +701.6 ps
setup TNS at SS     0             0
hold WNS at SS      +16.6 ps      +16.6 ps
hold WNS at FF      0.0 ps        0.0 ps
==================  ============  ============

The reset is no longer on the worst path. The worst setup path now runs
inside the dispatcher, from ``queue_read[1]`` to ``group_failed``. Placement
added 1,027 hold buffers, nearly all on SRAM write-data inputs.

``make early-top`` ends with ``SIGNOFF PARTIAL`` and no failure in 48 s, but
the tile has no typical view yet, and signoff takes all three of a block's
views or none. Until the typical view exists, the target takes the tile
without views, so the paths through it are not judged there.
``make early-top-synth`` runs the same checks on the synthesized netlist in
37 s, also with ``SIGNOFF PARTIAL``. Run with the tile's views pointed at a
missing folder, as in a fresh clone, it gives the same verdict.

With the routed tile's three views in place, the early runs judge the paths
through the tiles as well. On the placement with closed row channels
``early-top`` gives ``SIGNOFF PARTIAL`` with 5 checks passed and 30,546 timed
endpoints (54 s), and ``early-top-synth`` 4 checks passed and 17,808 endpoints
(36 s), neither with a failure.
