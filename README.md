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

The tile is signed off: `signoff run signoff/pda_tile.toml` ends in
`SIGNOFF PASS` (26 checks) on the tile routed to GDS. The top is not signed
off: it is routed to GDS with no overflow and 0 detailed-routing violations,
has timing views, and passes the netlist checks (rtl, equiv, structure,
crossings), bench, coverage, mutants, power, routing, LVS and the rest that
have run; it misses setup and hold on paths of its channels' clock tree and
on scan inputs into the tiles, its clock slew, and gatesim (a tile assertion
before the first reset), and its deck has not finished. The picture shows the
finished top: sixteen tiles in two columns over the south strip with the
eight SRAMs, and the filled rows of the channels and the strip.

## Targets and results

Tile figures come from the fifth full sign-off run (`signoff run
signoff/pda_tile.toml -j 4 --record`, every check, recorded in
`runs/signoff.csv`) on the tile built from commit d9bf84f, whose RTL is that
of commit bb425ab (`runs/pda_tile_signoff.rst`). Top figures come from the top's sign-off runs (`pda_top_signoff_1` on the
layout of commit be280ec, `pda_top_signoff_2` on the layout rebuilt from its
clock tree at commit 937dafc, `runs/pda_top_signoff.rst`) and the project's
own reports of the second. Each run is in `runs/runs.csv`.

| target | limit | tile | top |
|---|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | +188.2 ps (sign-off, func) | -80.2 ps (sign-off, second run; 32 endpoints, tile to channel hops) |
| hold at FF, 8 ps uncertainty | hold slack >= 0 | +6.25 ps (sign-off) | passes at FF; -62.7 ps at SS, -46.1 ps at TT (sign-off, second run; scan inputs into tiles) |
| shift mode, 100 MHz, `scan_en` at 1 | setup and hold >= 0 | +9.19 ns / +6.25 ps (sign-off) | setup passes; hold as in func (sign-off) |
| port budgets: 400 ps in, 450 ps out, 4.5 ns APB | SDC as the limits say | tile budgets derived from the top (doc/timing_budget.rst) | early sign-off passes on the placed top |
| clock skew, port registers | sign-off rules | port registers 5.2 ps from the mean, slew 30.7 ps; register skew 46.0 ps SS, 26.3 ps FF (`make clock-report-tile`) | register skew 185.4 ps at SS (612.6 to 798.0 ps), clock slew 257 ps on channel leaves (`make clock-report`, sign-off) |
| tile outline 1.2 : 1 from 54% of the scan-swapped area | 1.2, 54% | die 99.360 x 82.890 um, core 97.200 x 80.730 um (1.204), 54.0% at the floorplan, 58% routed | |
| top outline: array and 10 um channels plus a strip at 52% | channels <= 10 um | | die 228.690 x 866.890 um (198,249 um2), strip 123.840 um |
| stream pins south in the chunk buffer's order, the rest west | pin file | east-edge pins, clock at mid-height | generated pin file, checked by `check_floorplan_top` |
| routing layers | tile M1 to M6, top M1 to M7 | signals M2 to M5, M6 for supply straps and pins only (no signal wire on M6) | M2 to M7, no overflow, 0 detailed-routing violations |
| SLVT share | <= 25% | 17.3% routed | 10.2% synthesized |
| static IR drop | tile 0.8%, top 2.2% | 0.396% (sign-off) | 0.646% at 266.8 mW with the bump model (sign-off, second run) |
| register file share of tile cell area | < 45% | 27.6% (1,041.9 of 3,779.5 um2, synthesis) | |
| cells | planned 26,000 tile, 15,000 top | 24,113 synthesized (D = 12) | 19,867 own cells synthesized |
| throughput | >= 2,800 new well-frames/us | | 2800.0 (`FIGURE new_well_frames_per_us`, top bench workload) |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 (sign-off) | passes (sign-off) |
| coverage | 90% lines and branches | 99.0% / 95.8% (sign-off) | passes (sign-off) |
| DRC | no class beyond a stock block's | no marker outside the stock classes (sign-off) | see `signoff/pending` |
| LVS | clean | pass (sign-off; metal traced to pins) | pass (sign-off; metal traced to pins) |

The top's routing had overflowed in two earlier attempts because OpenROAD's
global router closes the layer above a block's highest obstruction, and the
tile's M6 obstruction closed M7 over every tile (`runs/pda_top_route.rst`).
The tile now keeps its signals under M6.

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
| `bash .ci/run` | the test command: model self-tests, case check, both benches with coverage and mutants under `signoff run --only lock,design,bench,coverage,mutants`, the tile flow through placement, the own checks on their bad inputs, and `signoff run --early` on both levels |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `make place-tile`, `make place-top` | synthesis, floorplan, scan swap, power grid and placement of one level |
| `make route-tile`, `make final-tile`, `make abstract-tile` | the tile's clock tree, routing, GDS and timing views (one corner a session) |
| `make route-top`, `make final-top`, `make abstract-top` | the same for the top |
| `make four-state`, `make sim-scan-tile`, `make sim-scan-top` | the project's four-state and scan shift simulations |
| `make clock-report` | the project's clock skew and insertion report of each routed level at SS and FF (`scripts/clock_report.tcl`) |
| `make flat-timing` | flat timing in OpenSTA over both levels' final netlists and SPEF, both modes, SS and FF (`scripts/flat_timing`) |
| `make handoff` | copies the hand-off views of both levels into `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both levels and the project's own simulations and reports |

The `build/` folder holds every result and is not committed.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- **Top timing and clock tree.** The channels' register tree spreads its
  arrivals from 612.6 to 798.0 ps at SS: setup -80.2 ps at SS, clock slew
  257 ps on its far leaves, 68 data pins over the slew limit at SS. Scan
  inputs that enter tiles directly miss hold by 62.7 ps at SS. Flat timing
  (`make flat-timing`) fails: setup -73.6 ps at SS, hold -67.5 ps at SS and
  -36.0 ps at FF.
- **Top deck (drc)** has not finished on the rebuilt top. IR (0.646%) and
  levels pass.
- **Top scan shift simulation** traced all 35 chains of the routed top but
  failed its comparison with the tree stage's chain report, which names nets
  that hold repair at global route replaced.
- **Tile assertion before reset.** Gatesim of the top (random start) fires the
  tile's recurrence-window assertion in the first cycle; it must wait for a
  first reset, a change to `pda_tile.sv` that adds no logic but rebuilds the
  tile.
- **RTL freeze** is declared at commit bb425ab (specification, RTL freeze):
  tile die 99.360 x 82.890 um, top die 228.690 x 866.890 um. The tile
  assertion change above is the one change allowed under it.
- The surviving mutants (tile 1 of 30, top 1 of 30 and 1 of 20) are believed
  equivalent but not proved: a `Qs` saturation that no input reaches, and two
  top branches whose conditions cannot both hold.
