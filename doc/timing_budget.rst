========================
Tile port timing budgets
========================

The top registers every ``pda_tile`` data input and output in the channel next
to the tile, so each tile port path has one register in the top and one in
the tile. The budgets below give the top's share of the period to the top and
leave the rest to the tile. The layout is closed at the 1.1 GHz grade
(909 ps), and the same budgets hold at the 1.0 GHz grade, where the tile's
side is 91 ps longer. The top's share is clock-to-output, one channel buffer
and the clocks' offsets, none of which scales with the period. The budgets
hold in both modes, so in the shift mode at 10 ns they are loose. The scan
chain inputs, which have no channel register, have a minimum of their own
(Chain inputs, below).

Figures come from the ASAP7 Liberty files in OpenSTA, on a path from an LVT
``DFFHQNx2`` through a ``BUFx4_ASAP7_75t_R`` driving 5 fF into a flip-flop, at
SS 0.63 V 100 C for the maximum and FF 0.77 V 25 C for the minimum.

Drivers and loads
=================

Every input is driven by ``BUFx4_ASAP7_75t_R``, the cell that drives the
channel wires at the top. Every output sees 5 fF, which is up to 20 um of
channel wire at about 0.19 fF/um plus the D pin of the top's register.

Clock offsets
=============

The budgets below are derived for the top's layout at 909 ps, in which each
channel stage hangs on the row tap of the tiles it talks to, and the clock
targets put it within 15 ps of the mean arrival of those tiles' registers at
SS and at FF. That layout is open (pda_top floorplan, Layout for 909 ps); the
tile is built with these budgets, and the top at 1.0 GHz, whose stages hang
on a second spine, is judged at its own sign-off. Below the tap, the stage's
leaf and the tile's own tree are not common to both ends of a port path, so
on-chip variation counts on both. The tile's leaf is in the tile's own
analysis, whose budgets count from its mean arrival. The stage's leaf is as
long as the tile's insertion, 268.8 ps at SS and 155.7 ps at FF in release
1.0 (clock report), so 5% of it is 13.5 ps at SS and 7.8 ps at FF. Each
budget below sets aside the 15 ps target and that share. Release 1.0 set aside
a flat 30 ps instead, which left out the variation on the leaves.

Inputs
======

The top's register takes 56 ps from clock to output and its buffer 52 ps, or
113 ps with the 5% late derate. With 15 ps of offset and 13.5 ps of the
stage leaf's late variation the data reaches the pin 141.5 ps after the
tile's mean, so the maximum input delay of 150 ps stands, with 8.5 ps to
spare. The tile has 909 - 150 - 30 = 729 ps from the pin to its first
register, after the 30 ps setup uncertainty (820 ps at 1.0 GHz).

At FF the same register and buffer take 52 ps, or 49 ps with the 5% early
derate. Less 15 ps of offset and 7.8 ps of the stage leaf's early variation
this leaves 26.2 ps, so the minimum input delay of 20 ps stands, with 6.2 ps
to spare.

Outputs
=======

The top's register needs about 10 ps of setup at SS. A repeater in the
channel may add 50 ps, and the offset and the stage leaf's variation add
28.5 ps, 88.5 ps in all, so the maximum output delay of 120 ps stands, with
31.5 ps to spare. The tile has 909 - 120 - 30 = 759 ps from its last register
to the pin (850 ps at 1.0 GHz).

The top's register needs 6 ps of hold at FF. With 15 ps of offset and 7.8 ps
of the stage leaf's late variation, the tile's output must not change before
28.8 ps after the tile's mean, so the minimum output delay of -40 ps stands,
with 11.2 ps to spare.

Chain inputs
============

The tile's ``scan_in`` pins come straight from the top's ``scan_in`` ports,
with no channel register. The top's constraints let such a port change at the
top's mean clock arrival (a minimum input delay of 0 ns, in both modes), and
no clock path is common to that port and the tile's registers: at FF the late
derate counts on the whole clock path to the tile's registers, the top's
share up to the tile's clock pin too. That share was 328.1 ps at FF in release
1.0 (clock report), so 5% of it is 16.4 ps, which the tile's own analysis
does not see. The top's registers stand within the 20 ps target of the tile
clock pins' spread from the tile's mean, and the wire from the port is
counted as nothing. The input may then change 20 + 16.4 = 36.4 ps before the
tile's mean, so its minimum input delay is -40 ps, in both modes, and the tile
carries the hold delay of all sixteen instances itself before routing. In
release 1.0 the tile used the 20 ps minimum of a channel register there, and
the top's final ECO added 192 hold cells on these inputs at FF.
