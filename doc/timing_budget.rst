========================
Tile port timing budgets
========================

The top registers every ``pda_tile`` input and output in the channel next to
the tile, so each tile port path has one register in the top and one in the
tile. The budgets below give the top's share of the 1000 ps period to the top
and leave the rest to the tile. They hold in both modes, so in the shift mode
at 10 ns they are loose.

Figures come from the ASAP7 Liberty files in OpenSTA, on a path from an LVT
``DFFHQNx2`` through a ``BUFx4_ASAP7_75t_R`` driving 5 fF into a flip-flop, at
SS 0.63 V 100 C for the maximum and FF 0.77 V 25 C for the minimum.

Drivers and loads
=================

Every input is driven by ``BUFx4_ASAP7_75t_R``, the cell that drives the
channel wires at the top. Every output sees 5 fF, which is up to 20 um of
channel wire at about 0.19 fF/um plus the D pin of the top's register.

Inputs
======

The top's register takes 56 ps from clock to output and its buffer 52 ps, or
113 ps with the 5% late derate. Each level's port registers may sit up to
30 ps from that level's mean clock arrival, and the port delay counts from
that mean, so 30 ps more is set aside for skew between the two levels. The
maximum input delay is therefore 150 ps, and the tile has
1000 - 150 - 30 = 820 ps from the pin to its first register, after the
30 ps setup uncertainty.

At FF the same register and buffer take 52 ps, or 49 ps with the 5% early
derate. Less the 30 ps skew allowance this leaves 19 ps, so the minimum input
delay is 20 ps.

Outputs
=======

The top's register needs about 10 ps of setup at SS. A repeater in the
channel may add 50 ps, and the skew allowance is again 30 ps, so the maximum
output delay is 120 ps, which leaves the tile 850 ps from its last register
to the pin.

The top's register needs 6 ps of hold at FF. With the 30 ps skew allowance
the tile's output must not change before 36 ps after the clock, so the
minimum output delay is -40 ps.
