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
(909 ps, `pda_tile_1g1` and `pda_top_1g1`). Both grades judge one layout per
level: the tile's flow closes it at 909 ps, the top's at 1.0 GHz.

![finished top](runs/pictures/pda_top_final.png)

**Release 1.0.1 (1.0 GHz grade)**, commit 49133ec (later commits change no build input): release 1.0 with one
fix in the register block. A table write that a core reset cuts in its commit
cycle now takes effect in every tile and in the read-back copy alike, or in
none; before, the copy took the new value and the tiles kept the old one. The
top bench's run `test=reset_sweep,seed=9,then_test=table_reset` fails without
the fix and passes with it. Both levels were built again from synthesis into
an empty `build/`. One `make -j2 signoff NUM_CORES=8` on that build
(2026-12-27; every stage found its inputs unchanged, so it ran the checks
alone, in 1 h 56 min) judged all four configurations with `signoff run
--record`: `SIGNOFF PASS` on `pda_tile` (27 checks), `pda_tile_1g1`
(27 checks) and `pda_top` (29 checks), and `SIGNOFF OPEN` on `pda_top_1g1`,
whose 28 other checks pass and whose `slack` stands open on its listed setup
miss at 909 ps. The same run made the project's own proofs, simulations,
clock report, final checks and hand-off check, which all pass, and flat
timing, which passes the 1.0 GHz grade and fails the 1.1 GHz grade (listed);
so `make signoff` ends with an error while the 1.1 GHz top is open. The
release bars (`signoff run --release`, on the same build) give `SIGNOFF PASS`
on `pda_tile` (28 checks), `pda_tile_1g1` (28) and `pda_top` (30); they were
not run on `pda_top_1g1`, whose item is open. The
top's setup and hold figures are estimates, because the SRAM has only a typical view (below). The release is
described in doc/release.rst and recorded in `runs/release_1_0_1.rst`.
Release 1.0 (commit d5277f5, `runs/release_1_0.rst`) carries the split
write and is replaced by this release.

**Release 1.1 (1.1 GHz grade): open.** The grade's configurations, design
files (the top bench at 1ns/100fs prints 3080.3 new well-frames per us, goal
3080) and constraints are in place. The tile is signed off at both grades on
this build (`SIGNOFF PASS`, setup +99.0 ps at SS at 909 ps and +190.0 ps at
1000 ps). The top is laid out at 1.0 GHz, and judged at 909 ps it misses
setup by 83.2 ps at SS (`pda_top_1g1`, listed in `signoff/pending`). A
layout of the top for 909 ps was tried in seven builds, recorded in
`runs/pda_top_1g1.rst`; none reached detailed routing, and its scripts are at
commit 6fd5189 (`flow/pda_top` there).

The SRAM macro `fakeram_256x128` has only a typical view (0.7 V, 25 C),
which the constraints derate by 10% at SS and FF. Every setup and hold
figure of the top and of flat timing below includes the SRAM paths, so it is
an estimate. The kit ships no corner views of the macro: timing the SRAM
paths with them is open (Open items).

## Targets and results

One column for each grade and level, all from the build of commit 49133ec
(`runs/release_1_0_1.rst`) and its single `make signoff` run: tile sign-off
runs `pda_tile_signoff_12` and `pda_tile_1g1_signoff_3`, top sign-off runs
`pda_top_signoff_10` and `pda_top_1g1_signoff_2`, and the own checks of the
same run. Figures of
the top marked (est.) rest on the typical-only SRAM view. Each run is in
`runs/runs.csv`, and the recorded sign-off figures in `runs/signoff.csv`.

| target | limit | tile 1.0 GHz | tile 1.1 GHz | top 1.0 GHz | top 1.1 GHz |
|---|---|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 at 1000 ps and at 909 ps | +190.0 ps | +99.0 ps | +7.8 ps (est.), record channel from tile 15's `rec_data` to row 7's stage in the strip | -83.2 ps (est.) on 86 endpoints, listed; the same paths |
| hold at FF, 8 ps uncertainty | hold slack >= 0 | +8.2 ps | +8.2 ps; chain inputs at a -40 ps minimum pass | +8.6 ps at FF, +25.2 ps at SS, +17.6 ps at TT (est.); flat timing +0.5 ps at FF (est.) | the same layout and hold |
| flat timing across the hierarchy (own script) | setup and hold >= 0 | | | `FLAT 1.0 GHz: PASS`, setup +14.7 ps SS (est.) | `FLAT 1.1 GHz: FAIL`, setup -76.3 ps SS on 82 endpoints (est.), listed |
| shift mode, 100 MHz, `scan_en` at 1 | setup and hold >= 0 | passes | passes | passes | passes |
| port budgets: 400 ps in, 450 ps out, 4.5 ns APB | SDC as the limits say | tile budgets derived from the top (doc/timing_budget.rst) | re-derived for 909 ps with the leaves' variation and the chain inputs (doc/timing_budget.rst) | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass |
| clock skew, port registers | sign-off rules | port skew 9.1 ps at SS (limit 50), clock slew 26.0 ps at TT | the same (limit 45.5) | port skew 27.2 ps SS, 18.5 ps FF (limit 50); clock slew 24.6 ps TT; tile pins within 59.3 ps and top registers within 72.8 ps at SS (clock report) | clocks pass (limit 45.5) |
| tile outline 1.2 : 1 from 54% of the scan-swapped area | 1.2, 54% | frozen die 99.468 x 83.160 um (8,271.8 um2), 57.8% routed | the same die | | |
| top outline: array and 10 um channels plus a strip at 52% | channels <= 10 um | | | frozen die 228.906 x 868.696 um (198,849.7 um2); floorplan check passes (strip 54.8% on the final layout) | the same die |
| routing layers | tile M1 to M6, top M1 to M7 | signals M2 to M5, M6 for supply straps and pins only | the same | M2 to M7, no overflow, 0 detailed-routing violations | the same layout |
| data slew | 0.32 ns at SS | passes, worst 0.283 ns | the same | passes, worst 0.310 ns | the same layout |
| SLVT share | <= 25% | 16.8% routed | the same | 7.4% routed | the same |
| static IR drop | tile 0.8%, top 2.2% | 0.367% at 12.74 mW | 0.403% at 14.01 mW | 0.88% VDD, 0.83% VSS at 286.0 mW | 0.97% VDD, 0.91% VSS at 269.3 mW (its bench's workload window) |
| register file share of tile cell area | < 45% | 27.0% on the final layout, 27.4% synthesized | the same netlist | | |
| cells | planned 26,000 tile, 15,000 top | 24,264 synthesized | 24,264 synthesized | 20,019 own cells synthesized (18,981 without buffers and ties), 26,868 finished | the same netlist |
| throughput | >= 2,800 (1.0 GHz), >= 3,080 (1.1 GHz) new well-frames/us | | | 2800.0 (`FIGURE new_well_frames_per_us`) | 3080.3 (top bench under `pda_top_1g1`, 1ns/100fs) |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20; the survivor proved equivalent | the same | 29 of 30, 19 of 20; both survivors proved equivalent | the same RTL and bench |
| coverage | 90% lines and branches | 99.0% / 95.9% | the same | 99.5% / 98.6% | the same |
| DRC | no class beyond a stock block's | passes | passes | passes (401 of 2,001 windows, see below) | the same GDS; passes (401 windows) |
| LVS | clean | pass (metal traced to pins) | pass | pass (metal traced to pins) | pass |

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
| `make flat-timing` | flat timing in OpenSTA over both levels' final netlists and SPEF, the functional mode of each grade and the shift mode, SS and FF, with a verdict for each grade (`scripts/flat_timing`) |
| `make final-checks` | the utilization, floorplan, SLVT and register-file scripts on the final layouts (the register-file share on the synthesized netlist and on the final layout) |
| `make handoff`, `make check-handoff` | copies the hand-off views of both levels, with each level's sign-off report and verdict, into `build/handoff/`, and checks them against each other (`scripts/check_handoff`) |
| `make formal` | the equivalence proofs of the surviving mutants (`formal/run`, sby) |
| `make -j2 signoff NUM_CORES=8` | every level from a clean checkout to GDS, then `signoff run --record` on all four configurations, `pda_tile`, `pda_tile_1g1`, `pda_top` and `pda_top_1g1` (logs in `build/signoff/`; the tile's runs one after the other while the top builds), and the project's own proofs, simulations, reports and the hand-off check, one at a time |
| `make release NUM_CORES=8` | `signoff run --release` on all four configurations of the build that `make signoff` judged (logs in `build/release/`) |
| `make early-tile GRADE=_1g1`, `make early-top-synth GRADE=_1g1` | `signoff run --early` with a grade's configuration (`GRADE=` for 1.0 GHz) |

The `build/` folder holds every result and is not committed. Stages rerun
when the content of their inputs changes; with the thread count pinned
(`NUM_CORES=8`) a rebuild repeats: the tile of this build gave the same
figures at sign-off as that of commit 2f6694d.

## Open items

`signoff/pending` lists the two misses of the 1.1 GHz grade's top, each with
its figure: setup at 909 ps under sign-off (`pda_top_1g1:slack`) and the
1.1 GHz grade of flat timing (`flat_timing`). Open:

- **The top at 909 ps.** The top is laid out at 1.0 GHz. Its layout for
  909 ps (commit 6fd5189: channel stages fixed at planned places, the
  margins beside the tiles closed to placement, channel registers on their
  rows' taps, leaf clock gates for the dispatcher's queue, a non-default
  rule on the spine) ran seven builds (`runs/pda_top_1g1.rst`), counted as
  the first of the three attempts that the plan allows, and none reached
  detailed routing. The seventh was placed at +27.5 ps with ideal clocks
  and stopped in the repair after global route on long-wire buffers that
  found no row in reach (`DPL-0036`). Also open there: the west chain
  ports' nets cross the row-less channels between tile rows (-14 to -20 ps
  in `func`), the strip's own paths had +49.2 ps placed, under the plan's
  105 ps, so the RTL cut of the dispatcher's and merge's long paths is due,
  and hold at FF on chain ports into late strip registers.
- **SRAM corner views.** `fakeram_256x128` has a typical view only, so the
  top's timing figures are estimates (above). The integration notes ask the
  chip team to time the SRAM paths again with the foundry macro's views.
- **Release 1.1**, one `make -j2 signoff NUM_CORES=8` from a clean checkout
  signing off all four configurations and `make release`, waits for the top
  at 909 ps.
- **ECO size at the top.** The post-route ECO changed 359 cells for hold at
  FF and 47 for setup and slew at SS, where the plan asks for about 50 in
  all. Row 7's record stages stand in the strip, where the placer put them,
  so the hops from tiles 14 and 15 drive about 650 um, and the ECO won back
  70.2 ps there. The top's clock groups spread 59.3 ps at the tile clock pins
  at SS, and the top's registers 72.8 ps (clock report).
- **Bench time.** The top bench's twelve runs took 48 s in all under
  `pda_top` and 45 s under `pda_top_1g1` in the runs above, over the 40 s
  that sign-off's bench note asks for (the note is not a failure).
- **RTL freeze** is declared (specification, RTL freeze): tile die
  99.468 x 83.160 um (8,271.8 um2), top die 228.906 x 868.696 um
  (198,849.7 um2). Both flows take these as fixed numbers.
