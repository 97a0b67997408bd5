# Malkoha-PDA

Malkoha-PDA is the hidden semi-Markov pulse detector array of a sequencer's
primary-analysis chip. One block decodes one flow cell of 25 million
zero-mode-waveguide wells at 100 frames per second: it takes baseline-corrected
two-channel samples in overlapping 128-frame chunks on a 128-bit AXI4-Stream,
decodes every well with a segment Viterbi over a gap state and four pulse
states, and sends the pulse segments (start, width, base, signal sum) on a
64-bit AXI4-Stream. It is sixteen hardened `pda_tile` instances under
`pda_top`, with eight `fakeram_256x128` back-pointer SRAMs, on ASAP7, in two
speed grades: 1.0 GHz (configurations `pda_tile` and `pda_top`) and 1.1 GHz
(909 ps, `pda_tile_1g1` and `pda_top_1g1`), both judged on one layout per
level.

![finished top](runs/pictures/pda_top_final.png)

**Release 1.0**, commit d5277f5: both levels are signed off from one command.
`make -j2 signoff NUM_CORES=8`, started in a clean checkout of d5277f5 with
an empty `build/`, rebuilt both levels to GDS and ended with exit status 0 in
4 h 15 min: `signoff run` gives `SIGNOFF PASS` on the tile (27 checks, run
`pda_tile_signoff_9`) and on the top (29 checks, run `pda_top_signoff_8`),
and the project's own proofs, simulations, clock report, flat timing, final
checks and hand-off check pass. `signoff run --release` on the same build
gives `SIGNOFF PASS` at both levels (runs `pda_tile_release_1` and
`pda_top_release_1`). At the top, setup is +5.1 ps at SS, hold +9.8 ps at FF,
the worst data slew 0.288 ns (limit 0.32) and the worst clock slew 30.1 ps at
TT (limit 60). The release is described in doc/release.rst and recorded in
`runs/release_1_0.rst`. The picture shows this top: sixteen tiles in two
columns over the south strip with the eight SRAMs. The 1.0 GHz grade's
sign-off at both levels rests on the build of d5277f5: the flow has changed
since (commits after b40f943, for the 1.1 GHz grade), and no build of the
changed flow has reached the top's sign-off yet.

**Release 1.1 (1.1 GHz grade): open.** The grade's configurations, design
files (the top bench at 1ns/100fs prints 3080.3 new well-frames per us, goal
3080) and constraints are in place; the flow closes both levels at 909 ps.
The tile of the new flow (build of commit 2f6694d) is signed off at both
grades: `SIGNOFF PASS` at 1.1 GHz (27 checks, run `pda_tile_1g1_signoff_1`,
setup +99.0 ps at SS) and at 1.0 GHz (27 checks, run `pda_tile_signoff_10`,
+190.0 ps); the released tile, judged at 909 ps, has +80.8 ps
(`runs/pda_tile_1g1.rst`). The top is being redesigned for 909 ps (channel
stages fixed at planned places, channel registers on their tiles' row taps,
leaf clock gates for the dispatcher's queue, a non-default rule on the
spine, the margins beside the tiles closed to the strip's overflow); its seven
builds are recorded in `runs/pda_top_1g1.rst`, and none has reached detailed
routing or sign-off. What is open is listed under Open
items.

## Targets and results

One column for each grade and level. The 1.0 GHz columns come from the release
build of commit d5277f5 (`make -j2 signoff NUM_CORES=8`, `runs/release_1_0.rst`):
tile sign-off run `pda_tile_signoff_9`, top sign-off run `pda_top_signoff_8`,
and the own checks of the same make run. The tile's 1.1 GHz column comes from
the build of commit 2f6694d (`pda_tile_build_r10`, sign-off run
`pda_tile_1g1_signoff_1`, `runs/pda_tile_1g1.rst`). The top's 1.1 GHz column
is open: its first build of the redesigned flow is in `runs/pda_top_1g1.rst`.
Each run is in `runs/runs.csv`, and the recorded sign-off figures in
`runs/signoff.csv`.

| target | limit | tile 1.0 GHz (d5277f5) | tile 1.1 GHz (2f6694d) | top 1.0 GHz (d5277f5) | top 1.1 GHz |
|---|---|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 at 1000 ps and at 909 ps | +171.8 ps | +99.0 ps; the same build +190.0 ps at 1000 ps (`pda_tile_signoff_10`) | +5.1 ps, record channel from tile 14's `rec_data` to a south channel stage | open (`runs/pda_top_1g1.rst`) |
| hold at FF, 8 ps uncertainty | hold slack >= 0 | +6.5 ps | +8.2 ps; chain inputs at a -40 ps minimum pass | +9.8 ps at FF, +21.4 ps at SS, +16.3 ps at TT; flat timing +5.0 ps at FF | open |
| shift mode, 100 MHz, `scan_en` at 1 | setup and hold >= 0 | passes | passes | passes | open |
| port budgets: 400 ps in, 450 ps out, 4.5 ns APB | SDC as the limits say | tile budgets derived from the top (doc/timing_budget.rst) | re-derived for 909 ps with the leaves' variation and the chain inputs (doc/timing_budget.rst) | sdc, constrained and exceptions pass | early run passes on the synthesized netlist (CI) |
| clock skew, port registers | sign-off rules; targets of the clocking notes at the top (20 ps tile pins, 60 ps registers, 15 ps stages) | port registers 6.2 ps from the mean at SS, register skew 36.7 ps SS | port skew 9.1 ps at SS (limit 45.5), clock slew 26.0 ps at TT | port skew 14.2 ps SS, 17.7 ps FF (limit 50); clock slew 30.1 ps TT; register skew 114.9 ps SS; tile pins within 67.2 ps SS | open |
| tile outline 1.2 : 1 from 54% of the scan-swapped area | 1.2, 54% | frozen die 99.468 x 83.160 um (8,271.8 um2), 54.0% at the floorplan, 57.8% routed | the same frozen die | | |
| top outline: array and 10 um channels plus a strip at 52% | channels <= 10 um | | | frozen die 228.906 x 868.696 um (198,849.7 um2); strip 52.0% entering placement | the same frozen die; floorplan check passes |
| routing layers | tile M1 to M6, top M1 to M7 | signals M2 to M5, M6 for supply straps and pins only | the same | M2 to M7, no overflow, 0 detailed-routing markers | open |
| data slew | 0.32 ns at SS | passes | passes, worst 0.283 ns | passes, worst 0.288 ns | open |
| SLVT share | <= 25% | 16.9% routed | 17.8% placed (`check_slvt`) | 5.6% routed | open |
| static IR drop | tile 0.8%, top 2.2% | 0.398% | 0.40% at 14.0 mW | 0.85% VDD, 0.64% VSS at 266.5 mW | open |
| register file share of tile cell area | < 45% | 27.1% on the final layout | the same netlist | | |
| cells | planned 26,000 tile, 15,000 top | 24,264 synthesized | 24,264 synthesized | 19,867 own cells synthesized, 27,608 finished | 19,867 synthesized |
| throughput | >= 2,800 (1.0 GHz), >= 3,080 (1.1 GHz) new well-frames/us | | | 2800.0 (`FIGURE new_well_frames_per_us`) | 3080.3 (top bench under `pda_top_1g1`, 1ns/100fs) |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20; the survivor proved equivalent | 29 of 30, 20 of 20 | 29 of 30, 19 of 20; both survivors proved equivalent | the same RTL and bench (CI) |
| coverage | 90% lines and branches | 99.0% / 95.9% | 99.0% / 95.9% | 99.5% / 98.6% | the same RTL and bench (CI) |
| DRC | no class beyond a stock block's | passes | passes | passes (401 of 2,001 windows, see below) | open |
| LVS | clean | pass (metal traced to pins) | pass | pass (metal traced to pins) | open |

Sign-off's drc check runs the kit's deck on 36 windows of 10 um or a fifth of
a die's windows, whichever is more. For the top's 2,001 windows that is 401:
the command checks a die of this size that way, and no run was cut short.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification and floorplan (`spec.rst`), interface (`interface.rst`), timing budgets, floorplan sizes, integration notes, design review |
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `tile/`, `top/` |
| `sim/` | the project's simulation model of `fakeram_256x128` |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | cases written by `model/gen_cases.py`, and bad inputs for the project's own checks |
| `tb/` | tile and top testbenches, (open items of every kind stand in `signoff/pending`) |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library (`lib/`) and per-block settings and scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits and open items |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, SymbiYosys (`sby`), KLayout, Python 3 and the ASAP7 kit of the flow. Only `SIGNOFF PASS` counts
as signed off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, case check, both levels' benches at both grades with coverage and mutants under `signoff run --only lock,design,bench,coverage,mutants`, the tile flow through placement, the mutant proofs and their bad input, the own checks on their bad inputs, and `signoff run --early` on both levels at both grades (see `runs/runs.csv` for the latest CI run) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `make place-tile`, `make place-top` | synthesis, floorplan, scan swap, power grid and placement of one level |
| `make route-tile`, `make final-tile`, `make abstract-tile` | the tile's clock tree, routing, GDS and timing views (one corner a session) |
| `make route-top`, `make final-top`, `make abstract-top` | the same for the top; its final stage judges the routed top one corner a session and runs a scripted timing ECO at a corner with a miss (`flow/pda_top/eco.tcl`), before the final reports and GDS |
| `make four-state`, `make sim-scan-tile`, `make sim-scan-top` | the project's four-state and scan shift simulations |
| `make clock-report` | the project's clock skew and insertion report of each routed level at SS, TT and FF (`scripts/clock_report.tcl`) |
| `make flat-timing` | flat timing in OpenSTA over both levels' final netlists and SPEF, both modes, SS and FF (`scripts/flat_timing`) |
| `make final-checks` | the utilization, floorplan, SLVT and register-file scripts on the final layouts (the register-file share on the synthesized netlist and on the final layout) |
| `make handoff`, `make check-handoff` | copies the hand-off views of both levels, with each level's sign-off report and verdict, into `build/handoff/`, and checks them against each other (`scripts/check_handoff`) |
| `make formal` | the equivalence proofs of the surviving mutants (`formal/run`, sby) |
| `make -j2 signoff NUM_CORES=8` | every level from a clean checkout to GDS, then `signoff run --record` on all four configurations, `pda_tile`, `pda_tile_1g1`, `pda_top` and `pda_top_1g1` (logs in `build/signoff/`; the tile's runs while the top builds), and the project's own proofs, simulations, reports and the hand-off check, one at a time |
| `make release NUM_CORES=8` | `signoff run --release` on all four configurations of the build that `make signoff` judged (logs in `build/release/`) |
| `make early-tile GRADE=_1g1`, `make early-top-synth GRADE=_1g1` | `signoff run --early` with a grade's configuration (`GRADE=` for 1.0 GHz) |

The `build/` folder holds every result and is not committed. Stages rerun
when the content of their inputs changes; with the thread count pinned
(`NUM_CORES=8`) a rebuild repeats: the tile built again in a new folder gave
the same figures at sign-off.

## Open items

`signoff/pending` is empty. Release 1.0 (1.0 GHz) is signed off at both
levels on the build of d5277f5. Open for release 1.1 (1.1 GHz):

- **The top at 909 ps** has not reached detailed routing. Its redesign is
  in the flow: channel stages fixed at planned places by the floorplan with
  their output inverters (`flow/pda_top/stages.tcl`, doc/floorplan.rst,
  Channel stages), channel registers on their tiles' row taps under a
  two-tier, capped group balance with per-row targets and a 35 ps lead,
  leaf clock gates for the dispatcher's queue
  (`flow/pda_top/queue_gates.tcl`), a non-default rule on trunk, spine and
  taps, the west and east margins beside the tiles closed to placement
  (`flow/pda_top/margins.tcl`), and a clock report of the stage-to-tile
  offsets. Seven builds so far (`runs/pda_top_1g1.rst`), counted as the
first of the three attempts that the plan allows while none has reached a
routed result. The seventh (flow of commit 649682e, run
`pda_top_1g1_build_r7`, `make final-top NUM_CORES=8`): placed at 909 ps
with ideal clocks, setup +27.5 ps; with the tree on placement parasitics,
tile rows and strip within 3.6 ps of each other (668.2 to 671.6 ps at SS),
each row's channel registers 26 to 43 ps ahead of their tiles, setup
-20.1 ps at SS and hold -18.2 ps at FF; on global-route parasitics, after
the balance ahead of global route, the tile clock pins within 14.5 ps of
each other (target 20) and every row's channel registers within -4.4 to
+7.7 ps of their tiles' (target 15). What limits it:
  - the west chain ports' nets to the tiles' chain inputs cross the
    channels between tile rows, which carry no rows, so one long-wire
    buffer drives each from the west margin (130 to 141 ps): -14.1 to
    -20.1 ps on all six column-0 tiles in `func`, where the chain ports are
    timed like the streams, and slews just over the limit into tiles 7, 9
    and 11; `scan_out[33]`'s end buffer drives its port's long net
    (534.3 ps, limit 320);
  - the strip's own paths show +49.2 ps placed with ideal clocks
    (`u_dispatch.seq` to `row_hot`, `u_merge.queue_read` to `s2_data`),
    under the 105 ps that the plan asks, so the RTL cut of the dispatcher's
    and the merge's long paths is due and not made;
  - hold at FF on chain ports into strip registers clocked late against the
    mean, which the repair after the tree leaves (`RSZ-0064`);
  - the flow's global route stops in its repair on long-wire buffers with
    no row in reach (`DPL-0036`, raised inside the repair's own
    legalisation, whose reach the flow does not set): twenty in the sixth
    build, where strip nets packed at a density of 0.6 went over tile
    row 0, and seven in the seventh, at 0.40: the SRAM packers' write-data
    nets leave the central channel, detour through the channel above tile
    row 0 and come back over it on M7 into the strip (the overflow of the
    global route's extra iterations lay along the central channel's edges
    beside tile rows 0 to 2).
- **Clock wires routed before the signals as fixed wires** are not built:
  the flow routes the trunk, spine and taps with the other nets, under a
  non-default rule on the clock layers M4 to M7. Fixed wires stall the
  router on this machine, and the router moves clock trunks anyway.
- **A delay-only clock trim on extracted parasitics**, after routing, is not
  written yet; the group balance runs on placement and on global-route
  parasitics.
- **Release 1.1** (one `make -j2 signoff NUM_CORES=8` from a clean checkout
  signing off all four configurations, then `make release`) has not been
  run; the 1.0 GHz grade is signed off again only by that build.
- **CI time**: the steps now run side by side (the benches with four jobs
  a top configuration, the tile's placement on four threads and the checks
  that read it, the top's synthesis and early runs, the proofs). CI passed
  in a fresh clone of 649682e (15 passed) in 1,596 s, niced beside a top
  build on 8 threads; its longest chain was the tile's placement
  (1,351 s), whose checks and timing sessions now also run side by side
  (5a56869, same timing figures). Its time on an idle machine, against the
  20 minutes it aims at, is not yet measured.
- **RTL freeze** is declared (specification, RTL freeze): tile die
  99.468 x 83.160 um (8,271.8 um2), top die 228.906 x 868.696 um
  (198,849.7 um2). Both flows take these as fixed numbers.

Open at release 1.0 and addressed by the redesign above, not yet by a
finished top: the top's clock groups spread 67.2 ps at the tile pins at SS
(register skew 114.9 ps); the record channel's stages stood where the placer
put them (row 7's first stage drove 650 um, and the ECO won back 49.9 ps);
the post-route ECO changed 220 cells on 433 nets, 192 of them hold cells on
the tile chain inputs.
