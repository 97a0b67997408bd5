======================
Tile: first placements
======================

Two placements of the tile decided RTL changes. Both ran ``make place-tile``
(ORFS global placement with timing repair, scan stitched by location, four
threads) and report setup at SS with 5% OCV from the placed database.

First run (tile RTL before commit 191641c). The worst path was the register
file's read select:

.. code-block:: text

   u_lanes/read_state[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     60.6
   u_regfile/_5258_/Y (INVx8_ASAP7_75t_L)   fanout 37       148.0
   u_regfile/place2686/Y (BUFx6f_ASAP7_75t_L)               197.8
   ...
   u_lanes/key[236]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)          947.0
   slack (VIOLATED)                                          -0.6

One select register drove about 700 register-file read muxes through an
INVx8 and three buffer stages, and the lane adders came after it in the same
cycle. The RTL moved the selects into per-lane registers (``cost_select`` and
``score_select``), so each lane's select has a fanout of its own field.

Second run (commit 191641c): 23,368 cells, 53.47% utilization, 20.3% SLVT,
two chains of 3,137 flip-flops, and worst setup slack +209 ps at SS in
``func`` with total negative slack 0. ``shift`` has no violation. The worst
path now starts at ``token_state[0][38]`` and ends at ``u_lanes/row_q[*]``
through the duration-cost lookup, arriving at about 760 ps.

======================  ==========  ==========
figure                  first run   second run
======================  ==========  ==========
WNS at SS, func         -0.6 ps     +209 ps
TNS                     -0.6 ps     0
utilization             53.5%       53.47%
SLVT share              20.6%       20.3%
======================  ==========  ==========

A trial clock tree on the second placement gave setup +194 ps and hold
+8.6 ps, but 176 ps of skew and 3,636 hold buffers, because the tree builder
kept the 105 clock gates on a tree of their own and did not balance the
gated branches against the 2,201 ungated flip-flops. That is the first job of
the clock-tree stage.
