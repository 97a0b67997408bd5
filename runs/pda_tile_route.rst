====================
Tile: routing to GDS
====================

The tile with the regrouped scan chains (see the clock-tree record) went
through ``make route-tile`` and ``make final-tile`` on four threads, with the
stock ORFS settings for ASAP7 on M2 to M6.

Global routing
==============

Global routing had no overflow on any layer, and the post-route repair added
19 hold buffers and no setup buffer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              187303         82067           43.82%             0 /  0 /  0
   M3              282954         94267           33.32%             0 /  0 /  0
   M4              217552         54992           25.28%             0 /  0 /  0
   M5              208937          8366            4.00%             0 /  0 /  0
   M6              133929          3945            2.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 189158 um

The worst setup slack was +139.6 ps and hold +10.0 ps over both corners,
with 58.3% utilization and 4,567 um2 of cells.

Detailed routing
================

The router started from 10,163 markers, mostly short M2 and M3 ends at pin
access, and cleared them in seven passes:

=========  =======  =======  ====  ====  ====  ====  ====
pass       0        1        2     3     4     5     6
=========  =======  =======  ====  ====  ====  ====  ====
markers    10,163   1,318    900   23    2     2     0
=========  =======  =======  ====  ====  ====  ====  ====

Routing took 57 minutes, with 140,600 um of wire and 285,117 vias. The
database had no antenna violation (ASAP7 has no antenna rules).

Finishing
=========

The finishing step extracted the layout with OpenRCX and wrote the GDS. On
the extracted layout the tile has 25,356 cells and 4,536 um2, with setup slack
+155.5 ps at SS and hold slack +6.2 ps at FF in ``func``. The same hold holds
in ``shift``, where setup has 9.1 ns to spare.

The first sign-off run found 132 markers of M4.W.3, on every pin. The pins
were drawn two minimum widths tall, and the deck forbids an even multiple of
the minimum width on M4. ``flow/pda_tile/eco.tcl`` now cuts each pin shape to
one width on its track, ahead of the GDS, which keeps the router's wire into
the pin. The abstract LEF is written after it and has the same pins.

.. figure:: pictures/pda_tile_route.png

   The routed tile, M2 to M6, with the cell outlines in grey.
