=============================================
Release 1.0.1: the table-write fix laid out
=============================================

The register block of release 1.0 let a core reset split a table write: with
the register block's reset copy set in the write's commit cycle, the
read-back copy took the new value and the tiles kept the old one. The fix
gates the write with the reset (commit 49133ec), and the top bench's run
``test=reset_sweep,seed=9,then_test=table_reset`` catches the split. Against
the unmended register block it fails at both grades (seed 9, core reset step
1 reads back the new value while group 0 decodes with the old one, 12
errors); with the fix it passes at 1.0 GHz and at 909 ps.

The change needs a new layout. The top's flow went back to the scripts that
closed release 1.0 at 1.0 GHz (commit 3186730); the tile's flow stays at
909 ps. Both levels were then built from synthesis into an empty ``build/``
on 2026-12-26, with the build inputs of commit 49133ec and the thread count
pinned at 8.

Runs
====

``make -j2 signoff NUM_CORES=8`` started at 19:02. Under ``-j2`` it ran both
tile sign-off runs side by side once the tile's views were written, which
held both jobs and left the top's floorplan waiting. It was stopped at 20:16
and its targets run as three makes: ``make final-top abstract-top
NUM_CORES=8`` (20:16 to 22:10), ``make signoff-config-pda_tile
signoff-config-pda_tile_1g1 NUM_CORES=8`` beside it, and ``make -j2
signoff-config-pda_top signoff-config-pda_top_1g1 NUM_CORES=8`` once the top
was finished. The own checks ran as their make targets beside the top's
sign-off runs. Ten minutes in, with flat timing's four sessions loaded, the
machine ran out of memory and the kernel killed both top sign-off runs
(``Out of memory: Killed process``, 6.8 and 9.3 GB resident). They were
started again at 23:02 with nothing else running, ``pda_top`` on 8 jobs and
``pda_top_1g1`` on 4. The Makefile now runs the tile's two sign-off runs one after
the other, so that under ``-j2`` the top's build takes the other job. No
stage ran twice: the restarted makes found every finished stage's inputs
unchanged. The second run of ``pda_top_1g1`` was still in its DRC windows
when that session ended, which stopped it.

On 2026-12-27 one ``make -j2 signoff NUM_CORES=8`` ran on the same build
folder, from 00:33 to 02:29. Every stage found its inputs unchanged, so the
run consisted of the four sign-off runs and the own checks. The ordering in
the Makefile held: ``pda_tile`` and ``pda_top`` started side by side,
``pda_top_1g1`` took the tile's job when ``pda_tile`` ended (20 minutes),
and ``pda_tile_1g1`` followed ``pda_top`` (68 minutes). The own checks then
ran one at a time, flat timing with nothing else running. The make ended
with an error from flat timing's 1.1 GHz grade alone, as listed. The run
names of this make are ``pda_tile_signoff_12``, ``pda_tile_1g1_signoff_3``,
``pda_top_signoff_10`` and ``pda_top_1g1_signoff_2``; their figures equal
those of the runs of 2026-12-26 on the same build.

Verdicts
========

Last lines of ``build/signoff/*.log`` after the single ``make signoff`` run::

    SIGNOFF PASS pda_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pda_tile_1g1: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pda_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN pda_top_1g1 (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

``pda_top_1g1``'s open item is on the pending list::

    fail setup/func/SS: -0.083199 ns (at least 0), u_tile_15/rec_data[14] to u_channel.gen_south[7].hop[235]$_DFF_P_/D; 86 of 15060 endpoints miss, by 3.472 ns in all

the same record-channel hops as at 1.0 GHz less 91 ps. Its other figures:
hold +8.6 ps at FF, port skew 27.2 ps at SS (limit 45.5), worst data slew
0.310 ns, static drop 0.97% on VDD and 0.91% on VSS at 269.3 mW (TT, its
bench's workload window), 401 DRC windows with no violation. ``--record``
renewed the top's figures in ``runs/signoff.csv`` (setup +7.8 ps, hold
+8.6 ps, power 286.0 mW, 20,019 synthesized cells) and wrote those of
``pda_top_1g1``.

Release bars
============

``make -j2 release-config-pda_top release-config-pda_tile
release-config-pda_tile_1g1 NUM_CORES=7`` ran ``signoff run --release`` on
the same build from 02:35 to 03:58 on 2026-12-27 (an earlier start of the top's
run, beside the sign-off make, was stopped when flat timing began, to keep
memory for it)::

    SIGNOFF PASS pda_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pda_tile_1g1: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pda_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The extra check of each is ``record``, which compares the figures with
``runs/signoff.csv``.

Tile
====

The tile repeats the build of commit 2f6694d figure for figure (same flow,
same RTL, new constraints file with the same content for the tile):

=====================  =========================  =========================
figure                 ``pda_tile`` (1000 ps)     ``pda_tile_1g1`` (909 ps)
=====================  =========================  =========================
setup, SS              +190.0 ps                  +99.0 ps
hold, FF               +8.2 ps                    +8.2 ps
power (TT, workload)   12.74 mW                   14.01 mW
static drop            0.367% (limit 0.8)         0.403%
clock slew, TT         26.0 ps (limit 60)         26.0 ps
=====================  =========================  =========================

Top
===

Placement with ideal clocks left +119.8 ps at SS in ``func`` (+28.8 ps at
909 ps), hold -12.3 ps at FF before the tree. After the tree and its first
balance (68 delay buffers, groups within 624.8 to 642.9 ps at SS) and the
repair (1,306 hold buffers), setup was +1.9 ps at SS and hold +5.7 ps at FF.
The balance ahead of global route took 20 more delay buffers (groups within
688.5 to 709.7 ps, mean ``clk`` arrival 699.3 ps at SS and 452.0 ps at FF).
Global route had no overflow (623,941 um), its repair put in 145 hold
buffers, and detailed routing ended with 0 violations in 21.5 minutes.

The finished top was judged one corner a session before the ECO:

.. code-block:: text

   fast: setup worst 295.7 ps, total 0.0 ps; hold worst -15.6 ps, total -457.2 ps; max slew violations 0
   ECO: 359 new or resized cells, 718 nets routed again
   slow: setup worst -70.2 ps, total -348.9 ps; hold worst 25.2 ps, total 0.0 ps; max slew violations 6
   ECO: 47 new or resized cells (15 slew buffers, 38 resized, 33 of them to a faster threshold), 79 nets routed again
   after the ECO: setup +7.8 ps at SS, hold +8.6 ps at FF (flow's final reports)

The worst paths before the ECO at SS are those of release 1.0: the record
channel's south hops from tiles 14 and 15 to row 7's stages, which the placer
put in the strip, so each hop drives about 650 um through six repeaters
(``u_tile_14/rec_data[7]`` to ``u_channel.gen_south[7].hop[199]``, 707 ps of
wire and buffers). The ECO is larger than release 1.0's (192 and 28 cells):
the tile built for 909 ps holds its chain inputs with a -40 ps minimum input
delay, yet hold at FF at the top still took 359 cells, and the setup miss at
SS was 20 ps deeper. Both ECO counts are above the 50 cells that a final
touch should take.

At sign-off (``pda_top_signoff_9``) the top passes with these figures, the
timing ones estimates:

.. code-block:: text

   slack setup/func/SS   0.007801 ns  u_tile_15/rec_data[14] to u_channel.gen_south[7].hop[235]$_DFF_P_/D
   slack hold/func/FF    0.008616 ns  u_channel.tile_cfg_wdata[104]$_DFF_P_/QN to u_tile_8/cfg_wdata[8]
   slack hold/func/SS    0.025239 ns  u_row_5.u_traceback.job_last to u_merge.gen_queue[5].gen_entry[1].entry[34]/SI
   clocks port_skew clk  27.2 ps SS, 21.5 ps TT, 18.5 ps FF (at most 50); slew 24.6 ps TT (at most 60)
   electrical slew SS    worst 0.3095 ns at u_channel.gen_south[6].hop[201]/D (at most 0.32)
   ir                    0.885% VDD, 0.829% VSS, power 286 mW at TT on the bench workload
   drc                   401 windows, 0 violations; lvs pass; router_violations 0
   mutants               29 of 30, 19 of 20 (survivors 16 and 99, proved equivalent by make formal)

Power is 19.5 mW above release 1.0's 266.5 mW. Each tile counts with its own
run's 12.74 mW (12.77 mW in release 1.0), so the rise is in the top's own
cells and wires; its cause was not looked into.

Own checks
==========

The results of the single ``make signoff`` run of 2026-12-27; the separate
make targets of 2026-12-26 had given the same results, but for the scan
shift simulation's first run, noted below.

========================  ==========================================================
check                     result
========================  ==========================================================
``make formal``           3 passed, 0 failed (mutants tile 9, top 16, top 99 proved
                          equivalent)
``make four-state``       PASS at both levels (top 1,052 ``clk`` cycles after reset,
                          0 unknown values)
``make sim-scan-tile``    PASS, 2 chains; the run with a 4 ns ``scan_en`` gap fails,
                          as it should
``make sim-scan-top``     first FAIL: the tile's chain report keys its chains by the
                          start buffer's net (``scan_start_scan_in_0_out``), which
                          the script did not read, though all 35 chains shifted
                          their patterns; PASS after the fix in commit 450dda8
                          (35 chains, 106,718 scan flip-flops, 6,479 cycles)
``make clock-report``     written at SS, TT and FF (below)
``make flat-timing``      FLAT FAIL: ``FLAT 1.0 GHz: PASS`` (func setup +14.7 ps SS,
                          hold +0.5 ps FF on the table broadcast into tile 8; shift
                          +214.1 / +0.5 ps), ``FLAT 1.1 GHz: FAIL`` (func_1g1 setup
                          -76.3 ps SS on 82 endpoints, total -3,025.5 ps); listed
``make final-checks``     PASS: tile utilization 57.83%, tile floorplan, top
                          floorplan (strip 54.8% on the final layout), SLVT 16.8%
                          tile and 7.4% top, register file 27.4% synthesized and
                          27.0% on the final layout
``make check-handoff``    PASS, 20 ok, 0 FAIL: both levels' views with all four
                          sign-off reports and verdicts; the top's 373 pins in
                          LEF, pin file and the three Liberty views; the tile
                          views in the hand-off identical to those the top was
                          built on
========================  ==========================================================

Clock report (``build/clocks``), mean insertion of ``clk`` and skew, ps:

========================  ==============  ==============  ==============
group                     SS              TT              FF
========================  ==============  ==============  ==============
tile's own registers      268.3 / 35.5    195.6 / 26.9    155.4 / 23.6
top registers             706.6 / 72.8    546.6 / 66.5    453.7 / 81.0
tile clock pins           517.2 / 59.3    393.6 / 38.4    321.4 / 26.2
tile registers at top     738.0 / 104.7   558.4 / 72.2    454.6 / 54.5
SRAM clock pins           628.8 / 89.3    493.4 / 69.7    414.5 / 57.7
top ``pclk`` registers    71.1 / 0.9      52.1 / 0.9      41.5 / 1.0
========================  ==============  ==============  ==============

Not run
=======

``signoff run --release`` was not run on ``pda_top_1g1``, whose setup item is
open. The top's setup and hold figures are estimates, because ``fakeram_256x128`` has only a typical view,
derated by 10%.

CI
==

``bash .ci/run`` on commit 49133ec in a fresh clone with an empty HOME, niced
beside the tile's build and sign-off runs: 15 passed, 0 failed, in about
1,650 s. Its longest
steps were the top benches with coverage and mutants (1,617 s and 1,644 s).
The CI run for the landing of commit 348351e passed in 1,002 s. On commit
da85b0c, in a fresh clone with an empty HOME on an otherwise idle machine,
``bash .ci/run`` gave 15 passed, 0 failed, in 1,123 s.
