run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
pda_tile_cts_trial,2026-12-24,4e37745,tile,cts,194,0,8.6,,,,stock tree; 188.6 ps gating-check skew; 3636 hold buffers (2955 scan-input endpoints under margin)
pda_tile_cts,2026-12-24,a1cc176,tile,cts,168.0,0,8.6,,,,chains regrouped by clock leaf; 340 hold buffers; placement parasitics
pda_tile_grt,2026-12-24,a1cc176,tile,global route,139.6,0,10.0,0,,4566.95,19 hold buffers added; M2 44% M3 33%
pda_top_place,2026-12-24,a1cc176,top,place,100.9,0,0.0,,,3785.3,35 chains (3149/3149/68); tile views from its clock tree; placement parasitics; 6.5% SLVT; uncommitted flow and SDC changes
pda_top_cts,2026-12-24,a1cc176,top,cts,-19.8,-53.0,-2.5,,,4497.8,planned trunk and spine; registers balanced to tile insertion less 30 ps; misses are gating checks behind s_axis_tvalid; 5400 hold buffers
pda_top_grt_try,2026-12-24,cad5e97,top,global route,,,,10259,,,stopped at extra iteration 11; M3 and M5 overflow over the tiles; tile pin copy one wire wide
pda_tile_route,2026-12-24,a1cc176,tile,detailed route,,,,0,0,,"seven passes from 10163 markers; 140600 um wire, 285117 vias; 57 min on four threads"
pda_tile_signoff_1,2026-12-24,a1cc176,tile,sign-off,155.5,0,6.9,0,132,4536.4,"M4.W.3 on every pin (two-width pin shapes); structure: rec_data[31:29] constant; rtl: merged registers"
pda_tile_signoff_2,2026-12-24,b2c66fd,tile,sign-off,155.5,0,6.9,0,0,4536.4,"pins cut to one width by eco.tcl; skew 42 ps; port registers 8.5 ps from mean; IR 0.436%; only rtl fails (merged registers)"
pda_top_place_closed,2026-12-24,cad5e97,top,place,39.5,0,0.1,,,,routed tile views; channels between tile rows closed; 23101 cells; 6.6% SLVT
pda_top_cts_closed,2026-12-24,cad5e97,top,cts,-7.5,-13.1,-143.7,,,,15 delay buffers; SRAM clock leaves 35-46 um away; hold repair stopped (RSZ-0064) on SRAM write data
pda_top_grt_try2,2026-12-24,cad5e97,top,global route,,,,11235,,,stopped at extra iteration 6; capacity-0 edges over the SRAM row and the central channel
pda_tile_signoff_3,2026-12-24,b2c66fd,tile,sign-off,155.5,0,6.9,0,0,4536.4,"SIGNOFF OPEN: 26 passed, rtl open (signoff/pending)"
pda_top_grt_probe,2026-12-24,53742f4,top,global route,,,,0,,,"router alone on the second attempt's tree-built top, tile LEF without the M6 obstruction; 79 s"
pda_tile_cts_r2,2026-12-24,bb425ab,tile,cts,,,,,,,"hold margin 20 ps: 5239 hold buffers, stopped at RSZ-0060 (max buffer count); margin back to 10 ps"
pda_top_place_try3,2026-12-24,bb425ab,top,place,90.2,0,20.4,,,,"trial with the previous tile's views and an M1-M5 obstruction; placement parasitics"
pda_top_route_try3,2026-12-24,bb425ab,top,detailed route,31.9,0,-57.1,0,0,,"trial as above, with the get_fanin fix of the next commit; hold at global route after 6575 + 4 hold buffers (dispatcher registers 603 ps late on the strip tree); 0 DRT violations, 597801 um"
pda_tile_cts_r3,2026-12-24,d9bf84f,tile,cts,184.6,0,,,,,"signals M2-M5; register arrays mapped word by word; 351 hold buffers at a 10 ps margin"
pda_tile_route_r3,2026-12-24,d9bf84f,tile,detailed route,,,,0,0,4576,"0 violations; 139885 um of wire, none on M6; 58% utilization; 8 threads"
pda_tile_signoff_4,2026-12-24,d9bf84f,tile,sign-off,188.2,0,6.25,0,0,4545.4,"25 passed; rtl passes all its items and fails only on the stale pending row, since removed"
pda_top_place_r3,2026-12-24,de0b766,top,place,122.6,0,-0.2,,,,"signed-off tile's views; die 228.690 x 866.890 um; 5.9% SLVT; placement parasitics"
pda_top_cts_r3,2026-12-24,de0b766,top,cts,16.1,0,8.7,,,,"registers north of the strip on the channels' tree; 11 delay buffers; 5983 hold buffers"
pda_top_grt_r3,2026-12-24,de0b766,top,global route,30.1,0,10.0,0,,,"no overflow on any layer; 295 hold buffers at global route, 149 s of repair; figures are the flow's own, with 30 ps setup margin in repair"
pda_top_route_r3,2026-12-24,be280ec,top,detailed route,,,,0,0,148201,"0 violations; 580619 um of wire; GDS with the tile's layout merged"
pda_top_final_r3,2026-12-24,be280ec,top,final,-110.1,-596.2,-97.9,0,,,"flow's report with its SPEF: setup on channel hops (launch 288 ps late); hold at SS and FF on channel and dispatcher paths"
pda_top_signoff_1,2026-12-24,be280ec,top,sign-off,-110.1,-596.2,-97.9,0,,,"bench, coverage, mutants, design, size, sdc, constrained, exceptions pass; netlist checks stop on clock buffers and nets named alike; clock slew 257 ps"
pda_top_route_r4,2026-12-24,937dafc,top,detailed route,,,,0,0,,"rebuilt from the tree with clock nets named NAME_net; 295 hold buffers at global route; 0 violations"
pda_top_final_r4,2026-12-24,937dafc,top,final,-80.2,-890.8,-71.9,0,,,"flow's report with its SPEF, no unread SPEF nodes now; hold -37.4 ps at FF"
pda_top_signoff_2,2026-12-24,937dafc,top,sign-off,-80.2,-890.8,-62.7,0,,,"subset (--only, drc left out): rtl, equiv, structure, crossings, parasitics, power, routing pass; slack, clocks, electrical, gatesim open"
pda_top_flat_r4,2026-12-24,879a924,top,flat timing,-73.6,-702.7,-36.0,,,,"make flat-timing on both final netlists and SPEF; hold -67.5 ps at SS; FLAT FAIL"
pda_tile_signoff_6,2026-12-24,8cc56c2,tile,sign-off,171.8,0,6.5,0,0,4557.2,"SIGNOFF PASS, 26 passed; rebuilt from synthesis for the assertion change; die 99.468 x 83.160 um"
pda_tile_signoff_7,2026-12-24,0848e08,tile,sign-off,171.8,0,6.5,0,0,4557.2,"SIGNOFF PASS, 26 passed; the same tile built again in a new build folder, figures equal to run 6"
pda_top_place_r5,2026-12-24,0848e08,top,place,107.9,0,16.6,,,,"rebuilt in a new build folder with the views of tile run 7; channel spine clock scheme of 0f68bf1; placement parasitics"
pda_top_cts_r5,2026-12-24,0848e08,top,cts,22.1,0,14.3,,,,"channel spine with taps on rows 0-7; groups 404.6-640.0 ps before, 626.9-648.3 ps after 77 delay buffers; 4904 hold buffers"
pda_top_grt_r5,2026-12-24,0848e08,top,global route,34.2,0,,0,,148986,"no overflow on any layer; groups 655.9-739.1 ps rebalanced to 726.9-754.7 ps by 26 buffers; 165 hold buffers, 1556 s of repair at a 30 ps setup margin"
pda_top_route_r5,2026-12-24,0848e08,top,detailed route,,,,0,0,148986,"0 violations; 572557 um of wire; 21 minutes on 8 threads"
pda_top_final_r5,2026-12-24,0848e08,top,final,7.7,0,6.4,0,9,,"first ECO: -37.6 ps setup at SS before it; 8 resized cells and 5 hold buffers; detailed router stopped on DRT-1231, every net routed again, 9 shorts left"
pda_top_signoff_try5,2026-12-24,0848e08,top,sign-off,7.7,0,-7.4,0,,,"--only slack,clocks,electrical on final_r5: hold -7.4 ps at FF on scan_in[12] into tile 6; 40 data pins over the slew limit at SS (0.405 ns); clock slew 64.5 ps at TT on 10 strip registers"
pda_top_final_eco2,2026-12-24,d36c479,top,final,9.4,0,5.0,0,123,,"stopped: slew repair, 7 Vt swaps, 197 hold buffers with 15 ps port margin (230 cells); DRT-1231 then every net along incremental guides: 123 violations on 73 nets, unchanged after routing them again; figures are the ECO's estimates"
pda_top_final_eco3,2026-12-24,d36c479,top,final,-101.5,-510.3,3.1,0,0,,"eco.tcl of d36c479 with its routing section changed in the working tree and not committed: same changes, then pin access, full global route and detailed route of every net: 0 violations, but setup -101.5 ps at SS on tile 15 to channel hops (detoured long nets); flow's report with its SPEF"
pda_top_signoff_try5b,2026-12-24,0848e08,top,sign-off,,,,0,0,,"--only drc,lvs,routing,placement,macros,grid,antenna,power,ir,corners,parasitics,levels,size and --only gatesim,equiv,structure,crossings,rtl,sdc,constrained,exceptions on final_r5 (first ECO): all pass; drc 53 min on 401 of 2001 windows; power 266.35 mW"
pda_top_signoff_try5c,2026-12-24,0848e08,top,sign-off,,,,,,,"--only lock,design,bench,coverage,mutants,frozen,rebuilt,goals,faults on final_r5: lock, design, bench (16 of 16), coverage, mutants pass; frozen, rebuilt, faults not applicable"
pda_top_flat_r5,2026-12-24,0848e08,top,flat timing,14.7,0,-8.1,,,,"make flat-timing on final_r5 and tile run 7: setup passes in both modes; hold -6.7 ps at SS (6 endpoints), -8.1 ps at FF (5), scan_in to tile registers; FLAT FAIL"
pda_top_signoff_3,2026-12-24,8f2c785,top,sign-off,7.65,0,-7.4,0,0,4781.8,"every check: 26 passed; open slack (hold -7.4 ps at FF, scan inputs into tiles), clocks (clock slew 64.5 ps at TT), electrical (40 slews at SS); record failed only on its stale pending row; drc 47 min"
pda_top_signoff_4,2026-12-24,8f2c785,top,sign-off,7.65,0,-7.4,0,0,4781.8,"every check again on the same top: SIGNOFF OPEN, 26 passed; open slack, clocks, electrical; figures equal to run 3; drc 30 min at -j 14"
pda_tile_signoff_8,2026-12-25,f328175,tile,sign-off,171.8,0,6.5,0,0,4557.2,"every check on the tile built at cd9dfb6 with the frozen outline (final database byte-identical to run 7's): SIGNOFF PASS, 27 passed, goals (die 8,271.8 um2) among them; benches of commit f328175"
pda_top_place_r6,2026-12-25,09d073b,top,place,99.6,0,-12.4,,,3713.8,"frozen die; 78 hold buffers after placement (SRAM inputs left out until the tree), 1,011 before; placement parasitics, ideal clocks"
pda_top_cts_r6,2026-12-25,09d073b,top,cts,23.0,0,8.1,,,4229.8,"SRAM clocks 17 to 82 ps ahead of their registers; 2,353 hold buffers (4,904 in r5); 74 slew buffers on 41 nets; one corner a session, placement parasitics"
pda_top_grt_r6,2026-12-25,09d073b,top,global route,30.7,0,10.0,0,,4276.9,"setup met with the flow's 30 ps margin; 198 hold buffers; 106 slew buffers on 88 nets; 2,629 hold cells in all (9,549 in r5)"
pda_top_route_r6,2026-12-25,09d073b,top,detailed route,,,,0,0,4276.9,"0 violations, 554,159 um of wire"
pda_top_final_r6,2026-12-25,8c5cba8,top,final,0.8,0,4.9,0,0,4287.2,"judged one corner a session: hold -42.5 ps at FF before the ECO (tile chain and stream inputs), setup -94.6 ps at SS (record channel); ECO at FF 115 changes on 230 nets (DRT-1231 once, net routed again; 42 markers left), ECO at SS 101 changes on 171 nets, 0 markers at the end; after: setup +0.8 ps SS, hold +4.9 ps SS, +5.0 ps FF"
pda_top_flat_r6,2026-12-25,8c5cba8,top,flat timing,2.4,0,-2.2,,,,"scripts/flat_timing on final_r6 and tile run 8: setup passes in both modes; hold +4.1 ps at SS, -2.2 ps at FF on 3 endpoints (top channel registers into tile cfg registers); FLAT FAIL"
pda_top_r7,2026-12-25,4d1c1a9,top,global route,,,,,,,"record stages 1 to 3 fenced in the central channel at half density, constraints read again after the global-route balance: stages placed as intended, but the first global route ran 30 extra iterations against overflow in 35 minutes and was stopped; flow reverted (3aa9f4f)"
pda_top_signoff_5,2026-12-25,8c5cba8,top,sign-off,0.77,0,4.86,0,0,4287.2,"every check on final_r6: 26 passed, slack and clocks among them (hold +5.04 ps at FF, clock slew 30.1 ps at TT); open electrical (2 slews at 0.341 ns); SIGNOFF FAIL only on the stale pending rows of slack and clocks; drc 55 min at -j 6"
pda_top_signoff_6,2026-12-25,8b5dd30,top,sign-off,0.77,0,4.86,0,0,4287.2,"every check again on a copy of final_r6 with the pending list updated: SIGNOFF OPEN, 28 passed, electrical open (2 slews at 0.341 ns); drc passes"
pda_top_grt_r8,2026-12-25,51075b2,top,global route,44.2,0,7.4,0,,4323.4,"placement and tree as r6 (same flow up to them); balance and constraints read again ahead of global route (groups 707.5 to 760.2 ps at SS after 35 buffers); hold repair against the new reference: 680 endpoints, about 860 buffers, 30 minutes, worst +7.4 ps; 102 slew buffers on 85 nets"
pda_top_route_r8,2026-12-25,51075b2,top,detailed route,,,,0,0,4323.4,"0 violations, 555,158 um of wire"
pda_top_final_r8,2026-12-25,51075b2,top,final,5.1,0,9.8,0,0,4338.2,"judged one corner a session: FF hold -18.2 ps with the flow's margins (tile chain inputs), SS setup -49.9 ps, 1 slew; ECO at FF 192 changes on 384 nets, ECO at SS 28 changes on 49 nets (slew repair first), both routed to 0 markers; after: setup +5.1 ps SS, hold +21.4 ps SS, +9.8 ps FF, 0 slews over"
pda_top_flat_r8,2026-12-25,51075b2,top,flat timing,12.0,0,5.0,,,,"scripts/flat_timing on final_r8 and tile run 8: setup and hold pass in both modes at SS and FF (hold +5.0 ps at FF); FLAT PASS"
pda_top_signoff_7,2026-12-25,51075b2,top,sign-off,5.14,0,9.77,0,0,4338.2,"every check on final_r8: SIGNOFF PASS, 29 passed; setup +5.14 ps SS, hold +9.77 ps FF, worst slew 0.288 ns SS, clock slew 30.1 ps TT, drc 25 min at -j 14 (401 of 2,001 windows, the command's sample for this die)"
pda_tile_build_r9,2026-12-25,d5277f5,tile,final,171.8,0,6.5,0,0,4557.2,"make -j2 signoff NUM_CORES=8 in a clean checkout with build/ empty: synthesis to GDS and three timing views in about 50 minutes; figures equal the previous build's"
pda_tile_signoff_9,2026-12-25,d5277f5,tile,sign-off,171.8,0,6.5,0,0,4557.2,"signoff run --record from make signoff: SIGNOFF PASS, 27 passed; run alongside the top's build"
pda_tile_release_1,2026-12-25,d5277f5,tile,sign-off,171.8,0,6.5,0,0,4557.2,"make release-tile (signoff run --release -j 6) on the same build: SIGNOFF PASS, 28 passed"
pda_top_build_r9,2026-12-25,d5277f5,top,global route,44.2,0,7.4,0,,4323.4,"make -j2 signoff: synthesis to global route as r8 (group balance 707.5 to 760.2 ps at SS after 35 buffers, 680 hold endpoints repaired, worst +7.4 ps); detailed route 0 violations"
pda_top_final_r9,2026-12-25,d5277f5,top,final,5.1,0,9.8,0,0,4338.2,"as r8: before the ECO FF hold -18.2 ps, SS setup -49.9 ps, 1 slew; ECO at FF 192 cells on 384 nets, at SS 28 cells on 49 nets; after: setup +5.1 ps SS, hold +9.8 ps FF"
pda_top_signoff_8,2026-12-25,d5277f5,top,sign-off,5.14,0,9.77,0,0,4338.2,"signoff run --record from make signoff: SIGNOFF PASS, 29 passed; setup +5.14 ps SS, hold +9.77 ps FF, worst slew 0.288 ns SS, clock slew 30.1 ps TT, port skew 17.7 ps FF, IR 0.85% at 266.5 mW"
pda_top_release_1,2026-12-25,d5277f5,top,sign-off,5.14,0,9.77,0,0,4338.2,"make release-top (signoff run --release -j 7) on the same build, beside the recorded run: SIGNOFF PASS, 30 passed"
pda_top_flat_r9,2026-12-25,d5277f5,top,flat timing,12.0,0,5.0,,,,"make flat-timing inside make signoff: setup and hold pass in both modes at SS and FF (hold +5.0 ps at FF); FLAT PASS"
ci_d5277f5,2026-12-25,d5277f5,both,ci,,,,,,,"bash .ci/run in a fresh clone with an empty HOME: 10 passed, 0 failed, 1,009 s"
pda_tile_v10_1g1,2026-12-26,b40f943,tile,sign-off,80.8,0,6.5,0,0,4557.2,"the release 1.0 tile rebuilt from the flow of b40f943 in a worktree and judged with the 1.1 GHz grade's limits at 909 ps (signoff run, own --out): 26 passed; lock and record failed on the worktree's set-up (the grade's top limits and recorded figures absent); setup +80.8 ps SS, hold +6.5 ps FF"
pda_tile_build_r10,2026-12-26,2f6694d,tile,final,99.0,0,8.2,0,0,4557.9,"make final-tile abstract-tile NUM_CORES=8: the flow closing at 909 ps, chain inputs at a -40 ps minimum; placed +152.6 ps at 909 ps with ideal clocks; 312 hold buffers after the tree; 2 h 10 min beside other runs"
pda_tile_signoff_10,2026-12-26,2f6694d,tile,sign-off,190.0,0,8.2,0,0,4557.9,"signoff run signoff/pda_tile.toml --record -j 3 on build r10: SIGNOFF PASS, 27 passed; power 12.7 mW"
pda_tile_1g1_signoff_1,2026-12-26,2f6694d,tile,sign-off,99.0,0,8.2,0,0,4557.9,"signoff run signoff/pda_tile_1g1.toml --record -j 3 on build r10: SIGNOFF PASS, 27 passed; setup +99.0 ps SS at 909 ps, port skew 9.1 ps SS (limit 45.5), IR 0.40%, power 14.0 mW"
ci_cfb197a,2026-12-26,cfb197a,both,ci,,,,,,,"bash .ci/run in a fresh clone with an empty environment, niced beside two top builds and three sign-off runs: 14 passed, 0 failed, about 39 minutes; the 1.1 GHz top bench's mutants took 1,745 s at 1ns/100fs"
pda_top_1g1_scratch,2026-12-26,3449a74,top,placement,,,,,,,"make place-top NUM_CORES=4 with scratch tile views (placed tile, ideal clocks): stage placement and leaf gates tried; stage output inverters left free went to the strip (a 186 um hop through y = 47.5 um); timing not a result"
pda_top_1g1_build_r2,2026-12-26,3449a74,top,clock tree,1.6,0,8.3,,,,"make route-top NUM_CORES=8 with the tile of 2f6694d: placed +28.2 ps at 909 ps (ideal clocks), strip's own paths +105.8 ps; one-pass balance left channel groups 18 to 50 ps late; after the tree +1.6 ps SS, hold +8.3 ps FF (placement parasitics); on global-route parasitics tile rows 0 to 3 about 90 ps after rows 4 to 7; stopped in global route (overflow, extra iterations)"
pda_top_1g1_build_r3,2026-12-26,b8e5156,top,global route,2.4,0,8.5,0,,,"r2's placement (flow of 3449a74), tree and balance by the flow of b8e5156 as it stood then (two tiers, one target), tree with the two-tier balance by hand: after the tree +2.4 ps SS, hold +8.5 ps FF, channel rows +1.1 to +15.7 ps; global route 0 overflow after 16 extra iterations; on its parasitics the strip jumped 139.5 ps and the channel rows ended 103 to 131 ps late; rerun of the capped per-row balance: tiles and strip within 13.7 ps, channel rows 10.1 to 25.7 ps late; stopped in global route"
pda_top_1g1_build_r4,2026-12-26,b8e5156,top,clock tree,-1.7,-2.9,9.2,,,,"make route-top NUM_CORES=8 from synthesis with the flow of b8e5156 less its placement hold exceptions: 8 registers a leaf gate and the capped per-row balance (channel registers 20 ps early): tiles and strip 704.9 to 706.9 ps; after the tree -1.7 ps SS (m_axis_tready through two placement hold buffers), -1.2 ps on the rst_n bound, hold +9.2 ps FF (placement parasitics)"
ci_dfd1c53,2026-12-26,dfd1c53,both,ci,,,,,,,"bash .ci/run in a fresh clone with an empty environment, niced beside a top build on 8 threads: 15 passed, 0 failed, 1,854 s; longest chain the tile placement on 2 threads (1,395 s) and the three steps that read it; the top benches with four jobs 1,011 and 1,018 s"
pda_top_1g1_build_r5,2026-12-26,c1c2ab3,top,global route,-16.7,-37.7,9.4,,,,"make final-top NUM_CORES=8 (flow of 61f26fd plus the channel groups by the central channel and a 35 ps lead; committed as c1c2ab3 with margin heads): placed +1.4 ps ideal; 1,650 strip cells in the margins; tree -16.7 ps SS (queue leaf gate in the east margin), hold +9.4 ps FF, strip clock 565.9 to 970.6 ps; on global-route parasitics channel rows -4.0 to +13.2 ps from their tiles; stopped in the flow's global route"
pda_top_1g1_build_r5b,2026-12-26,c1c2ab3,top,global route,-5.6,-7.7,-12.9,0,,,"r5's placement, tree by c1c2ab3 (margin registers on heads of their own on the row taps): -5.6 ps SS, hold -12.9 ps FF after the tree; on global-route parasitics the margin groups 60 to 124 ps after their tiles (tap wires on M2); the flow's global route stopped in repair_design (DPL-0036, one long-wire buffer)"
pda_top_1g1_build_r6,2026-12-26,822cdb9,top,global route,-28.4,-52.1,-19.1,0,,,"make final-top NUM_CORES=7 in a folder of its own: margins closed between their end cells, no routability inflation; placed +3.9 ps ideal; tree -28.4 ps SS (west chain port into tile 12 across a channel between rows), hold -19.1 ps FF, scan_out[33] slew 512.8 ps; on global-route parasitics channel rows -9.2 to +5.5 ps from their tiles, tile pins within 39.4 ps; the flow's global route stopped in repair_design (DPL-0036, 20 long-wire buffers with no row in reach)"
pda_top_1g1_build_r7,2026-12-26,649682e,top,global route,-20.1,-98.9,-18.2,0,,,"make final-top NUM_CORES=8, density 0.40 without inflation, margins and the channels between tile rows closed: placed +27.5 ps ideal, strip's own paths +49.2 ps; tree: tiles and strip 668.2 to 671.6 ps, channel rows 26 to 43 ps ahead; -20.1 ps SS (west chain ports into column-0 tiles, one long-wire buffer each), hold -18.2 ps FF, scan_out[33] slew 534.3 ps; on global-route parasitics tile pins within 14.5 ps, channel rows -4.4 to +7.7 ps from their tiles; the flow global route (0 overflow, 436 s) stopped in repair_design (DPL-0036, 7 long-wire buffers)"
pda_top_1g1_scratch_r9,2026-12-26,649682e,top,placement,,,,,,,"routability inflation capped at 1.5, density 0.6, margins closed (command-line settings, NUM_CORES=7): the global placer diverged again (penalty past 1e26 at iteration 5,250); stopped"
ci_649682e,2026-12-26,649682e,both,ci,,,,,,,"bash .ci/run in a fresh clone with an empty environment, niced beside a top build on 8 threads: 15 passed, 0 failed, 1,596 s; longest chain the tile placement on four threads (1,351 s, its checks and reports one at a time) and the three steps that read it (245 s); top benches 1,022 and 1,029 s"
ci_49133ec,2026-12-26,49133ec,both,ci,,,,,,,"bash .ci/run in a fresh clone with an empty HOME, niced beside the tile's build: 15 passed, 0 failed, about 1,650 s; top benches with coverage and mutants 1,617 and 1,644 s"
pda_tile_build_r11,2026-12-26,49133ec,tile,final,99.0,0,8.2,0,0,4557.9,"make abstract-tile NUM_CORES=8 into an empty build folder, the tile flow of 2f6694d; the same figures as r10"
pda_tile_signoff_11,2026-12-26,49133ec,tile,sign-off,190.0,0,8.2,0,0,4557.9,"signoff run signoff/pda_tile.toml --record -j 8 on build r11: SIGNOFF PASS, 27 passed; power 12.74 mW, IR 0.367%, clock slew 26.0 ps TT"
pda_tile_1g1_signoff_2,2026-12-26,49133ec,tile,sign-off,99.0,0,8.2,0,0,4557.9,"signoff run signoff/pda_tile_1g1.toml --record -j 8 on build r11: SIGNOFF PASS, 27 passed; power 14.01 mW, IR 0.403%"
pda_top_build_r10,2026-12-26,49133ec,top,global route,,0,,0,0,,"make final-top abstract-top NUM_CORES=8, release 1.0's top scripts at 1.0 GHz on the tile built for 909 ps: placed +119.8 ps SS ideal (+28.8 ps at 909 ps); tree +1.9 ps SS, hold +5.7 ps FF after 68 delay and 1,306 hold buffers; balance ahead of global route 688.5 to 709.7 ps after 20 buffers; global route 0 overflow, 145 hold buffers; detailed route 0 violations in 21.5 min"
pda_top_final_r10,2026-12-26,49133ec,top,final,7.8,0,8.6,0,0,,"before the ECO FF hold -15.6 ps, SS setup -70.2 ps (tile 14 rec_data to row 7's stage in the strip), 6 slews; ECO at FF 359 cells on 718 nets, at SS 47 cells on 79 nets (33 threshold swaps); after: setup +7.8 ps SS, hold +8.6 ps FF (flow reports)"
pda_top_flat_r10,2026-12-26,49133ec,top,flat timing,14.7,0,0.5,,,,"make flat-timing: 1.0 GHz grade passes (func setup +14.7 ps SS, hold +0.5 ps FF on u_channel.tile_cfg_wdata into tile 8; shift +214.1 / +0.5 ps); 1.1 GHz grade fails (func_1g1 setup -76.3 ps SS, 82 endpoints, -3,025.5 ps); FLAT FAIL; estimates (SRAM typical view)"
pda_top_signoff_9,2026-12-26,49133ec,top,sign-off,7.80,0,8.62,0,0,4280.4,"signoff run signoff/pda_top.toml --record -j 8 (second run; the first was killed when memory ran out): SIGNOFF PASS, 29 passed; setup +7.8 ps SS, hold +8.6 ps FF (estimates), worst slew 0.310 ns SS, clock slew 24.6 ps TT, port skew 27.2 ps SS, IR 0.88% at 286.0 mW"
pda_top_1g1_signoff_1,2026-12-26,49133ec,top,sign-off,-83.2,,8.62,0,,4280.4,"signoff run signoff/pda_top_1g1.toml --record -j 4 (second run): slack OPEN on its listed setup miss (-83.2 ps SS on 86 endpoints, estimate), every other finished check passed; still in its DRC windows when the session ended, so no verdict"
ci_348351e,2026-12-27,348351e,both,ci,,,,,,,"bash .ci/run as run for the landing of commit 348351e: passed in 1,002 s"
pda_tile_signoff_12,2026-12-27,49133ec,tile,sign-off,190.0,0,8.2,0,0,4557.9,"signoff run signoff/pda_tile.toml --record -j 8 inside make -j2 signoff on build r11, beside pda_top_signoff_10: SIGNOFF PASS, 27 passed; the figures of pda_tile_signoff_11"
pda_top_signoff_10,2026-12-27,49133ec,top,sign-off,7.80,0,8.62,0,0,4280.4,"signoff run signoff/pda_top.toml --record -j 8 inside make -j2 signoff on build r10 (68 min): SIGNOFF PASS, 29 passed; the figures of pda_top_signoff_9 (estimates)"
pda_top_1g1_signoff_2,2026-12-27,49133ec,top,sign-off,-83.2,-3472,8.62,0,0,4280.4,"signoff run signoff/pda_top_1g1.toml --record -j 8 inside make -j2 signoff on build r10: SIGNOFF OPEN, 28 passed, slack open on its listed setup miss at 909 ps (-83.2 ps SS, 86 of 15,060 endpoints, estimate); port skew 27.2 ps SS, IR 0.97% at 269.3 mW, 401 DRC windows clean"
pda_tile_1g1_signoff_3,2026-12-27,49133ec,tile,sign-off,99.0,0,8.2,0,0,4557.9,"signoff run signoff/pda_tile_1g1.toml --record -j 8 inside make -j2 signoff on build r11: SIGNOFF PASS, 27 passed; the figures of pda_tile_1g1_signoff_2"
make_signoff_49133ec,2026-12-27,49133ec,both,sign-off,,,,,,,"make -j2 signoff NUM_CORES=8 on the build of 49133ec (every stage's inputs unchanged), 00:33 to 02:29: the four runs above, then make formal (3 proved), four-state (both PASS), sim-scan-tile (PASS; gap run fails as it should), sim-scan-top (PASS, 35 chains), clock-report, flat-timing (FLAT 1.0 GHz PASS +14.7/+0.5 ps, FLAT 1.1 GHz FAIL -76.3 ps SS on 82 endpoints, listed), final-checks (PASS), check-handoff (20 ok, 0 FAIL); make exits 2 on flat timing alone"
pda_tile_release_2,2026-12-27,49133ec,tile,sign-off,190.0,0,8.2,0,0,4557.9,"make release-config-pda_tile (signoff run --release -j 7) on build r11: SIGNOFF PASS, 28 passed"
pda_tile_1g1_release_1,2026-12-27,49133ec,tile,sign-off,99.0,0,8.2,0,0,4557.9,"make release-config-pda_tile_1g1 (signoff run --release -j 7) on build r11: SIGNOFF PASS, 28 passed"
pda_top_release_2,2026-12-27,49133ec,top,sign-off,7.80,0,8.62,0,0,4280.4,"make release-config-pda_top (signoff run --release -j 7) on build r10, 02:35 to 03:58 beside the tile's two: SIGNOFF PASS, 30 passed (estimates); not run on pda_top_1g1, whose setup item is open"
ci_da85b0c,2026-12-27,da85b0c,both,ci,,,,,,,"bash .ci/run in a fresh clone with an empty HOME on an otherwise idle machine: 15 passed, 0 failed, 1,123 s (18 min 43 s); longest steps the top benches with coverage and mutants (1,037 and 1,042 s)"
