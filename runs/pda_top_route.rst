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

The route stage then wrote such a copy of the abstract, read the tree-built
top again from DEF with it, and routed with it. Since the third attempt the
pins of both levels are drawn one minimum width wide (``place_edge_pin`` in
``flow/lib/floorplan.tcl`` and the top's pin file), and the copy is gone.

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

Cause: the router closes the layer above a block's obstruction
================================================================

The capacity-0 edges lay over the tiles on M7, which the tile does not use.
Three short runs of the global router alone on the tree-built top of the
second attempt (``global_route -allow_congestion``, layer adjustment 0.25,
M2 to M7) settled it:

* With the 533 signal nets that cross y = 300 um only, M7 carried 13.8 mm and
  M3, which the tile blocks, carried the rest with 1,340 overflowing edges.
* Twenty straight nets from the south to the north edge, across a tile
  column, with the supply grid removed: all went on M5 with 21,584
  overflowing edges, and none on M7.
* The same twenty nets with the tile's LEF obstruction cut to M1-M5: all went
  on M7 and nothing overflowed; M7's resource rose from 1.30 to 3.65 million.
  Cut to M1-M4, M5 was closed over the tiles instead.

OpenROAD's global router thus blocks the layer directly above a block's
highest obstruction, so the tile's M6 obstruction (``write_abstract_lef
-bloat_occupied_layers`` obstructs every layer that has a shape) closed M7
over all sixteen tiles, the only layer on which top nets may cross them.

The whole top of the second attempt, with that LEF, routed globally in
79 seconds with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2099819        362349           17.26%             0 /  0 /  0
   M5             1652473        192350           11.64%             0 /  0 /  0
   M7             2878510        190875            6.63%             0 /  0 /  0
   Total         12026894       1025899            8.53%             0 /  0 /  0

The tile had put 2,271 um of its 140,600 um of wire on M6 (268 nets), so the
fix is in the tile: it now routes signals on M2 to M5, M6 keeps only its
supply straps (already the tile's VDD and VSS pins), and
``flow/pda_tile/abstract_lef.py`` takes M6 out of the abstract's obstruction
after checking that the routed tile has no signal wire on M6. That is within
the specification's allowance of M1 to M6 for the tile.

Third attempt (trial, older tile views)
=======================================

Before the tile was rebuilt, the top was taken from synthesis to detailed
routing with the routed tile of the previous session and a copy of its
abstract without the M6 obstruction (a trial only: that tile does have M6
wires). Placement +90.2 ps setup at SS. Global routing: no overflow on any
layer. Detailed routing: 0 violations, 597,801 um of wire, 35 minutes on four
threads. Antenna check: no violation.

The clock tree of this trial showed the next fault: registers of the
dispatcher that placement put in the central channel at y = 562 um hung on the
strip's tree, whose branch ends in the strip, and were clocked at 942.8 ps
against 339.3 ps for the earliest register, a skew of 603.5 ps. Hold repair
then inserted 6,575 buffers after the tree and spent 45 minutes at global
routing, leaving -57.1 ps on ``u_dispatch.taken_q``. The tree now puts every
register placed north of the strip on the channels' tree, by place rather
than by module.
