=====================================
Release 1.0: one make signoff, clean
=====================================

Commit d5277f5, cloned into an empty folder, with ``build/`` a new empty
folder under /var/cache. One command, started at 12:25 on 2026-12-25 and
ended with exit status 0 at 16:39::

    make -j2 signoff NUM_CORES=8

It built the tile from synthesis to GDS and its three timing views, then the
top from synthesis (which ran beside the tile's build) to GDS and views,
signed off the tile while the top was built, signed off the top, and ran the
project's own checks one at a time. Beside the top's recorded sign-off run,
``make release-top NUM_CORES=7``ran the release bars on the same build; the
tile's ran earlier, beside the top's build (``make release-tile
NUM_CORES=6``).

Verdicts
========

Last lines of ``build/signoff/pda_tile.log``, ``build/signoff/pda_top.log``,
``build/release/pda_tile.log`` and ``build/release/pda_top.log``::

    SIGNOFF PASS pda_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pda_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pda_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pda_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``--record`` left ``runs/signoff.csv`` unchanged: every recorded figure of
this build equals that of the previous one (tile run ``pda_tile_signoff_8``,
top run ``pda_top_signoff_7``).

Top, from ``build/signoff/pda_top/report.json``
===============================================

::

    slack setup/func/SS   0.005141 ns  u_tile_14/rec_data[9] to u_channel.gen_south[7].hop[201]$_DFF_P_/D
    slack hold/func/FF    0.00977 ns   s_axis_tdata[24] to u_dispatch.gen_queue[1].entry[20]$_DFF_P_/D
    slack hold/func/SS    0.021354 ns  u_row_5.u_traceback.seg_ssum[11] to u_merge.gen_queue[5].gen_entry[0].entry[11]
    slack hold/func/TT    0.016264 ns  (same path)
    clocks slew/func/TT   30.102 ps (at most 60)
    clocks port_skew clk  14.2 ps SS, 16.4 ps TT, 17.7 ps FF (at most 50)
    electrical slew SS    worst 0.2881 ns (at most 0.32), 0 pins over
    ir                    0.847% (5.93 mV), power 266.51 mW at TT on the bench workload
    drc                   0 violations; lvs pass; router_violations 0

The top's flow repeated the eighth build step for step: the same group
balance ahead of global route (707.5 to 760.2 ps at SS after 35 delay
buffers), the same 680 hold endpoints repaired at global route, the same
judgement before the ECO (FF hold -18.2 ps, SS setup -49.9 ps, 1 slew), and
the same ECO (192 cells on 384 nets at FF, 28 cells on 49 nets at SS).

Own checks
==========

From the same make run:

========================  ==========================================================
check                     result
========================  ==========================================================
``make formal``           3 passed, 0 failed (mutants tile 9, top 16, top 99 proved
                          equivalent)
``make four-state``       PASS at both levels (tile 802 cycles, top 1,052 ``clk``
                          cycles after reset, 0 unknown values)
``make sim-scan-tile``    PASS, 2 chains, 6,354 shift cycles; the run with a 4 ns
                          ``scan_en`` gap fails, as it should
``make sim-scan-top``     PASS, 35 chains, 106,718 scan flip-flops traced, 6,479
                          shift cycles
``make clock-report``     written at SS, TT and FF (below)
``make flat-timing``      FLAT PASS: func setup +12.0 ps SS, hold +5.0 ps FF;
                          shift setup +156.1 ps SS, hold +5.0 ps FF
``make final-checks``     PASS: tile utilization 57.82%, tile floorplan, top
                          floorplan (strip 55.0% on the final layout), SLVT 16.9%
                          tile and 5.6% top, register file 27.4% synthesized and
                          27.1% on the final layout
``make check-handoff``    20 ok, 0 FAIL
========================  ==========================================================

Clock report (``build/clocks``), mean insertion of ``clk`` at the
registers, and skew, ps:

========================  ==============  ==============  ==============
group                     SS              TT              FF
========================  ==============  ==============  ==============
tile registers            268.8 / 36.7    196.0 / 29.3    155.7 / 24.9
top registers             791.0 / 114.9   602.2 / 104.3   491.5 / 98.3
tile clock pins           530.5 / 67.2    402.5 / 46.6    328.1 / 34.7
SRAM clock pins           727.1 / 96.8    559.1 / 76.7    459.8 / 65.0
top ``pclk`` registers    74.4 / 1.4      54.3 / 1.5      43.1 / 1.7
========================  ==============  ==============  ==============

CI
==

``bash .ci/run`` on commit d5277f5 in a fresh clone with an empty HOME, while
the top was built: 10 passed, 0 failed, in 1,009 s.
