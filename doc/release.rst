====================
Malkoha-PDA releases
====================

Timing at the top rests on a typical-only SRAM model. ``fakeram_256x128`` has
a single view, ``tt_1.0_25.0`` (0.7 V, 25 C), which the constraints derate by
10% at SS and at FF, so every top-level setup and hold figure and every flat
timing figure below is an estimate. The kit ships no corner views of the
macro, so the SRAM paths are not timed at SS or FF with the macro's own
delays.

Release 1.0.1
=============

Release 1.0.1 is release 1.0 with one fix in the register block. In release
1.0 a table write that a core reset cut in its commit cycle reached the
read-back copy but no tile, so the entry read back a value that the tiles
did not decode with. The write now takes effect in every tile and in the
copy alike, or in neither (interface, Access outcomes). The top bench's run
``test=reset_sweep,seed=9,then_test=table_reset`` fails on release 1.0's
register block and passes on this one. Nothing else in the RTL changed.

Both levels were built again from synthesis with the build inputs of commit
49133ec: the tile with its flow for 909 ps (unchanged since commit 2f6694d),
the top with the scripts of release 1.0 at 1.0 GHz. Later commits change no
build input. The build is recorded in ``runs/release_1_0_1.rst``.

What is signed off
------------------

One ``make -j2 signoff NUM_CORES=8`` on this build, on 2026-12-27, ran
``signoff run --record`` on all four configurations: ``SIGNOFF PASS`` on
``pda_tile`` (27 checks, run ``pda_tile_signoff_12``), ``pda_tile_1g1``
(27 checks, run ``pda_tile_1g1_signoff_3``) and ``pda_top`` (29 checks, run
``pda_top_signoff_10``), and ``SIGNOFF OPEN`` on ``pda_top_1g1`` (run
``pda_top_1g1_signoff_2``: 28 checks pass, and ``slack`` is open on its
listed setup miss at 909 ps). The tile repeats the figures of its build of commit
2f6694d: +190.0 ps of setup at SS at 1000 ps, +99.0 ps at 909 ps, and +8.2 ps
of hold at FF. The top meets 1.0 GHz with +7.8 ps of setup at SS (the record
channel from tile 15 to row 7's stage in the strip) and +8.6 ps of hold at
FF, both estimates, in the frozen die. Its worst data slew is 0.310 ns at SS
(limit 0.32), its worst clock slew 24.6 ps at TT (limit 60), its port skew
27.2 ps at SS (limit 50), its static drop 0.88% on VDD and 0.83% on VSS at
286.0 mW (TT, bench workload), with 0 detailed-router markers, and drc and
lvs pass.

The own checks pass for the 1.0 GHz grade: the three mutant equivalence
proofs, the four-state simulations of both levels, the scan shift
simulations (tile: 2 chains of 3,136; top: 35 chains, 106,718 scan
flip-flops) with the tile's bad-input run, the clock report at SS, TT and
FF, flat timing's 1.0 GHz grade (setup +14.7 ps at SS, hold +0.5 ps at FF,
estimates), the floorplan, utilization, SLVT and register-file scripts on
the final layouts, and the hand-off check of both levels' views (20 items),
all in the same ``make signoff`` run.

The release bars, ``signoff run --release`` on the same build (``make
release-config-pda_top release-config-pda_tile release-config-pda_tile_1g1
NUM_CORES=7``), give ``SIGNOFF PASS`` on ``pda_tile`` (28 checks, run
``pda_tile_release_2``), ``pda_tile_1g1`` (28 checks, run
``pda_tile_1g1_release_1``) and ``pda_top`` (30 checks, run
``pda_top_release_2``).

What stays open
---------------

* The 1.1 GHz grade's top: setup at 909 ps (``pda_top_1g1``) and flat
  timing's 1.1 GHz grade, both in ``signoff/pending``. ``make signoff`` ends
  with an error while they stand.
* The SRAM paths with the macro's corner views (see above).
* The post-route ECO changed 359 cells for hold at FF and 47 for setup and
  slew at SS, well over the 50 of a final touch, and row 7's record stages
  stand in the strip, where the placer put them.
* ``signoff run --release`` was not run on ``pda_top_1g1``, whose setup
  item is open.

Release 1.0
===========

Release 1.0 carries the split table write that release 1.0.1 fixes.

Release 1.0 of ``pda_top`` is the design, constraints and flow of commit
d5277f5. Its figures come from one ``make -j2 signoff NUM_CORES=8`` started in
a clean checkout of that commit with an empty build folder, on 2026-12-25, and
from ``make release NUM_CORES=7`` (``signoff run --release``) on the same
build.

What is signed off
------------------

Both levels end in ``SIGNOFF PASS`` under ``signoff run --record`` (runs
``pda_tile_signoff_9``, 27 checks, and ``pda_top_signoff_8``, 29 checks) and
again under the release bars (runs ``pda_tile_release_1``, 28 checks, and
``pda_top_release_1``, 30 checks), with ``signoff/pending`` empty.

The tile meets 1.0 GHz at SS with +171.8 ps of setup slack and +6.5 ps of
hold slack at FF, in the frozen die of 99.468 x 83.160 um (8,271.8 um2). The
top meets 1.0 GHz with +5.1 ps of setup slack at SS (the record channel from
tile 14 to its south stage) and +9.8 ps of hold slack at FF, both estimates, in the frozen
die of 228.906 x 868.696 um (198,849.7 um2). Its worst data slew is 0.288 ns
at SS (limit 0.32), its worst clock slew 30.1 ps at TT (limit 60), its port
skew 17.7 ps at FF (limit 50), its static drop 0.85% on VDD and 0.64% on VSS at 266.5 mW (TT, bench
workload), with 0 detailed-router markers, and drc and lvs pass.

The same run's own checks pass: the three mutant equivalence proofs, the
four-state simulations of both levels, the scan shift simulations (tile: 2
chains of 3,136; top: 35 chains) with their bad-input runs, the clock report
at SS, TT and FF, flat timing over both netlists (``FLAT PASS``, hold +5.0 ps
at FF, an estimate), the floorplan, utilization, SLVT and register-file scripts on the
final layouts, and the hand-off check. CI (``bash .ci/run``) passed on commit
d5277f5 in a fresh clone with an empty HOME in 16.8 minutes, while the top was
built.

The build repeats: each figure above equals that of the previous build of the
same flow (tile run ``pda_tile_signoff_8``, top run ``pda_top_signoff_7``),
since the thread count is pinned.

What stays open
---------------

No sign-off item is open. Open in the implementation, with no check failing:

* The top's clock groups spread by 67.2 ps at the tiles' clock pins at SS
  (clock report), and register skew is 114.9 ps at SS. The group balance
  ahead of global route leaves this spread; sign-off's clock checks pass.
* The record channel's stages sit where the placer puts them, so the
  timing ECO at SS has to win back 49.9 ps on the channel's longest hop; the
  release's setup margin is 5.1 ps. Fences in the central channel did not
  route; wider fences or the horizontal channels are the next step.
* The ECO after routing touches 220 cells and 433 nets, more than a final
  touch-up should; the hold margin of the tile chain inputs at FF is what it
  repairs.

Runs it rests on
----------------

Recorded in ``runs/runs.csv`` and ``runs/signoff.csv``: ``pda_tile_build_r9``,
``pda_tile_signoff_9``, ``pda_tile_release_1``, ``pda_top_build_r9``,
``pda_top_final_r9``, ``pda_top_signoff_8``, ``pda_top_release_1``,
``pda_top_flat_r9`` and ``ci_d5277f5``. The release record with report
excerpts is in ``runs/``; the integration notes give the figures that the
chip team needs.
