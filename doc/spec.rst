=======================================
Malkoha-PDA specification and floorplan
=======================================

Malkoha-PDA finds fluorescent pulses in zero-mode-waveguide wells with a
hidden semi-Markov model (HSMM). One block serves one flow cell of 25 million
wells at 100 frames per second. It is built from sixteen identical hardened
tiles (``pda_tile``, instances ``u_tile_0`` to ``u_tile_15``) under a top
level (``pda_top``) that holds the chunk dispatcher, eight back-pointer SRAMs,
eight traceback engines, the output merge and the APB registers. The process
is ASAP7 and the core clock ``clk`` runs at 1.0 GHz at SS, 0.63 V, 100 C.

The ports, stream formats, registers and reset behaviour are in the interface
specification (doc/interface.rst). This document gives the decoding, the
micro-architecture, the sizes and the floorplan.

Data flow
=========

The chunk buffer sends baseline-corrected samples in chunks of 128 frames that
overlap by 16 frames. A chunk group is one chunk of 32 wells, two wells for
each tile. It arrives on ``s_axis_`` as 1024 beats, frame-major: beat
``8 t + r`` carries frame ``t`` of the four wells of tile row ``r``.

The dispatcher sends each beat over the sample bus to its tile row. Each tile
decodes its two wells frame by frame and sends one 32-bit back-pointer record
per well-frame south to its row's packer, which writes the four records of a
frame into one 128-bit SRAM word. When a group has landed, the row's traceback
engine walks the records back from frame 127 and emits the pulse segments.
The output merge sends them on ``m_axis_`` and closes each group with one
end-of-group beat.

Frame schedule and throughput
-----------------------------

A tile runs a fixed ten-cycle frame period. Cycles 0 to 4 evaluate well A
(tile well 0) and cycles 5 to 9 well B (tile well 1). Of a well's five
cycles, the first evaluates the gap state and the next four evaluate the pulse
state for bases 0 to 3.

So a tile completes a well-frame every five cycles, and sixteen tiles complete
3.2 G well-frames/s. Of the 128 frames of a chunk, 112 are new, so the block
takes 3.2 x 112 / 128 = 2.8 G new well-frames/s, or 2800 per microsecond.
A group takes 1280 cycles, and the input link carries 1024 of them (80%).
This rate holds only while groups follow each other with no idle cycle.

Decoding
========

Samples and emission
--------------------

A frame of a well holds two channels ``x0`` and ``x1``, each a signed 12-bit
two's complement number (-2048 to 2047). The model has five states ``k``:
the gap (``k = 0``) and the pulse of base ``b`` (``k = b + 1``, ``b`` 0 to 3).
Each state has a mean per channel (``m_k0``, ``m_k1``, signed 12-bit) and a
scale ``scale_k`` (unsigned 8-bit). The emission cost of a frame in state
``k`` is

.. code-block:: text

   dist   = (x0 - m_k0)^2 + (x1 - m_k1)^2            exact, at most 2 x 4095^2
   e_k    = min(255, (scale_k * dist) >> 12)          unsigned 8-bit

The shift of 12 is fixed. All costs are positive numbers that are subtracted
from scores, so a better path has the larger score.

Prefix sums
-----------

For each well and state the prefix-sum unit keeps a 12-bit wrapping sum of
emission costs, and one 17-bit wrapping signal sum:

.. code-block:: text

   C_k[t] = (C_k[t-1] + e_k[t]) mod 4096
   S[t]   = (S[t-1] + x0[t] + x1[t]) mod 2^17

Frame numbers ``t`` are local to the chunk (0 to 127). The boundary before
frame 0 is ``t = -1``, with ``C_k[-1] = 0`` and ``S[-1] = 0``. A segment of
``d`` frames that ends at frame ``t`` covers frames ``t-d+1`` to ``t`` and
costs ``(C_k[t] - C_k[t-d]) mod 4096``. That is exact, because a segment has
at most 16 frames and costs at most 16 x 255 = 4080. Its signal sum is
``(S[t] - S[t-d]) mod 2^17`` read as signed 17-bit, which is exact because
16 x 2 x 2048 = 65536.

Tables
------

All table entries are unsigned 8-bit costs.

========================  ==========================================
table                     meaning
========================  ==========================================
``gapdur(d)``             a gap segment of ``d`` frames, d = 1 to 16
``width_b(d)``            a pulse of base ``b`` and ``d`` frames
``trans_gg``              gap followed by gap
``trans_pg``              pulse followed by gap
``trans_gp(b)``           gap followed by a pulse of base ``b``
========================  ==========================================

Entries for ``d > D`` are kept only in the top's read-back copy. The tile
stores the entries for ``d`` up to ``D``.

Recurrence
----------

The longest segment is ``D`` frames. ``D`` is a parameter of the RTL, 10 to
16, chosen after the first synthesis (see Sizes). For each frame ``t`` of a
well, with ``d`` from 1 to ``min(D, t+1)``:

.. code-block:: text

   G[t]   = max over d of  Q[t-d] - gapdur(d) - (C_0[t] - C_0[t-d])
   P_b[t] = max over d of  G[t-d] - width_b(d) - (C_b+1[t] - C_b+1[t-d]) - trans_gp(b)
   P[t]   = max over b of  P_b[t]
   Q[t]   = max( P[t] - trans_pg, G[t] - trans_gg )

with ``G[-1] = Q[-1] = 0``. ``G`` is the best score of a path whose last
segment is a gap ending at ``t``, ``P`` the same for a pulse, and ``Q`` the
best score of a path that a gap may follow. A gap may follow a gap, so a long
gap is a chain of gap segments, and a well with no pulse decodes as gap only.
A pulse cannot follow a pulse, so a pulse longer than ``D`` frames is reported
as more than one segment with gap segments between them, or is cut. Pulses
in this application are shorter than ``D`` frames.

Renormalized scores
-------------------

Scores are stored relative to a running normalizer ``N``, a 14-bit wrapping
number that starts at 0 at boundary -1 and never rises. The register file
entry of boundary ``u`` holds ``Gs[u]``, ``Qs[u]`` (signed 12-bit) and
``N[u]``, where the true scores are ``G[u] = Gs[u] + N[u]`` and alike for
``Q``.

At frame ``t`` every candidate is formed relative to ``N[t-1]``:

.. code-block:: text

   off(d)   = (N[t-d] - N[t-1]) mod 2^14                  0 to 765 x 15
   lane_G   = Qs[t-d] + off(d) - gapdur(d) - ((C_0[t] - C_0[t-d]) mod 4096)
   lane_Pb  = Gs[t-d] + off(d) - width_b(d) - ((C_b+1[t] - C_b+1[t-d]) mod 4096)

A lane computes its value in signed 15 bits, which cannot wrap (13522 at most,
-6383 at least). For each evaluation the argmax picks the best lane; ties go
to the shorter ``d``. Then:

.. code-block:: text

   Gr     = sat12( max lane_G )
   Pbr    = sat12( max lane_Pb - trans_gp(b) )
   Pr     = max over b of Pbr                   ties to the lower base
   B      = max( Gr, Pr )
   n      = clip( B, -765, 0 )
   Qr     = max( Pr - trans_pg, Gr - trans_gg )  ties to the gap
   N[t]   = (N[t-1] + n) mod 2^14
   Gs[t]  = sat12( Gr - n )
   Qs[t]  = sat12( Qr - n )

``sat12`` saturates to -2048 to 2047. A frame's best path falls at most
3 x 255 = 765 (emission, duration and transition), so clipping ``n`` at -765
keeps the best stored score near 0 for any input. In fact ``B`` is never below
-765, because the ``d = 1`` gap lane is always available, so the lower clip of
``n`` and the lower limit of ``sat12`` are guards that no input reaches. ``n`` never exceeds 0, so
``off(d)`` is never negative and fits 14 bits over the 15 boundaries that a
lane can reach.

Records
-------

Each well-frame gives one 32-bit back-pointer record:

=========  ======  ==========================================================
bits       name    meaning
=========  ======  ==========================================================
16:0       ssum    signal sum of the best pulse ending at ``t``, signed 17-bit
18:17      pbase   base of the best pulse ending at ``t`` (lowest on a tie)
22:19      pwid    width minus 1 of that pulse (its argmax ``d`` minus 1)
26:23      gdur    duration minus 1 of the best gap segment ending at ``t``
27         qgap    1 if ``Q[t]`` came from ``G[t]`` (ties to the gap)
28         fpulse  1 if ``Pr > Gr`` (the better final state is the pulse)
31:29      --      0
=========  ======  ==========================================================

Traceback
---------

A traceback engine starts at frame 127 in the state given by ``fpulse`` of
that frame's record. From a pulse state at ``t`` it emits the pulse
``(start t - pwid, width pwid + 1, pbase, ssum)`` and moves to the gap state
at ``t - pwid - 1``. From a gap state at ``t`` it moves to ``u = t - gdur - 1``
and there to the gap state if ``qgap`` of frame ``u`` is 1, else to the pulse
state. The walk ends when it reaches boundary -1. Each step reads one record.

Every decoded pulse is emitted. Each segment beat carries two flags that let
the consumer join consecutive groups of one acquisition:

* ``owned``: the start lies in the group's window ``W`` to ``W + 111`` with
  ``W = 17 - D``. For the first group of an acquisition the window starts at
  frame 0, and for the last it ends at frame 127. Windows of consecutive groups
  join exactly, and an owned pulse ends by frame 127, so it is never cut.
* ``seam``: the segment touches a 16-frame overlap with a neighbouring group
  (frames 0 to 15 unless the group is the first of its acquisition, or frames
  112 to 127 unless it is the last).

Two decodes of the same frames can disagree near a seam, because each chunk
sees a different context. So the consumer keeps one of each overlapping pair.
For a well, let A be the seam segments of group ``n`` that touch its upper
overlap and B those of group ``n+1`` that touch its lower overlap. A segment
of B is kept if it is owned, or if it overlaps a segment of A that is not
owned. A segment of A is kept if it is owned and overlaps no kept segment of
B. Every segment without the seam flag is kept if owned. Where a seam has no
partner group in the run being joined, a seam segment is kept if it is owned. The reference model
implements this rule (``join_groups``), and the tests check it on pulses
across the seam at every width from 1 to ``D``.

For example, with ``D = 12`` (``W = 5``) a pulse at global frames 117 to 128
of group ``n``: group ``n`` sees only 117 to 127 and may decode a start of 116,
which it owns, while group ``n+1`` decodes local start 5 (frame 117), which it
owns too. Both carry the seam flag and overlap, so the consumer keeps the one
from group ``n+1``.

Tile micro-architecture
=======================

================  ============================================================
unit              function
================  ============================================================
input FIFO        four frame pairs; a pop returns a credit on ``smp_taken``
emission          one state per cycle, in an eight-stage pipeline that ends
                  one cycle before the lane read
prefix sum        per well, five 12-bit cost sums and the 17-bit signal sum
register file     per well, ``D`` entries of 115 bits, written once per frame
lanes             ``D`` max-plus lanes, lane ``j`` wired to entry ``j``;
                  ``trans_gp(b)`` is added in the lanes, which leaves the
                  argmax unchanged
argmax            ``D``-input max tree, ties to the shorter ``d``
best-base select  running max over the four base evaluations
renormalize       forms ``n``, ``N``, ``Gs``, ``Qs``, and writes the entry
record builder    one 32-bit record per well-frame on ``rec_``
table registers   written from ``cfg_``
================  ============================================================

Register file and lanes
-----------------------

Each entry holds the five 12-bit cost sums, ``Gs``, ``Qs`` (12 bits each), the
14-bit ``N`` and the 17-bit ``S``, which is 115 bits. Each well has ``D``
entries used as a ring. With ``wp`` the next entry to write, lane ``j`` holds
boundary ``t - d_j`` with ``d_j = ((wp - 1 - j) mod D) + 1``. Lane ``j`` reads
entry ``j`` of either well through a per-lane well and field select, with no
crossbar between entries. The duration score of a lane is looked up by
``d_j``. Boundary -1 is not stored: the lane with ``d = t + 1`` reads zero in
every field (it selects no entry), and lanes with ``d > t + 1`` reach back past
the chunk start and are masked.

Each entry row has its own clock gate, enabled in the cycle of its write, so
the file costs no clock power in the other nine cycles of the period. The
register file is storage and read muxing only. It must stay under 45% of the
tile's cell area (the project's script reports it per tile) and close with no
timing exceptions.

Recurrence latency
------------------

The gap evaluation of frame ``t+1`` needs ``Q[t]``, which is formed only after
the last base evaluation of frame ``t``. That evaluation reads at cycle 4 of
the period and the next gap evaluation of the same well reads at cycle 10, so
the path from the read through the lanes, the argmax, the best-base select,
the renormalization and the write-back has six cycles:

=====  ==================================================
cycle  stage
=====  ==================================================
4      entry read, differences split at the borrow
5      lane sums
6      argmax of groups of four
7      final argmax, ``sat12`` and the clip of ``n``
8      best-base select, ``fpulse``, ``qgap``, ``Qr``, ``n``
9      ``N``, ``Gs``, ``Qs``, entry write
=====  ==================================================

Frame ``t``'s ``G`` is needed first by the pulse evaluation at cycle 11.

Top level
=========

================  ============================================================
unit              function
================  ============================================================
dispatcher        checks framing, routes beat ``8t + r`` to row ``r``, keeps a
                  credit counter and a buffer-free flag per row and a
                  descriptor for each of the last four groups, and drives a
                  registered ``s_axis_tready``
sample bus        96 data bits, eight row strobes and a first-frame flag, north
                  in the central channel, registered every two tile rows
record path       each tile's ``rec_`` bus south, registered every two rows
packers           one per tile row: gather the four records of a frame and
                  write them as one word at ``buffer x 128 + frame``
SRAMs             one ``fakeram_256x128`` per tile row behind the wrapper
                  ``pda_sram_256x128``; the two buffers alternate by group
traceback         one engine per SRAM, its four wells interleaved so that one
                  read issues per cycle
output merge      a segment queue per engine and a round-robin merge into
                  ``m_axis_``, one end-of-group beat per group
APB               ``pclk`` slave, a four-phase request and acknowledge
                  handshake into ``clk`` with the data held, registers and
                  counters, and the ``cfg_`` broadcast to the tiles
================  ============================================================

Every unit takes the groups in arrival order and counts them. The dispatcher
holds a group's start until one of four descriptor slots is free. The
descriptor holds the tag, the acquisition flags, the error flag and the number
of beats sent, from which the packer of row ``r`` knows that its row received
``(beats + 7 - r) / 8`` frames, possibly none. So a group cut short before it
reached a row still closes in that row. A row's buffer for group ``n`` is free
once the row's engine has closed group ``n - 2``. The two tiles of a row
receive each frame pair in the same cycle and run in lockstep, so the packer
writes a frame when both tiles' well B records arrive.

SRAM port use per 1280-cycle group is 128 writes and at most 512 traceback
reads, and a write wins over a read in the same cycle. Traceback of a group
starts after its last frame is written, about 60 cycles into the next group.
The output link carries one segment a cycle. The output holds the 1280-cycle
group period up to 34 pulses a well in a group on average (one pulse per 3.76
frames). At one pulse per 3.5 frames the period grows by up to 3%. Beyond
that, or with ``m_axis_tready`` low,
the traceback stalls, then the dispatcher holds a row's first frame of the
next group until the row's buffer is free, then ``s_axis_tready`` falls. No
segment is lost.

Sizes
=====

The cell counts, the choice of ``D`` and the register-file share are taken
from the first synthesis and given in the run records (runs/). Until then the
planning figures are 26,000 cells for a tile and 15,000 for the top's own
logic.

Floorplan
=========

The tiles stand in two columns of eight. A strip under a four-column array
would be about 63 um tall at 52%, too short for the 84 um SRAMs, while under a
two-column array it is about 122 um.

================  ============================================================
item              plan
================  ============================================================
tile              outline 1.2 times as wide as tall, from 54% utilization of
                  the cell area after the scan swap
tile pins         on the vertical edge that faces the central channel; the
                  clock pin at mid-height. East-column tiles are mirrored (MY)
array             2 x 8 tiles, 10 um central channel, 10 um channels between
                  rows and at the west, east and north margins
south strip       full width, height = (top cell area + 8 x 1,404.48 um2) /
                  (0.52 x width)
SRAMs             one row of eight in the strip, unrotated, in four facing
                  pairs (R0 and MY) with a 15 um logic channel in each pair
strip south band  port registers, dispatcher and output merge under the
                  stream pins, APB logic at the west end
pins              streams on the south edge in the chunk buffer's order; APB,
                  clocks, resets and scan on the west edge
layers            tile M1 to M6, its signals on M2 to M5 and M6 for its supply
                  straps and pins only; top signals M1 to M7; M8 and M9 power
================  ============================================================

Tile row 0 is the southern row. Tile ``u_tile_t`` sits in row ``t / 2`` and
column ``t mod 2`` (0 west, 1 east).

Clocking
========

``clk`` (1.0 GHz) clocks every tile and the top's core logic. ``pclk``
(100 MHz) clocks only the APB slave and is asynchronous to ``clk``. The two
domains meet only in the APB handshake (held data, two-stage synchronizers on
request and acknowledge) and in the reset views. The ``clk`` pin sits on the
west edge at the channel between tile rows 3 and 4. A trunk runs east to the
central channel and a spine runs north and south from there, with a tap at
each tile clock pin and a branch into the strip. The top's flip-flops are
balanced to the tiles' insertion delay.

Power
=====

Tiles have followpins on M1 and M2 and straps on M5 and M6, with supply pins
on M6. The top adds M7 straps over the tiles and an M8 and M9 mesh, and straps
the SRAMs' M4 supply pins from M5. Power enters from bumps at a 50 um pitch for
each rail, each a 16 um pad modelled as source points on the M9 straps under
it. The static drop limit of 3% is split as 0.8% inside a tile and 2.2% at the
top, counting 3 mW for each SRAM.

Test
====

Scan is full. Flip-flops map to DFFHQN and are swapped to SDFH by the flow
(SDFH has QN only, so chains invert). Chains are stitched by placement, hold
one clock domain each, at most about 4,000 flip-flops, and never end on a
synchronizer's first stage. A tile has two chains. Clock gates are ICG cells
with SE on ``scan_en``. The ``shift`` mode runs both clocks at 100 MHz with
``scan_en`` at 1.

Reset tests
-----------

The table below maps each sentence of the requirements on resets to the
bench runs that test it. Runs are named as sign-off names them, after their
plusargs. Runs marked (tile) are those of ``pda_tile_tb``, the others those
of ``pda_top_tb``.

Three monitors work in every top run. ``s_axis_tready`` and ``m_axis_tvalid``
must be 0 from the eighth ``clk`` edge of a core reset on, and no chunk beat
may be taken after a core reset before ``CTRL.enable`` is written. From the
fourth ``pclk`` edge of an APB reset to the second edge after it,
``apb_pready`` must be 0. The tile bench checks in every run that
``smp_taken`` and ``rec_valid`` are 0 in the cycle after each cycle of reset,
and that ``smp_taken`` never returns more credits than frame pairs were sent.

We read "a random start state" as the state that random traffic on both
streams and on the APB leaves behind at a random time. The interface gives the
tile no minimum reset length of its own, since its ports clear in the cycle
after every cycle of reset, so the tile runs use the core's 64 cycles and
single cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Requirement
     - Run
     - What the run checks
   * - The specification says what a reset of one clock domain alone does.
     - ``test=core_reset,seed=6``
     - A 300-cycle core reset arrives 150 to 600 beats into group 1, while
       group 0 may still be in traceback. What comes out of the cut groups
       must be part of their expected segments. After a second core reset,
       ``STATUS`` reads 0x2 and every counter 0. Groups 2 and 4, sent after
       the resets, are checked in full, and every seventh table entry reads
       back unchanged at the end.
   * -
     - ``test=apb_reset,seed=7``
     - Eleven APB resets while three groups stream. The groups are checked in
       full, and at the end ``CTRL`` still reads 1 and the counters match the
       stream, so the core domain ran on.
   * -
     - ``test=reset,seed=5`` (tile)
     - Four resets, each cutting a chunk. The next chunk's records are
       checked in full.
   * - No port accepts a transfer while the logic behind it is in reset.
     - every run of both benches
     - The monitors above.
   * -
     - ``test=core_reset,seed=6``
     - A ``CTRL`` write 100 cycles into the core reset ends with PSLVERR
       before the reset ends, and ``s_axis_tready`` stays 0 after the reset
       until the next ``CTRL`` write.
   * -
     - ``test=reset_sweep,seed=9,then_test=table_reset``
     - An access that ends more than 5.5 ``pclk`` cycles after a core reset
       began must end with PSLVERR, since it waited for the core.
   * - Test each reset alone, in mid-traffic.
     - ``test=core_reset,seed=6``
     - The core reset alone, once inside a group and once with a segment beat
       held back by ``m_axis_tready``.
   * -
     - ``test=apb_reset,seed=7``
     - The APB reset alone in ``pclk`` cycles 0 to 9 of ``STATUS``, table and
       ``INFO`` reads and ``CTRL`` writes, while the chunk and segment streams
       run. An access that the reset does not abandon must not end with
       PSLVERR.
   * -
     - ``test=reset,seed=5`` (tile), ``test=reset,seed=12,reset_cycles=1,resets=8`` (tile)
     - Resets at random points inside a chunk, 64 to 73 cycles long in the
       first run and one cycle long in the second.
   * - Test an access in the first cycle after each reset ends.
     - ``test=core_reset,seed=6``
     - A ``CTRL`` write starts in the first ``pclk`` cycle after ``rst_n``
       rises. If it ends with PSLVERR, which the interface allows there,
       ``STATUS`` must show it took no effect, and one of four retries must
       pass. The chunk stream can't take a beat in that cycle, since
       ``enable`` is 0 after the reset. Group 2 waits on ``s_axis_`` from the
       end of the reset, and the monitors check that no beat is taken before
       the write.
   * -
     - ``test=apb_reset,seed=7``
     - After each APB reset, a table or ``INFO`` read starts in the first
       ``pclk`` cycle after ``presetn`` rises. It must be held for at least
       three cycles and then return the right value without PSLVERR.
   * -
     - ``test=reset,seed=5`` (tile), ``test=reset,seed=12,reset_cycles=1,resets=8`` (tile)
     - The next chunk's first frame pair is sent in the first cycle after
       ``rst_n`` rises, and all its records are checked.
   * - The specification gives each reset's minimum length. Test the resets
       at that length.
     - ``test=core_reset,seed=6``, ``test=reset_sweep,seed=9,then_test=table_reset``,
       ``test=both_resets,seed=8``
     - ``rst_n`` low for exactly 64 ``clk`` cycles (6.4 ``pclk`` cycles) in
       the second reset of the first run and in every reset of the other two.
       The core resets of ``reset_sweep`` were 64 to 70 cycles long before
       this table and now take the minimum.
   * -
     - ``test=apb_reset,seed=7``, ``test=reset_sweep,seed=9,then_test=table_reset``,
       ``test=both_resets,seed=8``
     - ``presetn`` low for exactly 4 ``pclk`` cycles in every APB reset. The
       APB resets of ``apb_reset`` were 4 to 6 cycles long before this table
       and now take the minimum.
   * -
     - ``test=reset,seed=12,reset_cycles=1,resets=8`` (tile)
     - Eight single-cycle resets. This run was added for this table.
   * - Test the resets alone and together from a random start state.
     - ``test=both_resets,seed=8``
     - Random chunk beats and cut groups with gaps, a sink ready half the
       time and random APB accesses run throughout. After 300 to 2,000 cycles
       a core reset alone, after 300 to 2,000 more an APB reset alone, and
       after 500 to 6,000 more both resets. Each phase starts its resets
       0.7 ns before a ``pclk`` edge, so that both resets fall within one
       ``clk`` cycle. After the core reset, ``STATUS`` reads 0x2,
       ``CTRL`` 0 and every counter 0. After the APB reset, ``CTRL`` holds
       the enable last written, or that of a ``CTRL`` write the reset cut.
       After both, the same reads as after the core reset, then every table
       entry is written and read back and two groups are checked in full. The
       two single resets were added to this run for this table.
   * - Test the resets in each cycle of a transfer between clocks.
     - ``test=reset_sweep,seed=9,then_test=table_reset``
     - The APB access is the transfer between ``pclk`` and ``clk``. A core
       reset alone starts in each ``pclk`` cycle of a table write and of a
       ``STATUS`` read, from the first cycle to two past the last, once early
       and once late in the cycle. Then both resets together start in each
       ``pclk`` cycle of a table write in the same way. A write must have
       taken effect if it ended without PSLVERR and without being abandoned,
       and otherwise either took effect or not. ``STATUS`` reads 0x2 after
       each reset. The sweep with both resets was added to this run for this
       table.
   * -
     - ``test=reset_sweep,seed=9,then_test=table_reset``
     - After the sweep, a table write meets a reset in its commit cycle, once
       with the core reset alone and once with both resets. Each step writes
       a changed value X to entry 0 (``m_00``), then the case's own value V
       right after a ``STATUS`` read, with the reset requested half a ``clk``
       period later than in the step before. After each reset the entry must
       read back X or V without PSLVERR, and one group is decoded and
       compared exactly with the expected output for the value read back
       (case ``top_table_reset`` holds it for X). Each kind must show a step
       that kept X followed by one that wrote V, which marks the step whose
       reset met the commit cycle.
   * -
     - ``test=apb_reset,seed=7``
     - The APB reset alone in ``pclk`` cycles 0 to 9 of an access, as above.

Mutants
-------

Sign-off's mutant check leaves one survivor in the tile and two in the top.
None of them changes an output. Each has a proof in ``formal/`` that compares
the unchanged RTL with the mutant from the all-zero start that the check
assumes. ``formal/run`` writes each mutated copy to a scratch folder, runs
sby with abc pdr and exits non-zero unless every proof passes. A failed,
undecided or timed-out proof counts as a failure. With ``--line``, ``--text``
and ``--mutant`` it proves another mutant at a proof's place instead, and on
one that does change an output, such as bit 1 of the unsaturated Qs, it fails
with a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Mutant
     - Why no output changes
     - Proof
   * - Tile, draw all, 9: ``pda_tile_renorm.sv`` line 41, bit 1 of the Qs
       saturation value stuck at 0
     - Yosys reads the saturation value as a two-bit select whose bit 1 is
       bit 11 of ``SCORE_MIN``, so the mutant writes 0 where Qs saturates
       downwards. ``Qr`` is at most 510 below ``B = max(Gr, Pr)``, even when a
       table write changes the transition costs inside a frame, and ``n`` is
       ``B`` clipped to -765 to 0. So ``Qr - n`` stays at -1,793 or above.
     - ``mutant_tile_9``: the argmax, the best-base select and both
       renormalizations, with the lane keys, slot states and costs free
   * - Top, draw all, 16: ``pda_apb.sv`` line 86, the value after
       ``if (abort || finish)`` stuck at 1 for ``apb_pslverr``
     - The stuck bit is the match of case item ``IDLE, WAIT`` in the select
       of the next ``apb_pslverr``, so ``DRAIN`` takes that item's update too.
       In ``DRAIN`` both ``abort`` and ``finish`` are 0, and the update holds
       the value, as the default item does.
     - ``mutant_top_16``: the APB slave and its mutant, all inputs free
   * - Top, draw control, 99: ``pda_tile.sv`` line 121, ``!run_q`` stuck at
       0 in the FIFO pop of ``u_tile_2``
     - While ``run_q`` is 0 the slot rests on the last one (well B, base 3),
       since reset puts it there and a period that ends without a pop stops
       there. So ``!run_q || last_slot`` equals ``last_slot``.
     - ``mutant_top_99``: a check bound into the unchanged tile, all inputs
       free, that ``pop`` equals the mutant's pop in every cycle

While working on mutant 16 we gave every top run one more monitor:
``apb_pslverr`` must be 0 while ``apb_pready`` is 0. The RTL holds this,
though the interface doesn't state it, and the mutant doesn't break it.

RTL freeze
==========

The RTL of both levels was frozen at commit bb425ab: the last change of logic
(the running-best registers of the best-base select and the record) came from
the ``rtl`` sign-off check, and no later run has called for another. One
change was allowed under the freeze because it changes no logic, and has
landed since: the tile's recurrence-window assertion also waits for a first
reset, since gatesim of the top starts its registers, the tile's reset
register among them, at random and fired the assertion in the first cycle.
The window's monitor now stands outside synthesis (``ifndef SYNTHESIS``).
Yosys's netlist still changed with the source text (24,264 cells against
24,113), so the tile was built again from synthesis, and sign-off's ``equiv``
compares the new netlist with the RTL. The tile's die is sized from its
synthesized area (54% of the core), so the outline grew by 0.4% with it, and
the top's with the tile. The outlines below are those of the layouts built
on commit 8cc56c2; from here on the floorplans are to hold them.

================  ==================  ================
level             die (um)            die area (um2)
================  ==================  ================
``pda_tile``      99.468 x 83.160     8,271.8
``pda_top``       228.906 x 868.696   198,849.7
================  ==================  ================

Before the rebuild they were 99.360 x 82.890 um (8,236.0 um2) and
228.690 x 866.890 um (198,249.1 um2).
