==========================
Tile: clock tree and hold
==========================

Both runs start from the placed tile of commit 191641c (23,368 cells) and run
``make cts-tile`` on four threads: the ORFS tree with the BUFx12, BUFx8 and
BUFx4 list, clock wires at M5 resistance, then the port budgets read again
and one repair at a hold margin of 10 ps. Figures are from placement
parasitics, with the SS and FF corners in one session.

Trial tree
==========

The tree builder split the clock into a tree for the 105 clock gates and one
for the 2,826 flip-flops that no gate drives, and balanced the two with delay
buffers ahead of the register tree:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 105 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2826 sinks.
   [INFO RSZ-0032] Inserted 3636 hold buffers.

The 188.6 ps that ``report_clock_skew`` gave is the clock-gating check. It
runs from a flip-flop at 282.9 ps to the clock pin of a register-file gate at
124.4 ps, and every gate sits that far up its own branch. The flip-flops
themselves were close. Midway between early and late, their latency at SS was
233 to 280 ps with a mean of 263 ps, and the 111 registers on port paths lay 0
to 10 ps above that mean (2 ps below to 8 ps above at FF). The widest group
was the table registers behind their 81 gates, at 47 ps. So sign-off's
port-register rule of 30 ps was met, and ``-balance_levels`` built the same
tree to the picosecond.

The hold buffers had another cause. Before repair, 3,072 endpoints were under
the 10 ps margin. Of these, 2,955 were scan inputs, and 1,033 endpoints
failed outright, the worst at -23.2 ps. On a typical one the two flip-flops
sat in different register-file rows:

.. code-block:: text

   u_regfile/g_well[1].g_row[8].row_q[92]$_DFF_P_/CLK     138.8
   .../QN -> u_regfile/g_well[0].g_row[9].row_q[92]$_DFF_P_/SI   167.4
   capture clock 164.2, uncertainty 8.0, CRPR -7.0, hold 5.1   170.3
   slack (VIOLATED)                                               -2.9

Their mean latencies differed by under 5 ps. The loss came from the 5% late
and early derates on the 100 ps of clock path that the two rows do not share.
The chains had been stitched by placement before the tree existed, so almost
every hop crossed to another clock leaf.

Fix
===

``scan_reorder_by_clock`` (flow library, run first in the tree stage's
``clock.tcl``) walks each chain and regroups its flip-flops by the net that
drives their leaf buffer, then by leaf. Each chain keeps its ends, its length
and so its parity at ``scan_out``. The new order is written to
``build/pda_tile/cts/scan_chains.txt``, which replaces the placement's.

.. code-block:: text

   [INFO FLW-0913] Chain from scan_in[0]: 3137 flip-flops on 430 clock leaves.
   [INFO FLW-0913] Chain from scan_in[1]: 3137 flip-flops on 412 clock leaves.
   [INFO FLW-0914] Scan reorder: 4258 scan inputs reconnected.
   [INFO RSZ-0046] Found 264 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 340 hold buffers.

===============================  ============  ==============
figure                           trial tree    chains by leaf
===============================  ============  ==============
endpoints under 10 ps of hold    3,072         264
of them scan inputs              2,955         151
hold buffers                     3,636         340
setup WNS at SS, func            +194 ps       +168 ps
hold WNS at FF, after repair     +8.6 ps       +8.6 ps
flip-flop latency at SS          233-280 ps    233-280 ps
port registers from the mean     0 to +10 ps   0 to +10 ps
placed wire length (HPWL)        104,400 um    113,759 um
cells                            28,633        25,337
===============================  ============  ==============

The regrouped chains add 9% of wire length. Global routing then had no
overflow, with M2 at 44% and M3 at 33%, so the cost was accepted.

.. figure:: pictures/pda_tile_clock.png

   Clock buffers (blue), clock gates (red) and hold buffers (green) of the
   routed tile. Most hold buffers now sit on the port paths at the east edge.
