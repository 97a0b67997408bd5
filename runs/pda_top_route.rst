====================
Top: routing attempts
====================

Pin access on the tile
======================

The first ``make route-top`` stopped in global routing, at the router's pin
access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile_0/cfg_addr[0] (pda_tile).
   [ERROR DRT-0073] No access point for u_tile_1/cfg_addr[0] (pda_tile).

Only the first pin of each tile orientation failed, on every row. Removing the
supply grid, the cells around the pin, the tile's M4 obstruction or moving the
tile by a track changed nothing. A small design with one tile and three nets
showed the cause: the first connected pin of the abstract in LEF order fails,
whichever pin that is, as long as it is 0.048 um wide. ASAP7's M4 takes 0.024,
0.12 or 0.216 um, and all 119 signal pins of the tile's abstract are 0.048 um
wide. With the pins cut to the 0.024 um wire on their tracks, inside the
tile's own pin metal, every pin has access.

The route stage now writes such a copy of the abstract
(``flow/pda_top/tile_lef.py``), reads the tree-built top again from DEF with
it (``flow/pda_top/reload.tcl``), and routes and finishes with it. The sign-off
configuration names the copy as the tile's LEF. The tile's own pins should be
one wire wide, which is a change to the tile's pin placement.

Congestion over the tiles
=========================

Global routing then ran, but its overflow did not fall:

.. code-block:: text

   congestion-5.rpt:  10565 overflowing edges
   congestion-10.rpt: 10259 overflowing edges

The run was stopped at the 11th extra iteration. A short run of the router
alone on the same database gave the layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2082980        437542           21.01%             1 /  7 / 67787
   M5             1650216        225239           13.65%             0 /  4 /  9796
   M7             1022286         74700            7.31%             0 /  3 /   708

The guides put 36 mm of M3 and 4.3 mm of M5 over the tiles, where the tile
blocks both, and about 1 um of M7, which is free there. The overflowing nets
run between cells that placement had spread through the channels between tile
rows, such as the record hops of row 6 at x = 157 um in the channels over and
under tile row 1. Removing the M7 straps, or the whole grid above M6, left the
overflow as it was, and a small design whose only path crossed a tile did use
M7. Nets that must cross a tile are therefore the cause.

The floorplan now puts placement blockages over the channels between tile rows
and over the top row, and leaves the central channel, the west and east
margins and the strip open, so that no logic stands where its nets can only
cross a tile. ``make route-top`` was started again from the floorplan with it.

Second attempt
==============

The tile's views from its routed database came in during this run, with pins
already one wire wide and an insertion delay of 191.8 to 246.8 ps at SS, so
``make route-top`` rebuilt from the floorplan with them and with the channels
between tile rows closed. Placement kept all of the channel logic in the
central channel (setup +39.5 ps at SS, hold +0.1 ps at FF). The tree took 15
delay buffers, since the strip's registers came out 152.8 ps late.

Global routing did no better:

.. code-block:: text

   congestion-5.rpt: 11235 overflowing edges, 10294 of them at capacity 0

The overflow now lies over the SRAM row and along the central channel between
y = 100 and 300 um, where M5 to M7 are free over the SRAMs and M7 over the
tiles. The router's capacity-0 edges in places where the upper layers are open
are the open question. The run was stopped at the 6th extra iteration. No
routed database or GDS exists.

After the tree the SRAM clock pins hang on leaves 35 to 46 um away, since the
channel around them is narrower without the row channels' cells. That of row
6 arrives at 921 ps at SS, about 225 ps after the packer's registers, which
leaves hold at FF at -143.7 ps (TNS -16,470 ps) on the SRAM write data. The
leaf should be chosen by the arrival of the registers that feed the SRAM, not
by distance.
