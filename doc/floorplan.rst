=================
pda_top floorplan
=================

This note derives the sizes of the ``pda_top`` floorplan from the plan in the
specification (Floorplan). Both outlines are frozen since RTL freeze
(specification, RTL freeze), so the flows take the die and core as fixed
numbers (``flow/pda_tile/config.mk`` and ``flow/pda_top/config.mk``). The
derivation below is the reason for those numbers. The geometry lives in
``flow/pda_top/setup.tcl``, and ``scripts/check_floorplan_top`` checks the
result.

Tile outline
============

The tile's core is 1,802 sites by 300 rows, 97.308 x 81.000 um, with a margin
of 1.08 um all round, so the die is 99.468 x 83.160 um (8,271.8 um2). These
numbers were set at RTL freeze from the synthesized cell area at 54%
utilization and an aspect of 1.2 : 1. The floorplan stage's utilization check
holds the cell area entering placement, after the scan swap, to 54% of the
core within one point (4,256.5 um2, 54.0%, in the build of the fixed outline).

Grids
=====

Tiles stand on the site grid in x (0.054 um) and on the M4 track grid in y
(0.048 um), so that their edge pins fall on the top's M4 tracks. Every position
is rounded down, so a channel comes out a little under 10 um and never over.
The north margin is exactly 10 um because the die height is not rounded.

Tile array
==========

The west column starts at 185 sites, x = 9.990 um. The east column, mirrored
(MY), starts at 9.990 + 99.468 + 10 = 119.458 um, which rounds down to
119.448 um. The die is then 119.448 + 99.468 + 10 = 228.916 um wide, rounded
down to 228.906 um. The row pitch is 83.160 + 10 = 93.160 um, rounded down to
93.120 um.

================  ==========  =============================================
channel           width (um)  from
================  ==========  =============================================
west margin       9.990       185 sites
central channel   9.990       119.448 - (9.990 + 99.468)
east margin       9.990       228.906 - (119.448 + 99.468)
between rows      9.960       93.120 - 83.160
north margin      10.000      fixed
================  ==========  =============================================

The channels between tile rows and the margin over the top row carry no
rows except in the central channel and the west and east margins, so that no
logic stands where its nets could only cross a tile, which the top routes over
on M7 alone.

The array with its channels is 228.906 um wide and
7 x 93.120 + 83.160 + 10 = 745.000 um tall above the strip.

South strip
===========

The strip spans the die's width W. At RTL freeze its height was set from

.. code-block:: text

   S = (A + 8 x 1,404.48 um2) / (0.52 x W)

where A is the cell area of the top's own logic after the scan swap (tiles,
SRAMs and tap cells left out) and 1,404.48 um2 is one SRAM (16.72 x 84 um).
The frozen die is 228.906 x 868.696 um (198,849.7 um2), which leaves
S = 868.696 - 745.000 = 123.696 um. With A = 3,489.9 um2 entering placement,
the strip's utilization is (3,489.9 + 11,235.8) / (123.696 x 228.906) = 52.0%.
The floorplan check holds it within one point of 52%. The tree, hold buffers
and repair add cells after that, which the 52% never bounded, so on the
finished top the check holds the die to the frozen outline and reports the
strip's utilization as a figure.

The eight SRAMs stand in one row, four facing pairs of 16.72 + 15 + 16.72 =
48.44 um, back to back and centred, 193.76 um in all. The row starts at
x = 17.550 um and ends 17.596 um from the east edge. In each pair the west
SRAM is mirrored (MY) and the east one is not (R0), so their pins face each
other across the pair's 15 um logic channel. SRAM r serves tile row r, west to
east. The row's top lies 10 um under the strip's top, rounded down to the M4
grid, so the SRAMs span y = 29.664 to 113.664 um. That leaves a south band of
29.664 um for the port registers, the dispatcher, the output merge and, at the
west end, the APB logic, and a band of 10.032 um between the SRAMs and tile
row 0.

Pins
====

The 217 stream pins lie on the south edge on M5, in the chunk buffer's order.
Their pitch is the largest whole number of M5 tracks that fits 216 gaps into
W - 20 um, 20 tracks or 0.960 um, so they span 207.360 um, centred on the
die.

The 156 other pins lie on the west edge on M4 at 0.288 um (6 tracks). APB with
``pclk``, both resets, ``scan_en`` and chains 32 to 34 sit in the strip's
south band from y = 5 um. Each tile row's eight chain pins sit at
the channel mouth under that row, row 0's in the band over the SRAMs. ``clk``
sits on the M4 track nearest the middle of the channel between rows 3 and 4
(y = 491.196 um).
The pin file, ``pda_top.pins.tcl``, is written by ``flow/pda_top/pins.tcl``
into the floorplan's build folder.

Clock tree
==========

The clock tree follows the plan of the specification (Clocking), and
``flow/pda_top/clock.tcl`` builds it from the same geometry. Two buffers carry
``clk`` from its pin along the channel between rows 3 and 4 to a root buffer in
the middle of the central channel. The spine runs north and south in that
channel. Each half, quarter and row tap stands halfway between what it drives,
so all sixteen tile clock pins lie the same wire length from the root, and the
tap of a row sits between the two tiles' clock pins, which face each other
across the channel. A branch of repeaters, one per row pitch, runs south from
the root into the 10 um band between the SRAMs and tile row 0, where the tree
of the strip's registers starts. The registers that placement puts up between
the tiles (the sample and record channels' hops and some of the dispatcher's)
hang on a second spine from the root, of the same shape as the tiles' spine,
with a tap at each tile row that has such registers; each register goes to the
tap nearest in height, and the tree builder builds a small tree below each tap.
A single tree for all of them, built from the root, had spread their arrivals
over 130 ps, with 257 ps of clock slew on its far leaves.

The top's clock groups are then balanced (``flow/pda_top/clock_balance.tcl``):
each row's tiles, each row's channel registers and the strip. A group's
arrival is the mean late arrival at its sinks at the slow corner, plus, for
tile clock pins, the tile's insertion delay from its slow view. Delay buffers
go ahead of each early group's head buffer until every group is within half a
buffer's delay of the latest one; delay is only added. The balance runs after
the tree with placement parasitics, and again before the flow's global route
with global-route parasitics (``flow/pda_top/route_prep.tcl``), since placement
parasitics misjudge the long clock wires. The constraints are read again after
that second balance, so that the port budgets count from a register near the
mean arrival of the balanced, routed tree.

Each SRAM's clock pin has a buffer of its own beside it, fed from the net of
the strip's tree whose arrival comes nearest 80 ps (slow corner) before the
mean arrival of the registers that feed the SRAM, within 60 um and taken by no
other SRAM. The SRAM needs 50 ps of hold on every input, so clocked level with
its registers it took about five delay buffers an input. The write side gives
the lead up from a path of one register and an inverter, and the read side
gains it.

Layout for 909 ps
=================

The top is laid out at the 1.0 GHz grade. A layout for the 1.1 GHz grade
(909 ps) was tried with the channel's stages fixed at planned places,
placement blockages over the margins beside the tiles, the channel registers
on their rows' taps and leaf clock gates for the dispatcher's queue. Its
scripts and derivations are at commit 6fd5189 (``flow/pda_top`` and this note
there), and its seven builds are recorded in ``runs/pda_top_1g1.rst``. None
reached detailed routing: the last stopped in the repair after global route,
on long-wire buffers that found no row within the detailed placer's reach.
