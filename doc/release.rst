=======================
Malkoha-PDA release 1.0
=======================

Release 1.0 of ``pda_top`` is the design, constraints and flow of commit
d5277f5. Its figures come from one ``make -j2 signoff NUM_CORES=8`` started in
a clean checkout of that commit with an empty build folder, on 2026-12-25, and
from ``make release NUM_CORES=7`` (``signoff run --release``) on the same
build. Commits after d5277f5 change only documents and run records.

What is signed off
==================

Both levels end in ``SIGNOFF PASS`` under ``signoff run --record`` (runs
``pda_tile_signoff_9``, 27 checks, and ``pda_top_signoff_8``, 29 checks) and
again under the release bars (runs ``pda_tile_release_1``, 28 checks, and
``pda_top_release_1``, 30 checks), with ``signoff/pending`` empty.

The tile meets 1.0 GHz at SS with +171.8 ps of setup slack and +6.5 ps of
hold slack at FF, in the frozen die of 99.468 x 83.160 um (8,271.8 um2). The
top meets 1.0 GHz with +5.1 ps of setup slack at SS (the record channel from
tile 14 to its south stage) and +9.8 ps of hold slack at FF, in the frozen
die of 228.906 x 868.696 um (198,849.7 um2). Its worst data slew is 0.288 ns
at SS (limit 0.32), its worst clock slew 30.1 ps at TT (limit 60), its port
skew 17.7 ps at FF (limit 50), its static drop 0.85% on VDD and 0.64% on VSS at 266.5 mW (TT, bench
workload), with 0 detailed-router markers, and drc and lvs pass.

The same run's own checks pass: the three mutant equivalence proofs, the
four-state simulations of both levels, the scan shift simulations (tile: 2
chains of 3,136; top: 35 chains) with their bad-input runs, the clock report
at SS, TT and FF, flat timing over both netlists (``FLAT PASS``, hold +5.0 ps
at FF), the floorplan, utilization, SLVT and register-file scripts on the
final layouts, and the hand-off check. CI (``bash .ci/run``) passed on commit
d5277f5 in a fresh clone with an empty HOME in 16.8 minutes, while the top was
built.

The build repeats: each figure above equals that of the previous build of the
same flow (tile run ``pda_tile_signoff_8``, top run ``pda_top_signoff_7``),
since the thread count is pinned.

What stays open
===============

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
================

Recorded in ``runs/runs.csv`` and ``runs/signoff.csv``: ``pda_tile_build_r9``,
``pda_tile_signoff_9``, ``pda_tile_release_1``, ``pda_top_build_r9``,
``pda_top_final_r9``, ``pda_top_signoff_8``, ``pda_top_release_1``,
``pda_top_flat_r9`` and ``ci_d5277f5``. The release record with report
excerpts is in ``runs/``; the integration notes give the figures that the
chip team needs.
