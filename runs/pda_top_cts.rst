========================
Top: clock tree as built
========================

``make cts-top`` runs ``flow/pda_top/clock.tcl`` on the placed top, with the
tile's views from its clock-tree database and four threads. It took 2 minutes
for the tree and its repair, and 4 more for the reports.

Structure
=========

A trunk of two BUFx12 runs from the ``clk`` pin east along the channel
between tile rows 3 and 4 to a root buffer in the central channel. From there
a spine runs north and south. Each half, quarter and row tap stands at the
middle of what it drives, so every tile clock pin lies the same wire length
from the root, and each row's tap drives the two tiles that face each other
across the channel. A branch of four repeaters runs south from the root into
the band between the SRAMs and tile row 0, and the tree builder hangs the
strip's 2,113 clock loads below it. The 1,647 registers of the sample and
record channels between the tiles hang on a second built tree from the root.
The SRAM clock pins were taken off the clock before the tree was built and put
on the nearest ungated leaf of the strip's tree afterwards.

Balance
=======

The tile's slow view gives an insertion delay of 195.4 to 255.2 ps. The
registers were balanced to the tile pins' arrival plus the middle of that
range less 30 ps, because a clock-tree view reads about 40 ps more than the
routed tile.

.. code-block:: text

   [INFO FLW-0952] Tile insertion 195.4 to 255.2 ps in its view; strip registers 53.0 ps, channel registers -57.6 ps from the target.
   [INFO FLW-0953] 6 delay buffers: strip registers 0.8 ps, channel registers -11.0 ps from the target.

Two delay buffers went ahead of the spine and four ahead of the channel tree.
The sixteen tile pins arrive within 1 ps of each other. The top's registers
arrive between 326 and 760 ps at SS (late): the strip's tree is within 34 ps
from the 5th to the 95th percentile, the channel tree spreads over 90 ps from
rows 2 to 7.

A first try hung every register on the strip's branch. The tree builder then
reached the channel registers up to 700 um away, and the registers arrived
between 337 and 879 ps, with tile flip-flops at 855 ps. Splitting the channel
registers off took 200 ps out of the insertion delay.

Scan chains were regrouped by clock leaf after the tree (4,047 scan inputs
moved), which left 127 hold buffers in the repair.

Timing
======

With placement parasitics and the tree propagated:

==================  ============  ============
figure              func          shift
==================  ============  ============
setup WNS at SS     -19.8 ps      +238.2 ps
setup TNS at SS     -53.0 ps      0
hold WNS at SS      +23.2 ps      +23.2 ps
hold WNS at FF      -2.5 ps       -2.5 ps
==================  ============  ============

The three setup misses are clock-gating checks of the dispatcher's queue gates
behind ``s_axis_tvalid``. The gate's clock arrives 235 ps before the register
that the port budget counts from. In the tree's own repair the SDC had chosen
a reference register 33 ps earlier, and the path passed with +13.4 ps.
Repair at global route therefore keeps 30 ps of setup in hand. The hold miss is
``gen_queue[1].entry[33]`` to ``smp_data[33]`` at FF.
