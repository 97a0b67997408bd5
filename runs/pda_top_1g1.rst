===================================
Top at the 1.1 GHz grade (909 ps)
===================================

The top is redesigned for 909 ps rather than repaired after routing (the
plan's section on the 1.1 GHz grade, and the grade review's G2 to G5). This
record follows the builds of the redesigned flow, each judged at placement or
global route before detailed routing is started.

Scratch build: stage placement and leaf gates
=============================================

A scratch build (``make place-top NUM_CORES=4`` in a scratch folder) tried
the floorplan's stage placement and the leaf gates before the tile of the new
flow was routed. It read a tile abstract and timing views written from the
placed tile with ideal clocks, so only its placement and the mechanics of the
scripts count; its timing is not a result.

- ``flow/pda_top/stages.tcl`` placed all 23 stage groups (three sample
  stages of 120 to 124 registers with their reset stage, twenty record
  stages of 64) in the central channel, two registers a row, each group
  within 13 um of its target height (stage_places.txt).
- Placement then put the stage registers' output inverters, which synthesis
  adds behind every QN-only scan flip-flop, wherever there was room: the
  channel had none left at the placement density, so they went to the
  strip. A hop of 186 um, from row 4's first record stage to its stage at
  row 2, ran through an inverter at y = 47.5 um, down to the strip and back,
  through nine buffers: +88.4 ps at 1000 ps, about -2.6 ps at 909 ps, with
  ideal clocks. The floorplan script now fixes each register's output
  inverter beside it (1,598 inverters), and keeps it as it is, since a
  resized register would overlap it.
- The queue's three clock gates were cloned into 24 leaf gates of 16
  registers or fewer (118 registers each). After the tree, one gate moved up
  the tree and 31 delay buffers went ahead of the others, and the gated
  registers stood -5.6 to +9.9 ps from the strip's mean arrival at SS
  (``FLW-0974``).
- The global placer's routability loop ran 24 iterations and stopped at a
  weighted congestion of 1.12 without reaching its target.

First build with the routed tile's views
========================================

``make route-top NUM_CORES=8`` with the tile of commit 2f6694d stopped in
the placement stage's checks: timing repair had sized a stage register to
``SDFHx4`` beside its fixed inverter, and the two overlapped
(``DPL-0033``). Its scan chain 33 also ended at the channel's north end,
800 um from ``scan_out[33]`` (-1618.9 ps in the flow's mode before repair):
the library's band order snakes through the channel's two 5 um columns and,
with an even count, ended north. The floorplan script now reserves the
widest scan flip-flop's width for each stage register, and the top orders
the returning half of a chain so that its last column runs south
(``flow/pda_top/place.tcl``).

Second build
============

The same command with both fixes (commit 3449a74's flow). Placement:

- 1,598 stage inverters fixed beside their registers; the routability loop
  again ended without reaching its target (23 iterations).
- Timing repair after placement found no setup violation at 909 ps with
  ideal clocks, and 2 slew violations; 504 hold buffers went in against
  ideal clocks.
- After placement at 909 ps, ideal clocks, placement parasitics: setup
  +28.2 ps at SS (tile 0's ``scan_out[1]`` to its port), the channel's hops
  well clear. The strip's own paths (registers and clock gates below the
  tile array to each other, gating checks included) have +105.8 ps at the
  worst (``u_regs.addr[0]`` to ``u_regs.held_value[3]``; +196.8 ps at
  1000 ps). The plan asks at least the 60 ps skew target, the variation on
  the strip's two leaves (5% of about 150 ps each, 15 ps) and 30 ps, 105 ps
  in all, so the dispatcher's long paths stay in the RTL as they are; the
  worst of them, ``queue_read[1]`` to ``group_failed`` in release 1.0, is no
  longer among the strip's five worst.

The tree (``flow/pda_top/clock.tcl``, placement parasitics):

- The queue's gates became 24 leaf gates; 18 moved up the strip's tree and 7
  took a delay buffer, and their registers stood -4.1 to +15.9 ps from the
  strip's mean arrival at SS.
- Before the balance, the sixteen tile clock pins' effective arrivals (pin
  plus the tile view's mean insertion, 220.8 ps at SS) were 599.2 to
  599.9 ps: the trunk, spine and taps are even on placement parasitics. The
  strip was latest at 679.4 ps, and the channel groups, on their own heads
  below the row taps, 465.8 to 543.1 ps.
- The one-pass balance added 100 delay buffers and left the channel groups
  18 to 50 ps after their tiles' registers (670.6 to 728.8 ps in all): delay
  ahead of a row's tap had also delayed the channel registers below it. The
  balance now runs in two tiers (taps and strip, then the channel heads to
  the same target).
- After the repair: setup +1.6 ps at SS, on the gating check from
  ``s_axis_tvalid`` into a leaf gate's enable, whose clock came 185 ps
  before the mean arrival that the 400 ps budget counts from (the late
  channel groups had raised that mean); hold +8.3 ps at FF after 624 hold
  buffers on 1,306 endpoints.

Third build: two-tier balance
=============================

The second build's placement, with the tree built again by the flow of this
commit (the two-tier balance), in a folder of its own by the flow's own
steps (``clock.tcl``, then ``route_prep.tcl`` and the global route). The
balance before and after, at SS on placement parasitics:

=============  ==================  ==================
group          before              after
=============  ==================  ==================
tile rows      599.2 to 599.9 ps   670.7 to 671.3 ps
strip          679.4 ps            679.4 ps (target)
channel rows   537.2 to 614.4 ps   672.4 to 686.4 ps
=============  ==================  ==================

32 delay buffers went ahead of the taps and 51 ahead of the channel heads.
Each row's channel registers then stood +1.1 to +8.6 ps after their tiles'
registers, and row 0's +15.7 ps, against the 15 ps target.

The second build's global route (stopped)
-----------------------------------------

The second build went on through ``route_prep.tcl`` (still with the one-pass
balance, which it had read before the change) into the flow's global route.
On global-route parasitics the tile rows' effective arrivals split in two:

.. code-block:: text

   rows 0 to 3   796.9  803.6  806.8  782.6 ps
   rows 4 to 7   709.6  710.3  707.9  706.9 ps

About 17 ps of that came from one more delay buffer ahead of rows 0 to 2 in
the tree's balance; the rest, about 75 ps, is the routed spine: the south
half, which shares the central channel with every record bundle on its way
to the strip, came out slower than the north half of the same length, as in
release 1.0 (45 ps there), though both carry the non-default rule. The
flow's global route then ran into overflow and was still in its extra
iterations (11 of 30) when the build was stopped for the third.

The third build's tree, judged one corner a session on placement parasitics
at 909 ps (``report_tree.tcl``, as the flow reports each stage):

=====================  ==========  ==========
figure                 SS          FF
=====================  ==========  ==========
setup, func            +2.4 ps     +198.2 ps
hold, func             +12.4 ps    +8.5 ps
setup, shift           +134.1 ps   +424.6 ps
=====================  ==========  ==========

Hold repair after the tree found 1,356 endpoints and added 567 buffers. One
slew stays over the limit, 522 ps on ``scan_out[33]``, the chain's end cell
driving its port. The worst setup path is again the gating check from a
stream input into a queue leaf gate, ``s_axis_tuser[0]`` to
``queue_gate_1_leaf_1/ENA``:

.. code-block:: text

   722.8  clock at the mean register arrival (late-derated), then 400 ps of input budget
   237.6  from the port to ENA: input buffer, two hold buffers from placement, the enable logic
   550.8  the leaf gate's clock (early-derated), 172 ps ahead of that mean
            +2.4 ps after repair (-20.7 ps before)

Of the 172 ps, about 60 ps are the 5% derates on the two clock paths and
about 110 ps the leaf gate's lead over its registers (the gate and its net
to 16 registers at SS), against the plan's 60 ps. The two hold buffers on
the enable's path came from the repair after placement, against ideal
clocks.

The third build's global route
-------------------------------

``route_prep.tcl`` routed the third build globally (0 overflow after 16 extra
iterations; usage 7.5% on M2 to 16.7% on M3, 7.8% on M7) and balanced the
groups again on global-route parasitics:

==================  ==========================  ==========================
group               before                      after
==================  ==========================  ==========================
tile rows 0 to 3    744.4 to 756.8 ps           748.9 to 762.6 ps
tile rows 4 to 7    694.3 to 698.6 ps           751.5 to 759.4 ps
strip               732.2 ps                    871.7 ps
channel rows        759.0 to 788.3 ps           865.3 to 883.7 ps
==================  ==========================  ==========================

The routed spine again put rows 0 to 3 about 55 ps after rows 4 to 7 (the
south half of the central channel, where every record bundle runs to the
strip). The tier balance brought the tile rows within 13.7 ps of each other,
but the strip came out 139.5 ps later than before, well past its 24.6 ps gap,
and the channel heads were then balanced to the strip's arrival: each row's
channel registers now stand 103 to 131 ps after their tiles' registers,
against the 15 ps target. Nine delay buffers went ahead of the strip's head
(``clock_branch_4``, in the strip at x = 94.7 um) over the balance's rounds,
for a gap of 24.6 ps at the start: between rounds the incremental global
route moved the strip's arrival, which hangs on a branch of five repeaters
down the congested south half of the channel, and the balance chased it. The
rounds' arrivals are not logged, so how far it moved is not known. The build
was stopped in the flow's global route; hold at the first record stages
would not survive that offset.

Where the redesign stands
=========================

This is the first of the three attempts that the plan allows at 909 ps, and
it has not yet missed setup: at the tree, on placement parasitics, setup is
+2.4 ps at SS. Before detailed routing it needs:

- the balance on global-route parasitics to log each round, to stop chasing
  a group whose arrival moves between rounds, and to aim the channel heads
  at their own rows' tiles rather than at the latest group (the strip);
- the spine's two halves routed alike: the south half shares the central
  channel with the record bundles, and on global-route parasitics it came
  out 55 to 75 ps slower in both builds;
- a shorter lead of the queue leaf gates (now 8 registers a gate), and no
  hold repair against ideal clocks after placement, which put two hold
  buffers on the stream enable's path;
- the end of scan chain 33 buffered to its port (522 ps of slew).

The balance ahead of global route, again
----------------------------------------

The balance now caps each group's delay buffers at its starting gap at 10 ps
a buffer, logs every round, and aims each row's channel head at that row's
tile registers. Run again on the third build's tree (``route_prep.tcl``
alone, in the same folder):

.. code-block:: text

   before    tiles 694.3 to 756.8, strip 732.2 ps
   round 1   rows 4 to 7 up to 731.0 to 736.2 ps (8 buffers)
   round 2   strip 717.8 ps: it moved 14.4 ps with no buffer of its own
   round 3   strip 755.6 ps (16 buffers in all)
   after     tiles and strip 748.9 to 762.6 ps, -7.9 to +5.7 ps from target

The channel heads then had nothing to take: on global-route parasitics each
row's channel registers already stood 10.1 to 25.7 ps after their tiles'
registers (rows 0 and 2 and 7 over the 15 ps target, at 25.7, 18.0 and
18.6 ps), since the delay put ahead of rows 4 to 7's taps delayed their
channel registers too, and the channel leaves came out slower against the
tile pins than on placement parasitics. The tree's balance now stops each
row's channel registers 20 ps short of their tiles (``TOP_STAGE_LEAD``), for
the balance ahead of global route to take up.

Fourth build: the flow of the two-tier balance, 8 registers a leaf gate
=======================================================================

``make route-top NUM_CORES=8`` in a folder of its own, from synthesis, with
the stage inverters kept free to be sized in their reserved room, the
registers at their slots' west ends, 8 registers a queue leaf gate, the
capped and logged balance with per-row channel targets, and the channel
registers left 20 ps short of their tiles after the tree.

- Floorplan and placement as the second build's; 1,598 stage inverters fixed.
- The tree: 48 queue leaf gates (11 moved up the tree, 58 delay buffers),
  their registers -17.3 to +13.6 ps from the strip's mean at SS. The tile
  rows and the strip came to 704.9 to 706.9 ps (-0.2 to +1.8 ps from their
  target) after 48 delay buffers; each row's channel registers then stood
  12.4 to 28.3 ps before their tiles' registers, but row 0's 4.0 ps after
  (its channel group, 258 registers, was already late before any delay).
- Repair after the tree: 167 setup endpoints, worst -180.6 ps on a queue
  leaf gate's enable, repaired to +0.4 ps; 1,329 hold endpoints, 256 hold
  buffers.
- Judged one corner a session on placement parasitics at 909 ps: setup
  -1.7 ps at SS (``m_axis_tready`` into ``u_merge.m_axis_tdata[45]``) and
  -1.2 ps on the reset bound (``rst_n`` into the APB side's synchronizer of
  the core reset, whose port arrival counts from the clock's mean arrival);
  hold +9.2 ps at FF; no slew over its limit. The ``m_axis_tready`` path
  carries two hold buffers from the repair after placement, 30 and 96 ps.

With 8 registers a gate the enable's fanout doubled, and the gating check
before repair was far worse than with 16 (-180.6 against -20.7 ps); the two
builds' placements differ, so this is no clean comparison of the two sizes.
From the next build the repair after placement no longer fixes hold against
ideal clocks at the SRAMs' and tiles' inputs and from the data inputs
(``flow/pda_top/place_repair.tcl``, ``flow/pda_top/connect.tcl``); that
change has not yet been through a build.

The fourth build's balance ahead of global route (``route_prep.tcl``, global
route 0 overflow), at SS on global-route parasitics:

==================  ==========================  ==========================
group               before                      after
==================  ==========================  ==========================
tile rows 0 to 3    760.3 to 792.2 ps           810.9 to 818.5 ps
tile rows 4 to 7    727.8 to 729.0 ps           814.3 to 821.9 ps
strip               814.9 ps                    814.9 ps (target)
==================  ==========================  ==========================

29 delay buffers brought the tile rows and the strip within -4.0 to +7.0 ps
of their target. On these parasitics the strip, at the end of its branch down
the south half of the channel, came out 110 ps later than on placement
parasitics, and the tile rows 55 to 85 ps later. Each row's channel
registers then stood against their tiles' registers at:

.. code-block:: text

   row     0      1      2      3      4      5      6      7
   ps  +21.7   -2.0  +21.1  +10.6   -4.2  -12.8  -17.5  -18.6

The 20 ps lead from the tree was used up, and more, in rows 0 and 2, which
can only take delay. Rows 6 and 7 were left early because the balance's
first round, aimed at 70% of each gap, added nothing and ended the balance;
it now goes on to the rounds that round to the nearest buffer. The build was
stopped in the flow's global route at the end of the session.

Fifth build: placement hold exceptions, channel groups by the central channel
=============================================================================

``make final-top NUM_CORES=8`` in the project's build folder, from the
floorplan, with the untried changes of the fourth build (no hold repair
against ideal clocks at the SRAMs' and tiles' inputs and from the data
inputs after placement; the balance's first round going on when it adds
nothing), a 35 ps channel lead, and the channel groups drawn again: in the
fourth build's tree, row 0's channel group of 337 loads held two of row 3's
SRAM packer clock gates (placed in the channel, 70 um from their 29
registers each in the strip) and three queue leaf gates over registers in the
east margin, and its tree was six levels deep against four in the other
rows, 110 ps later than its tiles' registers before any delay. A clock gate
now counts where the registers it gates stand, and only the central
channel's loads join a channel group.

- Placement: the global placer's routability loop again ended without
  reaching its target (weighted overflow 0.195, 155.6% artificial
  inflation). The repair after placement still put 497 hold buffers in, on
  the channel's register-to-register hops (worst -19.1 ps at
  ``u_channel.gen_south[5].hop[161]``), which the exceptions do not cover;
  the stream inputs took none. Setup at 909 ps with ideal clocks +1.4 ps at
  SS (tile 13's ``scan_out[1]`` to its port), after a repair from -104.1 ps
  on ``u_regs.counter[25]`` to ``counter[26]``.
- 1,650 of the strip's cells stood in the west and east margins beside the
  tiles, which have rows for the chain ports' buffers and the clock trunk:
  the APB block's counters up to y = 400 um and the two east SRAM rows'
  traceback registers up to y = 300 um, 280 um from the strip. The counter's
  carry chain ran through eleven buffers along the margin.
- The tree: the channel groups before any delay were 556.6 to 595.6 ps
  against their tiles' 598.1 to 600.2 ps, so every row's lead could be set
  (row 0's group: 229 loads, 587.0 ps). After the two tiers the tiles and
  the strip stood at 687.1 to 695.4 ps and the channel rows 645.3 to
  661.7 ps, 26 to 43 ps ahead of their tiles. The queue's 48 leaf gates put
  their registers -10.0 to +14.1 ps from the strip's mean.
- But the margin registers, now on the strip's tree, spread the strip's
  arrivals from 565.9 ps (an SRAM's clock) to 970.6 ps (``u_row_7``'s
  traceback ring, in the east margin) at SS: hold skew -407.9 ps inside the
  traceback, 1,280 hold endpoints and 933 hold buffers after the tree,
  three of them on ``m_axis_tready``'s path to the merge's output
  registers. Setup after the tree -16.7 ps at SS on the gating check of
  ``queue_gate_2_leaf_15`` (a leaf gate in the east margin, its enable
  through two long-wire buffers), hold +9.4 ps at FF.

On global-route parasitics (``route_prep.tcl``) the tile rows 0 to 3 came
out 41 ps after rows 4 to 7 again (766 against 725 ps); the balance brought
the tile rows and the strip to 763.2 to 776.3 ps with 11 delay buffers, and
each row's channel registers to -4.0 to +13.2 ps from their tiles with 15
(row 0 +9.1, row 1 +13.2), within the 15 ps target: the 35 ps lead was
enough. The flow's global route was stopped in its extra iterations, since
the strip's spread would carry into it.

Closing the margins to placement was tried first: placement blockages over
the east margin and the west margin beside each tile, but for 6 um windows
at each channel mouth for the chain ports and the clock trunk. They took
13,349 um2 out of 31,777 um2 of free area (the strip, the central channel
and the margins), and the global placer, at a target density of 0.6 with
its routability inflation (+125.6%), diverged after 5,100 iterations
(``GPL-0305``, overflow stuck at 0.95). The margins stay open. Their
registers instead get heads of their own on the nearest row's tap, one for
each margin and row, balanced in the second tier as the channel groups are;
the queue's leaf gates stay on the strip's tree wherever they stand. On the
fifth build's placement that makes seven margin groups of 1 to 62 loads
(233 in all) and leaves 1,920 loads on the strip's tree.

The fifth build's tree again, margin heads (commit c1c2ab3)
-----------------------------------------------------------

The same placement, from the tree on (``make final-top NUM_CORES=8``):

- Before any delay the tile rows 0 to 3 stood at 606 to 617 ps, 6 to 17 ps
  later than rows 4 to 7: the margin heads loaded their taps. The tile rows
  and the strip came to 671.3 to 688.1 ps; the channel rows to 628.4 to
  660.1 ps (21 to 43 ps ahead of their tiles), the margin groups to 643.9 to
  680.0 ps. The queue's leaf gates put their registers -10.3 to +17.9 ps
  from the strip's mean.
- After the repair: setup -5.6 ps at SS (the gating check of
  ``queue_gate_2_leaf_15``, whose clock came 147 ps before the mean, and
  whose registers stand in the east margin), -2.1 ps on ``m_axis_tready``
  into the merge's output registers; hold -12.9 ps at FF (``scan_in[33]``
  into ``u_regs.counter[10]``, a counter register in the west margin clocked
  about 100 ps after the mean at FF); the hold repair stopped short
  (``RSZ-0064``).
- On global-route parasitics the margin groups came out 60 to 124 ps after
  their tiles (``margin_west_0`` 910.5 ps against 786.6 ps): the row taps
  reach the margin heads over 237 um of M2 and 87 um of M3 along the
  channels between the rows (``clock_tap_1_net``), which placement
  parasitics had put at a fraction of that. Delay can only be added, so the
  balance could not bring the other groups to them.
- The flow's global route (0 overflow after its extra iterations, 14 minutes)
  stopped in its repair: the detailed placer found no row for a long-wire
  buffer (``wire17447``, ``DPL-0036``).

Sixth build: margins closed, no routability inflation
=====================================================

The blockages now stop at the margin rows' end cells, which the tap-cell
step places first (covered, they failed the placement check: ``DPL-0033``,
9,894 cells), and the global placer runs without routability inflation
(``GPL_ROUTABILITY_DRIVEN = 0``): with the margins closed it diverged with
it. ``make final-top NUM_CORES=7`` in a folder of its own:

- Global placement took 207 s (1,257 s with inflation). No cell of the strip
  stands in the margins any more: the west margin's windows hold 71 cells,
  the ports' input and output buffers and their repair buffers, the east
  margin none.
- Setup at 909 ps with ideal clocks -156.2 ps before the repair after
  placement (``u_dispatch.desc_tag[25]``), +3.9 ps after it (17 cells
  resized); 497 hold buffers on the channel's hops, as before.
- The tree stopped at first in its last legalisation: three long-wire
  buffers of the repair, on the west chain ports' nets to tiles 10, 12 and
  14 across the channels between the rows, found no row within the
  placer's default reach (``DPL-0036``). With the reach widened
  (``flow/pda_top/dpl.tcl``) it went through: no margin groups, the tile
  rows and the strip at 653.9 to 671.4 ps and the channel rows at 626.3 to
  641.2 ps (13 to 43 ps ahead of their tiles) after 61 delay buffers; the
  strip's clock spread from 545.4 ps (an SRAM) to 753.4 ps at SS, against
  565.9 to 970.6 ps in the fifth build. The queue's leaf gates put their
  registers -10.9 to +14.9 ps from the strip's mean.
- After the repair, placement parasitics, one corner a session: setup
  -28.4 ps at SS on ``scan_in[25]`` into tile 12's ``scan_in[1]`` (and
  -13.2, -10.5 ps into tiles 10 and 14): the displaced long-wire buffer,
  a ``BUFx16f`` 60 um from the wire's middle, takes 134 ps. Hold -19.1 ps
  at FF on ``scan_in[32]`` into ``u_regs.wdata[11]/SI``, whose clock comes
  95 ps after the mean at FF; the hold repair stopped there
  (``RSZ-0064``, 116 buffers). ``scan_out[33]``'s slew is 512.8 ps at SS
  (limit 320): its chain's end buffer drives the port's long net.
- On global-route parasitics (``route_prep.tcl``) the tile rows 0 to 3 came
  out 35 to 70 ps after rows 4 to 7 again (722.4 to 739.3 against 668.9 to
  690.1 ps), the strip at 744.9 ps. The balance brought the tile rows to
  739.1 to 778.5 ps with 19 delay buffers: row 4 ended 33.6 ps past its
  target, since one buffer had moved it by 10.9 ps and the four that the
  next round sized from that moved it by 77.7 ps (a step is now taken as at
  least 15 ps). Each row's channel registers then stood -9.2 to +5.5 ps
  from their tiles' registers after 11 more, within the 15 ps target in
  every row. Mean arrival 745.2 ps at SS, 481.0 ps at FF.
- The flow's global route reached 0 overflow after its extra iterations (15
  minutes), and stopped in its repair of slews and long wires: 20 long-wire
  buffers found no row in reach (``DPL-0036``). The repair now legalizes
  inside itself with the placer's default reach, which the flow's own
  placer calls do not set, so the wider reach of ``flow/pda_top/dpl.tcl``
  does not serve there. On placement parasitics the same repair finds one
  slew to mend. Traced in a session of its own (the same global route and
  repair on the tree's database), the repair on global-route parasitics
  mended 200 slews with 277 buffers, and its long-wire buffers stood over
  tile row 0 and in the channel between rows 0 and 1 (y = 160 to 210 um)
  on the SRAM packers' write-data nets, whose registers are in the strip,
  and over rows 4 and 5 on sample nets into tiles 8, 9 and 11: without
  routability inflation, at a density of 0.6, the strip's cells packed so
  tightly that the global route took strip nets up over the tiles on M7 and
  along the channel above row 0.

Seventh and eighth builds: two placements of the strip, side by side
---------------------------------------------------------------------

Two answers to the strip's congestion, each from the sixth build's
floorplan: a lower placement density without inflation (0.40, the flow's
setting from this commit; ``make final-top NUM_CORES=8`` in the project's
build folder), and the routability inflation back at a density of 0.6 with
each cell's inflation capped at 1.5 times its area (on the command line,
``PLACE_DENSITY=0.60 GPL_ROUTABILITY_DRIVEN=1 GLOBAL_PLACEMENT_ARGS=
"-routability_max_inflation_ratio 1.5"``, ``NUM_CORES=7`` in a folder of its
own).

Where the redesign stands after six builds
------------------------------------------

No build has reached detailed routing. The clock groups now hold on
global-route parasitics (each row's channel registers within -9.2 to
+5.5 ps of their tiles'), and the strip stays in the strip. What stands in
the way, in order:

- nets that cross the channels between tile rows, which carry no rows: the
  west chain ports' nets to the column-0 tiles' chain inputs (-28.4 ps at
  the tree, through a long-wire buffer placed 60 um from its wire) and the
  long-wire buffers of the repair at global route that find no row;
- the strip's register read path (``u_regs.addr`` to ``u_regs.held_value``,
  +0.6 ps placed with ideal clocks, +105.8 ps in the second build), now
  under the 105 ps that the plan asks of the strip's own paths before the
  tree's skew: the RTL cut of the plan's item 4 is open again, for both
  the dispatcher and the register file;
- hold at FF on chain ports into strip registers clocked 95 ps after the
  mean, which the repair after the tree left at -19.1 ps;
- ``scan_out[33]``'s end buffer driving the port's long net (512.8 ps).

- With the inflation capped at 1.5 and a density of 0.6, the global
  placer's routability loop again ended without reaching its target and,
  reverted to its best snapshot, diverged as before (overflow about 0.8,
  density penalty rising past 1e26 by iteration 5,250); it was stopped.
  Routability inflation and closed margins do not go together here.
- At a density of 0.40 without inflation the global placer finished in
  194 s, and the detailed placer then found no row within its reach for two
  of the timing repair's buffers, which the global placer had left in the
  channels between tile rows, where there are no rows but the placer
  counts the area (``DPL-0036``). The floorplan script now closes those
  channels to placement too, and the detailed placer after global placement
  reaches 110 um (``DETAIL_PLACEMENT_ARGS``).

Seventh build (commit 649682e's flow, ``make final-top NUM_CORES=8``):

- Global placement 256 s; no setup violation with ideal clocks after it, so
  the repair after placement only added its 497 hold buffers on the
  channel's hops. Setup at 909 ps with ideal clocks +27.5 ps at SS (tile
  14's ``scan_out[1]`` to ``scan_out[29]``), hold -12.1 ps at FF before the
  tree.
- The strip's own paths (``strip:`` in the stage's report, now the least
  slack over all path groups): +49.2 ps, ``u_dispatch.seq[1]`` to
  ``u_dispatch.row_hot[6]``, then ``u_merge.queue_read[7]`` to
  ``u_merge.s2_data[2]`` and to ``m_axis_tdata`` (+52.8 to +57.3 ps). The
  plan asks 105 ps (the 60 ps skew target, 15 ps of variation on the
  strip's two leaves and 30 ps) before the tree, or the dispatcher's and
  the merge's long paths cut in the RTL with this report as the reason.
  The cut is not made yet.
- The tree: tile rows and strip at 668.2 to 671.6 ps at SS (the balance's
  larger step estimate left no overshoot), channel rows 627.4 to 644.0 ps,
  queue leaf gates' registers -8.1 to +14.3 ps from the strip's mean.
  After the repair: setup -20.1 ps at SS, all on the west chain ports into
  the six column-0 tiles' ``scan_in[1]`` (-14.1 to -20.1 ps), each through
  one ``BUFx16f`` long-wire buffer of 130 to 141 ps in the west margin's
  window, since the channel between the rows has no row for a repeater;
  slews of 320.1 to 324.1 ps into tiles 7, 9 and 11's chain inputs and
  534.3 ps on ``scan_out[33]`` (limit 320); hold -18.2 ps at FF
  (``RSZ-0064`` again).
- On global-route parasitics (``route_prep.tcl``) the balance left the tile
  clock pins within 14.5 ps of each other (750.3 to 764.8 ps effective, the
  strip at 763.4 ps), inside the 20 ps target, and each row's channel
  registers -4.4 to +7.7 ps from their tiles' registers, inside the 15 ps
  target.
- The flow's global route reached 0 overflow in 436 s (936 s at a density
  of 0.6), and its repair stopped again inside itself on seven long-wire
  buffers with no row in reach (``DPL-0036``), against twenty in the sixth
  build.
- Traced in a session of its own (the seventh build's tree database, the
  same global route and repair): a reach of 110 um set on the detailed
  placer beforehand does not carry into the repair's own legalisation,
  which keeps 500 sites and 100 rows. The long-wire buffers stood on the
  SRAM packers' write-data nets of rows 1, 2, 4, 5 and 6, between 111.6 and
  117.3 um across and 127 to 209 um high, and in the west margin at 200 um:
  their routes leave the central channel's south end, run up to the
  channel between tile rows 0 and 1 and come back down over tile row 0 on
  M7 into the strip. The congestion report of the global route's extra
  iterations (iteration 5, 28 spots) puts the overflow along the central
  channel's edges beside tile rows 0 to 2 (x = 80 to 120 um, y = 160 to
  345 um). The four buffers that found no row stood over tile 1 and in the
  channel above it (x = 175 to 187 um, y = 163 to 207 um), on the write-data
  nets of row 5's and row 6's packers (SRAMs at x = 146 to 180 um in the
  strip), driven from the central channel at y = 188 to 200 um, beside the
  last record stages: those nets cross tile 1 on M7 rather than going down
  the channel and along the strip's 10 um north band. The routes
  themselves were not read. In release 1.0 the same bundles reached the
  same packers, and its global route's repair went through.

Where the redesign stands after seven builds
--------------------------------------------

The clock tree now meets its targets on global-route parasitics (seventh
build: tile clock pins within 14.5 ps, every row's channel registers within
-4.4 to +7.7 ps of their tiles), and the strip stays in the strip. No build
has reached detailed routing. In order, the next steps:

- the packers' write-data nets from the last record stages (driven at
  y = 188 to 200 um in the central channel, crossing tile 1 on M7 to the
  east packers): the last stage nearer the strip, or room for the turn in
  the strip's north band, judged on the global route's congestion map, so
  that the repair at global route finds rows for its buffers;
- the west chain ports' nets across the channels between tile rows: a
  repeater where the net leaves the mouth, or the ports' place;
- the strip's own paths, +49.2 ps placed with ideal clocks against the
  105 ps of the plan: the dispatcher's and the merge's long paths cut in
  the RTL, re-verified by both grades' benches;
- hold at FF on chain ports into late strip registers, and
  ``scan_out[33]``'s end buffer.

Since commit 3186730 the top is laid out at 1.0 GHz with the scripts of
release 1.0, for the register block's fix (``runs/release_1_0_1.rst``). The
scripts of these builds are at commit 6fd5189.
