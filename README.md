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

![placed top](runs/pictures/pda_top_placed.png)

The design is not signed off. The tile is routed to GDS and has a complete
sign-off report in which only the `rtl` check is open; the top has a clock tree on a placed
layout, and its routing is open. The picture shows the placed top: sixteen
tiles in two columns over the south strip with the eight SRAMs.

## Targets and results

Tile figures come from the second full sign-off run (`signoff run
signoff/pda_tile.toml --record`, every check, recorded in `runs/signoff.csv`)
on the tile whose RTL is that of commit 191641c and whose flow is that of
commit b2c66fd (`runs/pda_tile_signoff.rst`). Top figures come from the flow's own
reports of the run `pda_top_cts` (placement parasitics), because the top has
no routed layout yet. Each run is in `runs/runs.csv` and has a record in
`runs/`.

| target | limit | tile | top |
|---|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | +155.5 ps (sign-off, func) | +100.9 ps placed, -19.8 ps after the clock tree (open) |
| hold at FF, 8 ps uncertainty | hold slack >= 0 | +6.9 ps (sign-off) | -2.5 ps after the clock tree (open) |
| shift mode, 100 MHz, `scan_en` at 1 | setup and hold >= 0 | +9.16 ns / +6.9 ps (sign-off) | not timed after the tree |
| port budgets: 400 ps in, 450 ps out, 4.5 ns APB | SDC as the limits say | tile budgets derived from the top (doc/timing_budget.rst) | early sign-off passes on the placed top |
| clock skew, port registers | sign-off rules | 42 ps skew, port registers 8.5 ps from the mean, slew 23 ps | open |
| tile outline 1.2 : 1 from 54% of the scan-swapped area | 1.2, 54% | core 97.092 x 80.730 um (1.203), 54.0% at the floorplan, 58.3% routed | |
| top outline: array and 10 um channels plus a strip at 52% | channels <= 10 um | | die 228.474 x 866.794 um, channels 9.99 um, strip at 52% |
| stream pins south in the chunk buffer's order, the rest west | pin file | east-edge pins, clock at mid-height | generated pin file, checked by `check_floorplan_top` |
| routing layers | tile M1 to M6, top M1 to M7 | M2 to M6, no wire above M6 | not routed |
| SLVT share | <= 25% | 19.2% routed | 6.5% placed |
| static IR drop | tile 0.8%, top 2.2% | 0.436% (sign-off) | not run |
| register file share of tile cell area | < 45% | 27.6% (1,040.8 of 3,774.8 um2, synthesis) | |
| cells | planned 26,000 tile, 15,000 top | 24,023 synthesized (D = 12) | 19,683 own cells synthesized |
| throughput | >= 2,800 new well-frames/us | | 2800.0 (`FIGURE new_well_frames_per_us`, top bench workload) |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 |
| coverage | 90% lines and branches | 99.1% / 95.8% | 99.5% / 98.6% |
| DRC | no class beyond a stock block's | no marker outside the stock rules (132 M4.W.3 markers of the first run fixed) | not run |
| LVS | clean | pass (sign-off) | not run |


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
Verilator, Python 3 and the ASAP7 kit of the flow. Only `SIGNOFF PASS` counts
as signed off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, case check, both benches with mutants under `signoff run --only lock,design,bench,mutants`, the tile flow through global placement, its floorplan check, and `signoff run --early` on both levels |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `make place-tile`, `make place-top` | synthesis, floorplan, scan swap, power grid and placement of one level |
| `make route-tile`, `make final-tile`, `make abstract-tile` | the tile's clock tree, routing, GDS and timing views |
| `make four-state`, `make sim-scan-tile` | the project's four-state and scan shift simulations |
| `make handoff` | copies the hand-off views into `build/handoff/` (the tile's only, today) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the own simulations; it stops at the top's global routing today |

The `build/` folder holds every result and is not committed.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- **Top routing.** Global routing of the top overflowed (about 10,000 edges)
  over the tiles and the SRAM row in both attempts and was stopped
  (`runs/pda_top_route.rst`). So the top has no GDS, no hand-off views of its
  own and no full sign-off run, and its layout checks stand open.
- **Top timing at the clock tree.** Setup -19.8 ps at SS on three clock-gating
  checks behind `s_axis_tvalid`, hold -2.5 ps at FF, with placement
  parasitics (`runs/pda_top_cts.rst`).
- **Tile `rtl` check.** Synthesis merged equal per-lane select registers, so
  1,153 of 5,686 next states have no partner in the RTL comparison. `equiv`
  and `gatesim` pass. Every other check of the tile passes
  (`runs/pda_tile_signoff.rst`).
- **Own checks not yet written:** flat timing across both levels, and the
  project's own clock skew and insertion report. The scan shift simulation has
  run on the placed top but not on a routed one.
- **RTL freeze** is not declared, so coverage is not yet in CI.
- The surviving mutants (tile 1 of 30, top 1 of 30 and 1 of 20) are believed
  equivalent but not proved: a `Qs` saturation that no input reaches, and two
  top branches whose conditions cannot both hold.
