==============
Tile: sign-off
==============

Three full runs of ``signoff run signoff/pda_tile.toml -j 4`` judged the
finished tile, each in 9 to 12 minutes.

First run
=========

Four checks failed:

.. code-block:: text

   FAIL  structure    fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": rec_data[29], rec_data[30], rec_data[31]
   FAIL  rtl          fail registers: 1153 of 5686 registers' next states differ from the RTL
   FAIL  drc          fail rule/M4.W.3: 132 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   ERROR record       runs/signoff.csv has no row for pda_tile

Bits 31 to 29 of a record are 0 by the specification, so the three outputs
are now listed under ``[[allow]]``. Every M4.W.3 marker lay on the edge of a
pin, whose shape was 0.048 um tall, two minimum widths. The finishing stage
now cuts the pin shapes to one width before the GDS is written (see the
routing record). The second run was made with ``--record``.

Second run
==========

Only ``rtl`` fails. Synthesis merged registers that have the same next state.
For example, ``cost_select[60]`` is the flip-flop of ``score_select[25]``
through an inverter, so 666 registers of the RTL and 599 of the netlist have
no partner, and 1,153 next states that depend on them can't be compared.
``equiv`` (final netlist against the synthesised one) and ``gatesim`` (the
bench on both netlists) pass. The row stays in ``signoff/pending`` until a new
synthesis keeps the per-lane select registers apart, which needs a new layout.
A third run with that row in place ended ``SIGNOFF OPEN`` with 26 checks
passed and ``rtl`` open, and its figures matched the recorded ones.

==============================  ==========  ==========  ==========
figure                          SS          TT          FF
==============================  ==========  ==========  ==========
setup slack, func               +155.5 ps   +389.9 ps   +515.1 ps
hold slack, func                +17.5 ps    +12.6 ps    +6.9 ps
setup slack, shift              +9155.5 ps  +9389.9 ps  +9484.0 ps
hold slack, shift               +17.5 ps    +12.6 ps    +6.9 ps
mean clock arrival              248.4 ps    181.2 ps    144.2 ps
==============================  ==========  ==========  ==========

Total negative slack is 0 in every mode and corner. Skew at the flip-flops is
42 ps, the clock-pin slew at TT is 23 ps (limit 60 ps), and the registers on
port paths lie within 8.5 ps of the mean arrival (limit 30 ps). The tile has
25,356 placed cells and 4,536 um2 of cell area at 58.3% utilization, 19.2%
SLVT, 140,600 um of wire, no router marker and no DRC marker outside the
stock rules. Power on the bench's workload is 12.9 mW, and the static drop is
0.436% (limit 0.8%). LVS passes.

Hold at FF has 6.9 ps to spare. Flat timing at the top may read a few
picoseconds less, so the top should keep that margin in view.
