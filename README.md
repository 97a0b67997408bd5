# Malkoha-PDA

Malkoha-PDA is the hidden semi-Markov pulse detector array of a sequencer's
primary-analysis chip. One block decodes one flow cell of 25 million
zero-mode-waveguide wells at 100 frames per second: it takes baseline-corrected
two-channel samples in overlapping 128-frame chunks on a 128-bit AXI4-Stream,
decodes every well with a segment Viterbi over a gap state and four pulse
states, and sends the pulse segments (start, width, base, signal sum) on a
64-bit AXI4-Stream. It is sixteen hardened `pda_tile` instances under
`pda_top`, with eight `fakeram_256x128` back-pointer SRAMs, on ASAP7 at
1.0 GHz.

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
`runs/release_1_0.rst`. Commits after d5277f5 change only documents and run
records. The picture shows this top: sixteen tiles in two columns over the
south strip with the eight SRAMs.

## Targets and results

Figures come from the release build of commit d5277f5 (`make -j2 signoff
NUM_CORES=8`, `runs/release_1_0.rst`): tile sign-off run `pda_tile_signoff_9`,
top sign-off run `pda_top_signoff_8` (both `signoff run --record`, in
`runs/signoff.csv`), and the own checks of the same make run. Every figure
equals that of the previous build of the same flow (`pda_tile_signoff_8`,
`pda_top_signoff_7`; `runs/pda_top_closure.rst` records how the top got
there). Each run is in `runs/runs.csv`.

| target | limit | tile | top |
|---|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | +171.8 ps (sign-off, func) | +5.1 ps (sign-off), record channel from tile 14's `rec_data` to a south channel stage |
| hold at FF, 8 ps uncertainty | hold slack >= 0 | +6.5 ps (sign-off) | +9.8 ps at FF, +21.4 ps at SS, +16.3 ps at TT (sign-off); flat timing over both levels +5.0 ps at FF |
| shift mode, 100 MHz, `scan_en` at 1 | setup and hold >= 0 | passes (sign-off) | passes (sign-off) |
| port budgets: 400 ps in, 450 ps out, 4.5 ns APB | SDC as the limits say | tile budgets derived from the top (doc/timing_budget.rst) | sdc, constrained and exceptions pass (sign-off) |
| clock skew, port registers | sign-off rules | port registers 6.2 ps from the mean at SS, register skew 36.7 ps SS, 29.3 ps TT, 24.9 ps FF (clock report) | port skew 14.2 ps at SS, 17.7 ps at FF (limit 50); clock slew 30.1 ps at TT (limit 60); register skew 114.9 ps at SS, 104.3 ps at TT, 98.3 ps at FF, tile clock pins within 67.2 ps at SS (`scripts/clock_report.tcl`) |
| tile outline 1.2 : 1 from 54% of the scan-swapped area | 1.2, 54% | frozen die 99.468 x 83.160 um (8,271.8 um2, goal met), 54.0% at the floorplan, 57.8% routed | |
| top outline: array and 10 um channels plus a strip at 52% | channels <= 10 um | | frozen die 228.906 x 868.696 um (198,849.7 um2, goal met); strip 52.0% entering placement, 55.0% finished |
| stream pins south in the chunk buffer's order, the rest west | pin file | east-edge pins, clock at mid-height | generated pin file, checked by `check_floorplan_top` |
| routing layers | tile M1 to M6, top M1 to M7 | signals M2 to M5, M6 for supply straps and pins only | M2 to M7, no overflow, 0 detailed-routing markers after the ECO |
| data slew | 0.32 ns at SS | passes (sign-off) | passes, worst 0.288 ns (sign-off); 40 pins over in the fifth build |
| SLVT share | <= 25% | 16.9% routed | 5.6% routed, 10.2% synthesized |
| static IR drop | tile 0.8%, top 2.2% | 0.398% (sign-off) | 0.85% VDD, 0.64% VSS at 266.5 mW with the bump model (sign-off) |
| register file share of tile cell area | < 45% | 27.1% on the final layout (1,232.9 of 4,557.2 um2), 27.4% synthesized | |
| cells | planned 26,000 tile, 15,000 top | 24,264 synthesized | 19,867 own cells synthesized, 27,608 finished |
| throughput | >= 2,800 new well-frames/us | | 2800.0 (`FIGURE new_well_frames_per_us`, top bench workload) |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 (sign-off); the survivor proved equivalent (`make formal`) | 29 of 30, 19 of 20 (sign-off); both survivors proved equivalent |
| coverage | 90% lines and branches | 99.0% / 95.9% (sign-off) | 99.5% / 98.6% (sign-off) |
| DRC | no class beyond a stock block's | passes (sign-off) | passes (sign-off; 401 of 2,001 windows, see below) |
| LVS | clean | pass (sign-off; metal traced to pins) | pass (sign-off; metal traced to pins) |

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
| `bash .ci/run` | the test command: model self-tests, case check, both benches with coverage and mutants under `signoff run --only lock,design,bench,coverage,mutants`, the tile flow through placement, the mutant proofs and their bad input, the own checks on their bad inputs, and `signoff run --early` on both levels (16.8 minutes in a fresh clone with an empty HOME, commit d5277f5, 10 passed) |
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
| `make -j2 signoff NUM_CORES=8` | every level from a clean checkout to GDS, then `signoff run --record` on both levels (logs in `build/signoff/`; the tile's runs while the top builds) and the project's own proofs, simulations, reports and the hand-off check, one at a time |
| `make release NUM_CORES=8` | `signoff run --release` on both levels of the build that `make signoff` judged (logs in `build/release/`) |

The `build/` folder holds every result and is not committed. Stages rerun
when the content of their inputs changes; with the thread count pinned
(`NUM_CORES=8`) a rebuild repeats: the tile built again in a new folder gave
the same figures at sign-off.

## Open items

`signoff/pending` is empty: both levels pass sign-off and the release bars.
No check fails. Open in the implementation:

- **The top's clock groups** spread by 67.2 ps at the tiles' clock pins at
  SS after the group balance ahead of global route (52.7 ps between the
  balanced groups' effective arrivals), and register skew at SS is 114.9 ps.
  Sign-off's clock checks pass.
- **The record channel's stages** sit where the placer puts them: nearly all
  stages of rows 5 to 7 end in the strip, so the first stage of row 7 drives
  650 um, and the ECO's setup round at SS has to win back 49.9 ps there; the
  release's setup margin is 5.1 ps. Fences at half density in the central
  channel did not route (`runs/pda_top_closure.rst`); wider fences or the
  horizontal channels are the next try.
- **The post-route ECO** changes 220 cells on 433 nets (192 of them hold
  cells at FF on the tile chain inputs), more than a final touch-up should.
- **RTL freeze** is declared (specification, RTL freeze): tile die
  99.468 x 83.160 um (8,271.8 um2), top die 228.906 x 868.696 um
  (198,849.7 um2). Both flows take these as fixed numbers.
