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

Above the strip, placement blockages close the east margin and the west
margin beside each tile, between the rows' end cells
(``flow/pda_top/margins.tcl``); the west margin keeps a window of 6 um on
either side of each channel mouth, where the chain ports and the clock trunk
need their buffers. Left open, the margins took the strip's overflow: in the
fifth 1.1 GHz build 1,650 of the strip's cells stood there, up to 280 um
north of the strip, and their registers spread the strip's clock or came
late on long tap wires (Clock tree). With the margins closed, the global
placer's routability inflation (up to +126%) made it diverge at a density of
0.6, so the top places without it (``GPL_ROUTABILITY_DRIVEN = 0``) and at a
density of 0.40: the strip's cells fill about 15% of its free area. At 0.6
without inflation they packed so tightly that the global route took strip
nets over tile row 0 (sixth 1.1 GHz build).
The channels between tile rows, which carry no rows beside the central
channel, are closed to placement too: the global placer counted their area
and, at the lower density, left buffers there out of the detailed placer's
reach (seventh build).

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

Channel stages
==============

The central channel's hop registers (``pda_channel``) stand at planned
places, set by ``flow/pda_top/stages.tcl`` after the power grid and fixed
(FIRM) before placement:

- a row's first record stage beside its own tiles' record pins (the mean
  height of the pins it reads),
- each later record stage of that row two row pitches (186.24 um) further
  south, so that row 7's stages stand at rows 7, 5, 3 and 1, row 6's at 6, 4,
  2 and 0, and each row's last stage at row 0 or 1, about 150 to 250 um from
  the packer in the strip,
- each northbound sample stage, with its reset stage, beside the sample pins
  of the tile pair it feeds (pairs 1 to 3; pair 0 is fed by the dispatcher's
  own output registers in the strip).

The registers are found by structure, not by name (synthesis names a
register after the net it drives): a record stage takes its D from its tiles'
outputs or from the stage before it, through buffers and inverters, and a
sample stage drives its pair's tile inputs or the next stage. A group fills
the channel's rows nearest its target height, two registers a row
(``TOP_STAGE_SLOTS``), which leaves more than half of each row for buffers and
the channel's wires. The run record lists every group's place.

In release 1.0 the placer put nearly every southbound stage of rows 5 to 7 in
the strip, so that row 7's first stage drove 650 um and missed setup at SS by
94.6 ps once extracted in the sixth build (pda_top closure record).

Largest stage distance
----------------------

A hop from one stage to the next has, at SS and 909 ps, less the 30 ps setup
uncertainty, the launching register's 59 ps of clock to output (56 ps with
the 5% late derate), about 25 ps of SDFH setup, up to 30 ps between the two
stages' clocks (each within 15 ps of its own row's tile mean), and 30 ps of
on-chip variation on the two stages' clock paths below the spine node they
share (5% of about 300 ps each):

.. code-block:: text

   909 - 30 - 59 - 25 - 30 - 30 = 735 ps for the wire

Release 1.0's worst extracted hop (sixth build, the record channel from
tile 15's pin at 974.2 ps to row 7's stage in the strip at 1666.3 ps) crossed
650 um through six repeaters in 692 ps, 1.06 ps/um at SS on routed, extracted
wires. The largest stage distance is then 735 / 1.06 = 690 um; with 30% kept
for the detours and the extraction excess that the sixth build showed (20 to
40% over the global route's estimate), 480 um. The plan's stage distance of two row pitches,
186 um, and the longest planned wires, about 250 um from rows 0 and 1 to the
strip and about 300 um from the dispatcher to the pair 1 sample stage, stay
well inside it.

Clock tree
==========

The clock tree follows the plan of the specification (Clocking), and
``flow/pda_top/clock.tcl`` builds it from the same geometry. Two buffers carry
``clk`` from its pin along the channel between rows 3 and 4 to a root buffer in
the middle of the central channel. The spine runs north and south in that
channel. Each half, quarter and row tap stands halfway between what it drives,
so all sixteen tile clock pins lie the same wire length from the root, and the
tap of a row sits between the two tiles' clock pins, which face each other
across the channel. Trunk, spine, taps and the strip's branch are the same
``BUFx12_ASAP7_75t_L`` on nets with a non-default rule of twice the width and
spacing (``clock_spine``), on the clock layers M4 to M7, so that branches of
equal length have equal resistance and coupling. A branch of repeaters, one
per row pitch, runs south from the root into the 10 um band between the SRAMs
and tile row 0, where the tree of the strip's registers starts.

The registers in the central channel above the strip, the channel stages
above and any other register that placement puts there, hang on the tap of
the tile row nearest in height, which for a stage is the row of the tiles it
talks to. A clock gate counts where the registers it gates stand. The strip's
registers that placement puts in the west and east margins beside the tiles
(the APB block's counters, the two east SRAM rows' traceback registers)
get a head of their own on the nearest row's tap, one for each margin and
row (``clock_margin_SIDE_ROW``), balanced as the channel groups are. Hung on
the channel heads (fourth 1.1 GHz build) they made row 0's channel group
110 ps later than its tiles before any balance; on the strip's tree (fifth
build) they spread the strip's arrivals from 566 to 971 ps at SS; on heads
of their own they came out 60 to 124 ps late on global-route parasitics,
where the taps reached them over 237 um of M2. With the margins closed to
placement (Frozen outline) no register stands there, and no margin head is
built (sixth and seventh builds). Each row's
channel registers have a head buffer of their own on the row's tap net
(``clock_stage_ROW``), and the tree builder builds a small tree below it. Their
clock then shares trunk, spine and tap with the tiles' clock pins, and
on-chip variation counts only on the two leaves below the tap (Tile port
timing budgets, Clock offsets). In release 1.0 they hung on a second spine
from the root, so the whole spine's variation counted against the tile
ports' hold.

The dispatcher's beat queue is clocked through three clock gates whose enable
comes from ``s_axis_tvalid``. Each is cloned into leaf gates, one for every 8
of its registers nearest each other (``flow/pda_top/queue_gates.tcl``). Once
the tree is built, each leaf gate's clock pin moves up the strip's tree, and
takes delay buffers, until its registers come level with the strip's other
registers: the gate then leads them by its own delay alone, and its
registers, which are port registers, stand at the mean arrival. With 16
registers a gate, that lead was about 110 ps at SS (third 1.1 GHz build),
where the plan allows about 60 ps; 8 registers a gate halve the gate's load. As one
gate at the top of its entry's subtree, its clock came 235 ps before the
registers in release 1.0's first tree, and its gating check missed by 19.8 ps.

Targets
-------

==========================================  ============  ==========================================
target                                      value         from
==========================================  ============  ==========================================
tile clock pins, spread at SS               20 ps         the chain inputs' minimum (Tile port timing
                                                          budgets, Chain inputs) and the stage-to-stage
                                                          hops between rows (Largest stage distance)
register skew at SS                         60 ps         the tiles' own register skew (36.7 ps at SS
                                                          in release 1.0) plus the 20 ps pin spread
each channel stage against the mean of the  15 ps, SS     the tile port budgets' hold side: 20 ps and
tile registers it talks to                  and FF        -40 ps stand with 6 to 11 ps to spare
insertion                                   as short as   no padding above the row taps; the top's
                                            the die       registers come level with the tiles'
                                            allows        registers, not the other way round
==========================================  ============  ==========================================

``scripts/clock_report.tcl`` measures each of them on the finished top at SS,
TT and FF: the tile pins' spread, the top's register skew, and, for each row,
the offset of its channel registers' mean arrival from the mean of its tiles'
registers (the tile pins' arrival plus the tile view's own insertion).

The top's clock groups are then balanced (``flow/pda_top/clock_balance.tcl``):
each row's tiles, each row's channel registers and the strip. A group's
arrival is the mean late arrival at its sinks at the slow corner, plus, for
tile clock pins, the tile's insertion delay from its slow view. Delay buffers
go ahead of each early group's head buffer until every group is within half a
buffer's delay of the latest one; delay is only added. Since a row's channel
head hangs below that row's tap, the balance runs in two tiers: the taps and
the strip first, to the latest of them, then each row's channel head to that
row's tile registers. In one pass both tiers took delay for the same gap, and
the second 1.1 GHz build's channel groups came out 18 to 50 ps after their
tiles' registers. No group takes more delay buffers in all than its starting
gap at 10 ps a buffer: on global-route parasitics a group's arrival can move
between rounds, and chasing it put nine buffers on a 24.6 ps gap in the
third build. Each round's arrivals are logged (``FLW-0952``). The balance runs after the tree with placement parasitics, and
again before the flow's global route with global-route parasitics
(``flow/pda_top/route_prep.tcl``), since placement parasitics misjudge the
long clock wires. The constraints are read again after that second balance,
so that the port budgets count from a register near the mean arrival of the
balanced, routed tree.

Each SRAM's clock pin has a buffer of its own beside it, fed from the net of
the strip's tree whose arrival comes nearest 80 ps (slow corner) before the
mean arrival of the registers that feed the SRAM, within 60 um and taken by no
other SRAM. The SRAM needs 50 ps of hold on every input, so clocked level with
its registers it took about five delay buffers an input. The write side gives
the lead up from a path of one register and an inverter, and the read side
gains it.
