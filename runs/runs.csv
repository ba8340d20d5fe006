run,level,stage,corner,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct,note
tile-place-01,oitc_tile,placed,SS ideal clock,-330.1,-132298.1,,,,2507,,0.0,"first tile RTL; abc_speed; table register merged into its ROM read port; no repair_timing"
tile-place-01-repair-lr,oitc_tile,placed,SS ideal clock,-234.9,-108535.8,,,,2532,,0.0,"trial on tile-place-01: repair_timing with LVT and RVT only"
tile-place-01-repair-slvt,oitc_tile,placed,SS ideal clock,-51.7,-1146.9,,,,2545,17584,14.8,"trial on tile-place-01: repair_timing with SLVT allowed"
tile-place-02,oitc_tile,placed,SS ideal clock,-210.5,-13140.7,,,,2372,,0.0,"synth -nordff; newer RTL; no repair_timing"
tile-place-03,oitc_tile,placed,SS ideal clock,-0.6,-1.1,,,,2354,15545,6.5,"repair_timing with SLVT in the place stage"
tile-place-05,oitc_tile,placed,SS ideal clock,-65.4,-1498.1,,,,2608,17996,7.4,"RTL with oitc_merge_tail; abc_speed"
tile-place-05-rdff,oitc_tile,placed,SS ideal clock,-123.2,-3392.1,,,,2671,,,"as tile-place-05 without -nordff (A/B)"
tile-place-06,oitc_tile,placed,SS ideal clock,0.0,0.0,,,,2878,21549,1.8,"as tile-place-05 with abc_area.script"
tile-place-07,oitc_tile,placed,SS ideal clock,0.1,0.0,7.5,,,2493,17940,0.2,"RTL of 21:10; abc_area.script; repair_timing with SLVT"
tile-place-08,oitc_tile,placed,SS ideal clock,2.9,0.0,7.7,,,2423,17031,0.0,"RTL of 21:35"
tile-place-09,oitc_tile,placed,SS ideal clock,0.1,0.0,11.6,,,2457,17398,0.1,"RTL of 21:41; the figures of the record oitc_tile_placement.rst"
top-place-dev-01,oitc_top,global placement,SS ideal clock,,,,,,,,,"assumed 60 um tile abstract; 25 um control region; soft blockages in the strips; GPL-0305, diverged"
top-place-01,oitc_top,global placement,SS ideal clock,,,,,,,,,"tile views of 51.84 um; 42 um control region; partial blockages of 30% in the strips; DPL-0036 on 202 cells"
top-place-02,oitc_top,placed,SS ideal clock,-235.1,-1149.4,20.2,,,5594,32705,0.0,"no blockages; synthesis merged the ten reset synchronizers; func mode; record oitc_top_placement.rst"
top-place-02-keep,oitc_top,placed,SS ideal clock,24.5,0.0,16.3,,,5598,32769,0.0,"as top-place-02 with the reset synchronizers kept apart in a copy of the RTL and placed by their tiles; func mode"
tile-place-10,oitc_tile,placed,SS ideal clock,2.0,0.0,,,,2517,17827,0.0,"final RTL of commit 5d56f15; 59.9% utilization with taps; make tile-place"
top-place-03,oitc_top,placed,SS ideal clock,23.5,0.0,17.2,,,5608,32891,0.0,"committed RTL with the reset synchronizers kept apart (commit 8e67eae); func mode; make top-place top-timing"
top-cts-01,oitc_top,clock tree,SS+FF placement RC,,,,,,,,0.0,"trunk and tuned taps, gates and macro drivers; setup and hold repaired together: 6330 hold buffers, DPL-0036 on 292 cells; record oitc_top_clock_tree.rst"
top-cts-02,oitc_top,clock tree,SS+FF placement RC,,,,,,,,0.0,"tuned on the mean of both corners: 9592 hold buffers, RSZ-0060"
top-cts-03,oitc_top,clock tree,SS+FF placement RC,-107.4,-169.7,-91.4,,,,43496,0.0,"tuned at SS; setup, hold, setup; banks 61.9 to 71.6 ps ahead at SS, 38.6 to 44.6 at FF; placed tile views with an ideal clock"
tile-cts-01,oitc_tile,clock tree,SS setup / FF hold; placement parasitics,-14.1,-63.7,5.7,,,2890,21977,0.2,"make tile-cts; tree through the 11 clock gates; 3316 hold buffers at a 10 ps hold margin; record oitc_tile_clock_tree.rst"
tile-cts-01-margin5,oitc_tile,clock tree,SS setup / FF hold; placement parasitics,-8.7,,3.3,,,2831,,,"trial: as tile-cts-01 with a 5 ps hold margin; 2516 hold buffers"
tile-grt-00,oitc_tile,global route,,,,,198,,,,,"adjustments 0.5 M2 0.3 M3 0.25 above; GRT-0116, overflow at the west edge by the bank port"
tile-grt-01,oitc_tile,global route,SS setup / FF hold; global-route parasitics,-18.8,-455.9,4.5,0,,2899,,,"trial: adjustments 0.35 M2 0.2 M3 0.15 above; repair to 0 ps"
tile-grt-01-adj,oitc_tile,global route,SS setup / FF hold; global-route parasitics,-26.4,-1589.6,7.0,0,,2899,,,"trial: adjustments 0.25 M2 0.1 above; repair to 0 ps"
tile-grt-02,oitc_tile,global route,SS setup / FF hold; global-route parasitics,5.0,0.0,6.1,0,,2902,22122,1.4,"make tile-grt; adjustments of tile-grt-01; repair to 20 ps setup margin"
tile-route-01,oitc_tile,detailed route,,,,,,1,,,,"64 iterations allowed; one marker from the 11th iteration on; stopped in the 41st"
tile-route-02,oitc_tile,final,SS setup / FF hold; extracted,-1.9,-1.9,4.8,,3,2902,22122,1.4,"make tile-gds tile-views; 12 iterations; views delivered from this run; record oitc_tile_routing.rst"
tile-signoff-01,oitc_tile,sign-off,func and shift; SS TT FF; extracted,-1.9,-1.9,4.8,,3,2876,22122,1.4,"signoff run on tile-route-02: misses slack routing lvs drc and record; IR 0.41%; 6.97 mW; record oitc_tile_signoff.rst"
tile-eco-01,oitc_tile,eco,SS setup / FF hold; extracted,,,,,,,,,"trial on tile-route-02 keeping unchanged wires: DRT checkConnectivity break on frag_depth[20], then a crash"
tile-eco-02,oitc_tile,eco,SS setup / FF hold; extracted,2.6,0.0,3.6,,0,2902,22124,1.6,"make tile-gds tile-views; 33 VT swaps, 2 buffers; every signal net routed again; final database and views; record oitc_tile_eco.rst"
tile-signoff-02,oitc_tile,sign-off,func and shift; SS TT FF; extracted,2.6,0.0,3.6,,0,2876,22124,1.6,"signoff run --record on tile-eco-02: every check passes; fails only on pending rows of passing checks and on record (written); IR 0.41%; 6.98 mW"
tile-signoff-03,oitc_tile,sign-off,func and shift; SS TT FF; extracted,2.6,0.0,3.6,,0,2876,22124,1.6,"whole signoff run on tile-eco-02 after the passing pending rows were removed: SIGNOFF PASS, 27 passed"
top-grt-01,oitc_top,global route,SS+FF global-route RC,-142.5,-2221.3,-82.5,554,,,,0.0,"top-cts-03 with -allow_congestion, M4 0.05 and M6 0.0; no timing repair at global route; record oitc_top_routing.rst"
top-route-01,oitc_top,detailed route (stopped),,,,,,17020,,,0.0,"first pass of the detailed router, 34 min; stopped in the second pass for the report deadline; no database written"
tile-signoff-04,oitc_tile,sign-off,func and shift; SS TT FF; extracted,2.6,0.0,3.6,,0,2876,22124,1.6,"whole run on the databases of tile-eco-02 with the RTL of commit 8d51460 (top modules changed only); SIGNOFF PASS oitc_tile"
top-route-02,oitc_top,detailed route (stopped),,,,,,17020,,,0.0,"top-grt-01 with the router bounded to two passes; 17020 markers after the first, 14028 at a fifth of the second after 8 min; stopped, no database kept"
top-place-04,oitc_top,placed,SS ideal clock,,,,,,,,0.0,"RTL of commit 8d51460 on the routed tile's views; flush port under the control region; the top's chains ordered by clock gate; 42 um control region"
top-cts-04,oitc_top,clock tree,SS+FF placement RC,-92.7,-19179.0,-4.8,,,,,0.0,"top-place-04; tile latency 218.0 ps at SS and 130.8 ps at FF from the routed views; 312 hold endpoints, 449 hold buffers; flush_ready to the flush output register"
top-grt-02,oitc_top,global route,SS+FF global-route RC,-122.8,-27760.0,-71.9,7304,,,,0.0,"top-cts-04; the routed tile's abstract leaves a tile only its M6 bands; about 2,000 control cells in the strips beside group 0; not routed further"
top-place-05,oitc_top,placed,SS ideal clock,0.3,0.0,,,,,30148,0.0,"as top-place-04 with a 62 um control region; die 1157.76 x 96.12 um"
top-cts-05,oitc_top,clock tree,SS+FF placement RC,-16.2,-1518.3,-1.9,,,,,0.0,"top-place-05; 125 delay buffers; 1370 hold endpoints, 347 hold buffers; mean arrival 570.4 ps SS, 382.2 ps FF; banks 50.9 to 76.4 ps ahead at SS, 30.9 to 44.2 at FF"
top-grt-03,oitc_top,global route,SS+FF global-route RC,-70.0,-16680.0,-52.3,448,,,,0.0,"top-cts-05; repair_design only; overflow spread over the tiles' chain buses"
top-route-03,oitc_top,detailed route,,,,,,31,,,0.0,"top-grt-03; 40 passes in 1 h 18 min at 8 threads, peak 25 GB; 20137 markers after the first pass; 31 left, M6 shorts of chain bus wires with the tiles' VDD pins between the bands"
top-eco-01,oitc_top,ECO (stopped),SS+FF extracted,-65.9,-41139.8,-38.2,,,,,0.0,"top-route-03 on its own extraction; repair_timing crashed in buffer removal (signal 11 in Resizer::stitchTrees)"
top-eco-02,oitc_top,ECO (stopped),SS+FF extracted,-65.9,-41139.8,-38.2,,,,,0.0,"as top-eco-01 without buffer removal; RSZ-0074 in rebuffering, a net whose global route misses a pin"
top-eco-03,oitc_top,ECO (stopped),SS+FF extracted,-62.0,-11666.7,-13.2,,,,,0.0,"sizing, threshold and pin swaps only, then hold: setup -65.9 to -62.0 ps, hold -38.2 to -13.2 ps; its detailed route stood at 470704 markers at a fifth of its first pass and was stopped; no database kept"
top-signoff-01,oitc_top,sign-off,SS/TT/FF extracted,-52.3,-5102.0,-38.2,,33,5232,31940,0.0,"whole run on top-route-03 and the routed tile, --record; SIGNOFF FAIL; open: structure, slack, clocks, electrical, routing, lvs; 179.4 mW; IR 1.10% VDD, 0.89% VSS; record oitc_top_signoff.rst"
own-flat-routed-01,oitc_top,flat timing,SS/FF sign-off SPEF,-58.0,-9955.9,-48.3,,,,,,"make flat-timing on top-signoff-01 and tile-signoff-03, every mode; hold -38.2 ps at FF in func; record own_checks_timing_ir.rst"
top-cts-06,oitc_top,clock tree,SS+FF placement RC,-16.2,-1518.3,-1.9,,,,,0.0,"top-place-05 with the bank lead tuned at FF (CTS_BANK_CORNER = fast); banks 62.0 to 65.7 ps ahead at FF, 109.6 to 113.8 at SS; 1344 hold endpoints, 309 hold buffers; scratch build, not routed"
tile-rebuild-01,oitc_tile,rebuilt to GDS,SS setup / FF hold; extracted,2.6,0.0,3.6,,0,2876,22124,1.6,"make tile-views tile-gds from an empty build folder on the flow of commit 9fea67a; 12 router passes to 3 markers, ECO route to 0; final report equal to tile-eco-02"
tile-signoff-05,oitc_tile,sign-off,func and shift; SS TT FF; extracted,2.6,0.0,3.6,,0,2876,22124,1.6,"whole run on tile-rebuild-01, -j 4 --record; SIGNOFF PASS oitc_tile; every recorded figure equal to tile-signoff-04"
top-place-06,oitc_top,placed,SS ideal clock,0.3,0.0,,,,,30148,0.0,"make top-final from an empty build folder on the routed tile's views of tile-rebuild-01; same as top-place-05"
top-cts-07,oitc_top,clock tree,SS+FF placement RC,0.4,0.0,5.7,,,,,0.0,"scratch build on the placed tile's views: late flush registers, far sinks buffered, 10 ps hold margin, shift-mode hold and removal after the tree; every mode met at both corners in separate sessions; worst clock pin slew 56 ps at SS"
top-cts-08,oitc_top,clock tree,SS+FF placement RC,2.5,0.0,4.4,,,,,0.0,"top-place-06 with the flow of commit 5aec622; 129 far-sink buffers; 1005 hold buffers"
top-grt-04,oitc_top,global route,SS+FF global-route RC,-46.6,-7012.6,-50.5,520,,,,0.0,"top-cts-08; every setup miss a flow-only bound from test_mode or rst_n; hold -50.5 ps between a group's threshold registers, one behind a far-sink buffer 160 ps later; route stopped in its first pass"
top-cts-09,oitc_top,clock tree,SS+FF placement RC,3.2,0.0,4.4,,,,,0.0,"top-place-06 with the flow of commit b986628; 76 far sinks moved to a nearer tap leaf, 108 buffered; 1019 hold buffers; shift removal -28.7 to +2.2 ps with 4 buffers; banks 62.0 to 65.7 ps ahead at FF"
top-grt-05,oitc_top,global route,SS+FF global-route RC,-88.1,,-42.1,708,,,,0.0,"top-cts-09; every setup miss a flow-only bound from test_mode or rst_n, flush_ready +2.9 ps; hold -42.1 ps on one path, -17.8 ps next"
top-route-04,oitc_top,detailed route,,,,,,0,,,0.0,"top-grt-05; 5 passes in 2 h 23 min at 8 threads, peak 24.4 GB: 19602, 3516, 2443, 106, 0 markers; 681552 um of wire, 532641 vias; final database straight from the route, no ECO"
top-signoff-02,oitc_top,sign-off,SS/TT/FF extracted,-21.6,-705.7,-28.8,,0,,,0.0,"whole run on top-route-04 and tile-rebuild-01, -j 8 --record, read before its DRC deck ended (stopped with the session, no verdict, nothing recorded); open: slack, clocks (14 pins 67.1 ps at TT, 2 port registers 50.5 ps from the mean), electrical (5 pins, 343.9 ps); routing and LVS pass; record oitc_top_signoff.rst"
top-eco-04,oitc_top,ECO,SS+FF extracted,2.6,0.0,8.0,,0,,,0.0,"top-route-04 with the flow of commit b0cce56: func session on sign-off's func SDC (2 clock leaf drivers up, 5 clock sink buffers, 13 slew buffers, 74 resized, 334 hold buffers; setup -21.8 to +2.6 ps, hold -28.8 to +8.0 ps on the route's extraction), shift session 117 hold buffers (removal -15.9 to +12.0 ps), then every signal net routed again: 32 passes in 2 h 36 min at 12 threads, peak 26.3 GB, 0 markers; 681602 um, 533680 vias"
top-signoff-03,oitc_top,sign-off,SS/TT/FF extracted,-41.2,-4612.0,-12.2,,0,,,0.0,"whole run on top-eco-04 and tile-rebuild-01, -j 8 --record, 55 min: SIGNOFF FAIL (26 passed; electrical failed only on its stale pending row; open slack and clocks); setup lost to a shift-session hold buffer on flush_ready; hold 1 endpoint; clocks: 1 port register 50.0 ps from the mean; DRC passes on 232 windows; record oitc_top_signoff.rst"
own-flat-routed-02,oitc_top,flat timing,SS/FF sign-off SPEF,-25.3,-1152.9,-28.8,,,,,,"make flat-timing FLAT_OUT=build/flat/route04 on top-signoff-02 and tile-signoff-05, every mode; into the tiles -23.8 ps hold at FF; record own_checks_timing_ir.rst"
own-flat-routed-03,oitc_top,flat timing,SS/FF sign-off SPEF,-45.3,-5758.2,-12.2,,,,,,"make flat-timing on top-signoff-03 and tile-signoff-05, every mode; into the tiles -4.7 ps hold at FF and -7.7 ps setup at SS; record own_checks_timing_ir.rst"
tile-place-11,oitc_tile,placed,SS ideal clock,1.4,0.0,,,,2533,,,"outline from the cell area at 58% and 1.4:1: 57.024 x 78.840 um; bank pins in the facing macro's order; chains by clock gate; record oitc_tile_placement.rst"
tile-cts-02,oitc_tile,clock tree,SS+FF placement RC,-11.4,-37.7,5.1,,,,,,"flow/oitc_tile/cts.tcl, first run: gates at their registers' centre, root and feed at the clock pin, gates tuned to the free mean; feed left unbuffered; 2,090 hold buffers"
tile-grt-03,oitc_tile,global route,SS+FF global-route RC,11.9,0.0,-28.0,0,,2838,,,"tile-cts-02: bank 0's read gate 58 ps late at FF through the unbuffered feed; not routed; record oitc_tile_clock_tree.rst"
tile-cts-03,oitc_tile,clock tree,SS+FF placement RC,-7.0,-38.7,9.5,,,2826,,,"feed built by the tree builder, tree held firm; branch means within 15.6 ps at SS and 9.1 ps at FF; 2,155 hold buffers"
tile-grt-04,oitc_tile,global route (stopped),SS+FF global-route RC,,,,,,,,,"tile-cts-03 with M2 0.35 and M4 0.15: the repaired route stopped on congestion (GRT-0232), 104 horizontal edges over by 1 or 2 at the west edge"
tile-grt-05,oitc_tile,global route,SS+FF global-route RC,-4.3,-4.3,9.9,0,,2840,,,"tile-cts-03 with M2 0.3 and M4 0.1; 2,233 hold buffers, nine in ten on input ports; route started and stopped for the straps (tile-route-03)"
tile-ir-before-01,oitc_tile,IR map,TT placement RC,,,,,,,,,"scripts/tile_ir_map.py on tile-cts-03, plain grid: 8.34 mV VDD and 9.05 mV VSS at 1.25 times the virus window's 13.62 mW, in the reserved bands; record oitc_tile_ir.rst"
tile-cts-04,oitc_tile,clock tree,SS+FF placement RC,-11.1,-89.7,9.6,,,2827,,,"tile-cts-03 with four sites clear beside each clock buffer; branch means within 17.2 ps at SS and 9.9 ps at FF; 2,166 hold buffers"
tile-ir-before,oitc_tile,IR map,TT placement RC,,,,,,,,,"tile-cts-04, plain grid: 8.09 mV VDD, 9.01 mV VSS at 1.25 times 13.64 mW"
tile-ir-pitch,oitc_tile,IR map,TT placement RC,,,,,,,,,"tile-cts-04 with M5 straps of 0.12 um at 2.7 um: 4.45 mV VDD, 4.99 mV VSS"
tile-ir-after,oitc_tile,IR map,TT placement RC,,,,,,,,,"tile-cts-04 with the straps stage, M5 of 0.216 um at 2.7 um: 2.67 mV VDD, 3.20 mV VSS"
tile-grt-06,oitc_tile,global route (stopped),,,,,85,,,,,"tile-ir-after's database with M2 0.3 and M4 0.1: the first route overflowed on 85 edges (GRT-0116)"
tile-grt-07,oitc_tile,global route (stopped),SS+FF global-route RC,-49.9,,3.2,,,,,,"M2 0.2, M3 0.15, M4 0.05, M5 and M6 0.1: the first route clean, the repaired route stopped on congestion (GRT-0232)"
tile-grt-08,oitc_tile,global route,SS+FF global-route RC,14.9,0.0,10.0,0,,2840,,,"tile-grt-07 with -allow_congestion for the repaired route; 2,211 hold buffers, 2,024 on input ports, 103 on scan paths"
top-scratch-01,oitc_top,clock tree,SS+FF placement RC,-48.8,,3.6,,,,,0.0,"scratch build on tile-place-11's placed views (no tile latency): die 1185.408 x 96.120 um, tile at y 8.640 um, jogs up to 3.456 um; every group's synchronizer within 7 ps of its group mean; flush output register 35 ps late; hold repair left flush_ready and its buffer's net alone; a hand-built enable tree for flush_ready was slower (-71.5 ps) than placement's (-20.0 ps) and was dropped"
tile-route-04,oitc_tile,detailed route (stopped),,,,,,6171,,,,"tile-grt-08: 14343, 7793, 8026, 6171 markers in four passes of about 20 min at 4 threads; about 5,800 of the second pass's markers in the south-west corner, x 5-15 um, y 0-20 um, at 72% cell density; stopped; record oitc_tile_routing.rst"
tile-ir-width,oitc_tile,IR map,TT placement RC,,,,,,,,,"tile-cts-04 with M5 straps of 0.216 um at 5.4 um: 5.13 mV VDD, 5.72 mV VSS, over the 5.25 mV share"
tile-cts-05,oitc_tile,clock tree,SS+FF placement RC,2.5,0.0,9.6,,,,,,"tile-cts-04's tree with the read data's earliest arrival at 60 ps; 338 hold buffers at the tree; 8 threads"
tile-grt-09,oitc_tile,global route,SS+FF global-route RC,1.4,0.0,10.0,0,,2706,,,"tile-cts-05 on the straps stage; first route without overflow; 381 hold buffers, 224 behind input ports, 1 on the read data; 64% utilization"
tile-ir-before-02,oitc_tile,IR map,TT placement RC,,,,,,,,,"scripts/tile_ir_map.py on tile-cts-05's 9_cts.odb, plain grid: 8.09 mV VDD, 9.01 mV VSS at 1.25 times 12.92 mW"
tile-ir-after-02,oitc_tile,IR map,TT placement RC,,,,,,,,,"same netlist on the straps stage's 9_straps.odb, M5 of 0.216 um at 2.7 um: 2.67 mV VDD, 3.19 mV VSS"
tile-route-05,oitc_tile,detailed route,,,,,,0,,,,"tile-grt-09: 6548, 1174, 1038, 61, 8, 8, 0 markers in 45 min at 8 threads; 117,920 um of wire; extracted -11.3 ps setup on 60 endpoints, +7.0 ps hold"
tile-eco-04,oitc_tile,ECO,SS+FF extracted,4.2,0.0,7.3,,0,,,,"tile-route-05: 15 cells resized (13 Vt swaps), 3 pin swaps, no buffer (RSZ-0074 on rebuffering in tile-eco-03); every net routed again on its guides, 43 min at 8 threads, 0 markers"
tile-signoff-06,oitc_tile,sign-off,SS/TT/FF extracted,4.2,0.0,7.5,,0,2681,19369,,"whole run on tile-eco-04, -j 4 --record, 20 min: SIGNOFF PASS oitc_tile (28 passed); 64.3% utilization, IR 1.67 mV, 13.77 mW in the virus window; record oitc_tile_signoff.rst"
top-cts-10,oitc_top,clock tree,SS placement RC (func),-35.9,-1266.8,15.2,,,,,0.0,"scratch on the routed tile's views before its ECO: 21 late flush registers on group 0's tap; -1.1 ps once every late register hung on its buffer; taps 0 and 7 at 672 ps after the last legalization; banks 65.2 to 76.3 ps ahead at FF, 118.7 to 137.8 at SS"
top-cts-11,oitc_top,clock tree,SS placement RC (func),-37.1,-870.2,12.5,,,,,0.0,"top-cts-10 with the flush FIFO's read side anchored at flush_ready: four hold buffers on the port's cone; anchors taken out; banks 54.7 to 71.9 ps ahead at FF"
top-cts-12,oitc_top,clock tree (stopped),,,,,,,,,0.0,"signed-off tile's views, each tuning round legalized first: FIFO slot gates swung by one delay buffer each round, the bank phase never ran in 16 rounds; stopped"
top-cts-13,oitc_top,clock tree,SS+FF placement RC,,,,,,,,0.0,"top-cts-12 with six rounds at most a phase: taps 606.6 to 621.7 ps at SS, late registers 647.0 ps, banks 62.1 to 71.5 ps ahead at FF and 109.0 to 127.6 ps at SS; 1122 hold buffers"
top-grt-06,oitc_top,global route,SS/FF placement RC (func),-4.8,-5.3,-0.7,1500,,86514,,0.0,"top-cts-13; flush_last from flush_ready -4.8 ps, output_valid hold -0.7 ps; tile inputs +6.3 ps hold on the views; overflow 373 M2, 294 M4, 384 M6, 372 M7; not routed"
top-cts-14,oitc_top,clock tree,SS+FF placement RC,,,,,,,,0.0,"top-cts-13 with the tiles' hold constraints scaled by 1.14 during hold repair; 1625 hold buffers"
top-grt-07,oitc_top,global route,SS/FF placement RC (func),-4.8,-5.3,-0.7,1576,,86551,,0.0,"top-cts-14; tile inputs +12.2 ps hold at FF on the views (+6.3 in top-grt-06); flush and output_valid as top-grt-06; not routed"
tile-mutants-01,oitc_tile,mutants,,,,,,,,,,"signoff --only mutants with the bench's release check inside flush_stream: 29 of 30, control 20 of 20; survivor 107 caught, 15 cannot be seen at the ports (specification, Verification)"
top-grt-08,oitc_top,global route (scratch),SS/FF global-route RC (func),-115.0,,-122.9,0,,,,0.0,"top-grt-07's tree with 50 congestion iterations (M7 0.1 and 0.0): 0 overflow at iteration 20, 838941 um; FIFO slot clocks detoured (79.8 fF, leaf 149.5 ps at FF); not kept"
top-place-region,oitc_top,global placement (scratch),,,,,,,,,0.0,"u_flush bound to an inclusive region west of group 0: timing-driven placement diverged (overflow 0.23 to 0.84); without it 978650 um HPWL and 6244 other control cells pushed out of the region; not kept"
top-place-block,oitc_top,placement (scratch),,,,,,,,,0.0,"hard blockages over the strips of group 0's west bank and tile: DPL-0036 on 7 fragment-port input buffers under their pins on the north edge and one inverter; not kept"
top-route-05,oitc_top,detailed route (stopped),,,,,,978,,,0.0,"top-grt-07 with its 1576 overflow, 12 threads: 23782, 5877, 4768, 1681, 1250, 1009, 978 markers in 7 passes, 2 h 9 min; passes 5 to 7 used two to three threads; stopped as not converging, no database"
top-place-pinA,oitc_top,placement (scratch),SS ideal clock,1.8,0.0,,1785,,,,0.0,"flush pins end 20 um west of group 0's bank: 1395 cells (390 FIFO) still in group 0's west strips; overflow from the top's global route settings on the placed database (top-grt-07's placement: 1683)"
top-place-pinB,oitc_top,placement (scratch),SS ideal clock,4.3,0.0,,649,,,,0.0,"as top-place-pinA with the control region 80 um (die 1203.390 x 96.120 um): 889 cells (104 FIFO) in group 0's west strips; overflow as top-place-pinA"
top-place-ctl80,oitc_top,placement (scratch),SS ideal clock,1.1,0.0,,571,,,,0.0,"control region 80 um, flush port ending at group 0's bank as before: 917 cells (104 FIFO) in group 0's west strips; overflow from the top's global route settings on the placed database"
top-cts-15,oitc_top,clock tree (scratch),SS+FF placement RC,,,,,,,,0.0,"top-place-pinB at seven threads: mean clock arrival 595.3 ps at SS and 393.5 ps at FF; 2194 hold buffers (1625 in top-cts-14)"
top-grt-09,oitc_top,global route (scratch),SS/FF placement RC (func),-5.2,-5.2,-2.3,1288,,,,0.0,"top-cts-15: flush_valid -5.2 ps, flush_ready +9.2 ps, hold -2.3 ps at flush_data at FF; overflow 43 at x < 150 um (1155 in top-grt-07), the rest one or two tracks along the chain buses"
top-cts-16,oitc_top,clock tree (scratch),SS+FF placement RC,,,,,,,,0.0,"top-place-ctl80 at seven threads: mean clock arrival 599.5 ps at SS and 391.4 ps at FF; 1985 hold buffers"
top-grt-10,oitc_top,global route (scratch),SS/FF placement RC (func),-33.0,-33.0,-8.1,1257,,,,0.0,"top-cts-16: flush_valid -33.0 ps, flush_ready +45.2 ps (reference register 31.6 ps earlier than in top-grt-09), hold -8.1 ps (TNS -98.6 ps) at flush_data at FF; overflow 47 at x < 150 um"
top-cts-17,oitc_top,clock tree,SS+FF placement RC,,,,,,,,0.0,"the flow at twelve threads with the control region at 80 um and the flush port 20 um short of group 0's bank: as top-cts-15 (2194 hold buffers, mean clock arrival 595.3 ps at SS, 393.5 ps at FF)"
top-grt-11,oitc_top,global route,SS/FF placement RC (func),-5.2,-5.2,-2.3,1288,,86582,,0.0,"top-cts-17: as top-grt-09; flush_valid -5.2 ps, flush_ready +9.2 ps, hold -2.3 ps at flush_data at FF; overflow 43 at x < 150 um; not routed"
top-route-06a,oitc_top,detailed route (killed),,,,,,4441,,,0.0,"top-grt-11 at 12 threads: 22071 and 4441 markers in the first two passes, then killed by the kernel's out-of-memory handler at 26.7 GB, with a scratch route of the tile (tile-ecoroute-probe-01) beside it at 22 GB; started again as top-route-06"
top-route-06,oitc_top,detailed route,,,,,,19,86582,,0.0,"top-grt-11 (1288 overflow) at 12 threads: 22071, 4441, 3245, 732, 514, 355 markers in the first six passes, 83 at pass 12, between 19 and 73 from pass 13 to 40; 19 left (15 shorts, 4 spacing), all on chain bus nets at the tiles' edges and on M6 beside the reserved bands; 2 h 33 min, peak 26.8 GB; 709634 um of wire, 543638 vias"
tile-ecoroute-probe-01,oitc_tile,ECO route probe (stopped),,,,,,70,,,,"scratch, on tile-route-05's routed database: 41 buffers sized up and 20 inserted without the flow's placement padding, 185 changed nets routed, every other net kept without its guide, 3 threads: 326, 78, 70 markers, then stubborn-tile passes grew to 22 GB; stopped"
tile-ecoroute-probe-02,oitc_tile,ECO route probe (crashed),,,,,,61,,,,"as probe-01 with the nets whose guides come within 0.5 um of a changed cell routed too (2123 more nets): 4545, 385, 262, 63, 61, 61 markers (22 M1 and 36 M2 spacing; the probe had legalized without the flow's placement padding, which probe-03 shows was not the cause), then a crash (signal 11) in the stubborn-tile pass under a 15 GB memory limit"
top-eco-05,oitc_top,ECO (route stopped),SS+FF extracted,-9.6,-339.5,8.0,,,86734,,0.0,"top-route-06 with the flow of commit 0935b6f and the incremental route of this commit: func session before repair setup -71.3 ps, hold -70.4 ps on 5002 endpoints (TNS -183.0 ns, output FIFO slots behind the control tap); 1 clock driver up, 2 clock sink buffers, 8 slew buffers, 36 resized, 1 pin swap, 2072 hold buffers; setup -9.6 ps (flush output register, group 7 frag_valid), hold +8.0 ps; shift session on the resets only: -5.9 to +13.9 ps, 2 hold buffers, flush_ready left alone; route of 3618 changed and 11198 nearby nets: 575735 markers at half of its first pass, stopped; no final database"
tile-ecoroute-probe-03,oitc_tile,ECO route probe (stopped),,,,,,62,,,,"as probe-02 with the edit legalized as the top's ECO does (unchanged cells locked, the flow's placement padding): 61 cells changed, 122 changed nets and 2244 nearby nets routed, 3 threads: 4903, 461, 242, 85, 62, 62 markers (24 M1 and 36 M2 spacing, 2 M3), the same kind as probes 01 and 02, so the padding was not their cause; stopped in the stubborn-tile passes"
top-cts-18,oitc_top,clock tree,SS+FF placement RC,,,,,,,,0.0,"the flow of this commit at twelve threads on top-place-ctl80 (run in a scratch folder, then taken into the build): the trunk's 31 nets on a rule of twice the width and spacing; mean clock arrival 517.3 ps at SS and 317.4 ps at FF (595.3 and 393.5 in top-cts-17); 2208 hold buffers"
top-grt-12,oitc_top,global route,SS/FF placement RC (func),-11.0,-22.4,7.0,726,,86584,,0.0,"top-cts-18: overflow 726 (M2 104, M4 308, M6 40, M7 254; largest 6 on one M6 edge), 797496 um; func constraints with placement parasitics: setup -11.0 ps at SS (group 1 chain_data_in[11] scan input), flush_ready -5.1 ps (flush_pixel[7]), flush_valid +13.4 ps, hold +7.0 ps at FF; not routed"
tile-ecoroute-probe-04,oitc_tile,ECO route probe,,,,,,0,,,,"scratch, on the edit of probe-03 (61 cells changed; the repair session's incremental global route had already taken the wires off the 122 changed nets): every other net keeps its wires and its guide, 3 threads: 211, 77, 71, 3, 3, 0 markers in six passes (the first three route only the unwired nets), 52 min and 286 CPU minutes against 655 for the tile's full route; the earlier probes' stall came from taking the kept nets' guides off"
top-route-07,oitc_top,detailed route (stopped),,,,,,209,,,,"top-grt-12 at 12 threads, flow of commit 9d72067: 26263, 5290, 4185, 1180, 731, 583, 533, 503, 459, 337, 282, 254, 209 markers in thirteen passes (3 h 13 min, peak 27.3 GB); Rect Only markers 1444 in the first pass, then 174 to 159 from the seventh to the thirteenth (129 on M5, 18 on M4 at the last), from the trunk's wires at twice the width; stopped as not converging, no database"
top-cts-19,oitc_top,clock tree,SS+FF placement RC,,,,,,,,0.0,"the flow of commit 6146098 at twelve threads on top-place-ctl80: the trunk spaced at twice the default and at the default width; the tree's estimate does not see spacing, so the tree is top-cts-17's (mean clock arrival 595.3 ps at SS and 393.5 at FF, 2194 hold buffers); the tree's shift session with the open-gate Liberty: -40.3 ps before, 4 hold buffers, +5.7 ps, six FIFO slot inputs among its ten worst at FF"
top-grt-13,oitc_top,global route,SS/FF placement RC (func),-5.2,-5.2,-2.3,525,,,,0.0,"top-cts-19: overflow 525 (M2 102, M4 116, M6 36, M7 258; largest 2 on one edge), 798628 um; func constraints with placement parasitics: setup -5.2 ps at SS (flush_valid), flush_ready's worst +9.2 ps (FIFO count), hold -2.3 ps at FF (flush_data[247]); port registers within 31.1 ps of the mean at SS; shift mode with the open-gate Liberty: 7755 core_clk registers clocked (1099 with the kit's), mean arrival 597.8/394.8 ps as in func, hold +5.1 ps"
eco-shift-probe-01,oitc_top,ECO repair sessions (scratch),SS/FF extracted (func; shift),-9.6,-13.4,8.0,,,,,,"scratch, the top's ECO repair sessions of commit 9fcda2e and later on top-route-06's routed database (the same tree as top-cts-19) at 3 threads, no route: func before -71.3 ps setup and -70.4 ps hold as in top-eco-05; setup repair with 43 ps at the tiles' clock pins -25.6 ps, -9.6 ps once taken off; hold +8.0 ps; 2111 new or resized cells. Shift session with the open-gate Liberty: worst hold before repair -1.4 ps at FF on a BIST address register's scan input (group[0].bank[0] mbist_addr[5]), no flop data input among the twenty worst (top-eco-05 had twenty flush-register data inputs at -1.7 to -5.9 ps); narrowed to the resets it would leave that scan input; with scan inputs included at the 12 ps margin 420 hold buffers, at 8 ps 6 buffers and +8.0 ps; 3625 changed nets for the ECO route"
top-route-08,oitc_top,detailed route,,,,,,4,,,,"top-grt-13 at 12 threads, flow of commit 6146098: 23761, 4260, 3207, 637, 403, 220, 154, 119, 112, 108, 92, 48, 34, 34 markers in the first fourteen passes, between 4 and 16 from pass 15 to 40; no Rect Only marker in any pass; 4 left (two shorts of group 2's chain_east[209] with VDD on M6, two spacing on M2 and M4 between a chain_east net and a tile's outline, groups 5 and 6); 2 h 47 min, peak 26.6 GB; 713576 um of wire, 543398 vias"
top-eco-06,oitc_top,ECO (stopped),SS/FF extracted (func; shift),9.9,0.0,8.1,,,,,,"top-route-08's database, flow of commit 6ce01b1 at 12 threads: func before -0.0 ps setup (flush_data[73]) and -25.0 ps hold; with 43 ps at the tiles' clock pins setup +9.9 ps after sizing 15 cells; 437 hold buffers, +8.1 ps; shift session 2 buffers; 465 cells new, resized or moved, 916 of 43781 signal nets changed. The incremental route counted 1611652 markers seven tenths through its first pass and was stopped: the repair session had extracted and then written its database, and the extractor re-encodes every wire and drops the router's patches, so all 42839 kept nets had changed shapes (DEF of _00001_ before and after)"
top-eco-07,oitc_top,ECO (failed),,,,,,,,,,"flow of commit d10c923 (extraction in a session of its own): the same repairs; incremental route of the 916 changed nets: 1377 markers after the first pass, 271 after the second (about 26 min each), then DRT-1231 twelve seconds into the third on the scan enable pin of group[4].u_bank_stage.threshold_out[7] (net6411 kept its wire; the cell's data input net was changed); a standalone pin_access gives that pin an access point"
top-eco-08,oitc_top,ECO (failed),,,,,,,,,,"flow of commit fe5ddcd: the same repairs; the 1550 other nets of the changed nets' cells routed again too (2466 nets); 5618 markers after the first pass, 605 at the start of the third, then DRT-1231 a quarter through it on response_toggle's data input (its net had kept its wire); the retry re-read the design and was stopped"
top-eco-09,oitc_top,ECO route (every net),,,,,,8,86616,,,"flow of commit 89fbce5 (ROUTE_ECO_ALL = 1) on the repair sessions' database of top-eco-06 to 08: every signal net routed again on its guide at 12 threads, 23723, 4300, 3049, 587, 356 markers in the first five passes, 8 after forty; 2 h 54 min, peak 26.7 GB; 714135 um, 545658 vias; the 8 markers are on four chain_east nets at tiles' outlines (5 shorts, 3 spacing; group 2's chain_east[209] has five of them), the class of top-route-08's 4. The session then failed after writing its database: the script had been edited while it ran and OpenROAD read on into the new text (Empty command name); the database was checked (43755 nets wired, none unwired) and kept"
top-final-09,oitc_top,final database,SS/FF extracted (flow constraints),-60.3,-6106.1,-2.0,,8,86616,,,"final stage of the flow of commit efdf5f3 on top-eco-09's database: final report with the flow's constraints: worst -60.3 ps in the path-delay group (rst_n's max_delay bound through the resets' test bypass, which sign-off's modes do not time, top-eco-03); core_clk setup -23.6 ps at SS on flush_ready to the output FIFO's read pointer and the flush output register (u_flush.u_fifo.read_pointer[6] at -22.5 ps runs through hold10361, a 74.9 ps BUFx2 that the ECO's hold repair put after the AO32 of the read enable); hold -2.0 ps at FF; mean clock arrival 574.7 ps at SS, 387.4 ps at FF; no sign-off run"
top-signoff-04,oitc_top,sign-off,SS/TT/FF extracted,-33.1,-607.6,2.1,,8,,,0.0,"whole run on top-final-09 with tile-signoff-06's views, -j 4, 94 min: SIGNOFF FAIL (25 passed; failed routing, lvs, clocks, record; open slack): setup -33.1 ps at SS in func and mbist on 42 endpoints, all flush_ready through hold10361; hold +2.1 ps at FF; clocks: every port register within 36.7 ps of the mean at SS, 33.0 at TT, 36.4 at FF, slew 57.5 ps at TT, failed only on its pending row (removed); 8 router markers and one LVS short on group 2's chain_east[209]; IR VDD 1.35%, VSS 1.10%; power 233.8 mW at TT; DRC passes; figures not recorded"
own-flat-routed-04,oitc_top,flat timing,SS/FF sign-off SPEF,-56.2,-5132.6,2.1,,,,,,"make flat-timing on top-signoff-04 and tile-signoff-06, every mode, 21 min: hold passes in every mode at SS and FF (+2.5 ps into the tiles at FF); setup -56.2 ps at SS in func and mbist (flush_ready's class), -24.5 ps into the tiles from frag2_valid, frag6_valid and frag4_valid behind the top's hold buffers; record own_checks_timing_ir.rst"
own-scan-top-09,oitc_top,scan shift,four-state simulation,,,,,,,,,"make scan-shift on top-final-09's database with the tile's final one: SCAN PASS 37 chains of oitc_top (6 min 52 s)"
top-eco-10,oitc_top,ECO,SS/FF extracted (func; shift),9.9,0.0,6.7,,12,86615,,,"flow of commit e63355b on top-route-08: hold repair leaves flush_ready's fanout cone alone up to the nets into single registers (686 of 1040 nets dont_touch); 434 hold buffers; the session's own figures +9.9 ps setup at SS (43 ps at the tiles' clock pins) and +6.7 ps hold at FF; 911 nets changed; incremental route of 2984 nets (neighbours, 531 split-end nets, 3 marker nets of top-route-08), 40768 kept: 6415, 823, 528, 95, 75 markers in the first five passes, 12 after forty, no DRT-1231 stop, 1 h 58 min at 12 threads, peak 26.7 GB; 714272 um, 546845 vias; 11 markers on group 2's chain_east[209], 1 on group 5's chain_east[71]"
top-final-10,oitc_top,final database,SS/FF extracted (flow constraints),-51.1,-3628.3,-10.9,,12,86615,,,"final stage of the flow of commit e63355b on top-eco-10's database: the path-delay group -51.1 ps on rst_n's max_delay bound (not timed by sign-off's modes); core_clk setup met at SS, worst +16.0 ps on flush_valid; hold -10.9 ps at FF on flush_ready to u_flush.u_fifo.count[4] with the flow's constraints; mean clock arrival 576.8 ps at SS, 389.2 ps at FF"
own-scan-top-10,oitc_top,scan shift,four-state simulation,,,,,,,,,"make scan-shift on top-final-10's database with the tile's final one: SCAN PASS 37 chains of oitc_top (2063 cycles, 6 min 14 s)"
route-one-probe-01,oitc_top,detailed route probe (stopped),,,,,,,,,,"probe on top-eco-10's routed database at four threads: group 2's chain_east[209] unwired and routed alone, every other net kept; its guide (unchanged by an incremental global route after its sink pin was reconnected) runs on M4 from x = 404.1 to 466.3 um at y = 39.3 to 39.9 um, straight across the tile, which the tile's abstract obstructs on M1 to M6; the router's first pass was at 20% after 13 min and was stopped"
own-flat-routed-05,oitc_top,flat timing,SS/FF sign-off SPEF,-27.7,-3180.2,5.4,,,,,,"make flat-timing on top-signoff-05 and tile-signoff-06, every mode, 18 min: hold passes in every mode at SS and FF (+7.2 ps into the tiles at FF); setup -27.7 ps at SS in func and mbist, every miss into a tile from a fragment valid port (worst frag2_valid to group 2's u_frag_in.skid_rgba[20]); flush_ready's class passes flat; record own_checks_timing_ir.rst"
top-signoff-05,oitc_top,sign-off,SS/TT/FF extracted,2.6,0.0,5.0,,16,,,0.0,"whole run on top-final-10 with tile-signoff-06's views, -j 8, 48 min: SIGNOFF FAIL (24 passed; failed routing, drc, lvs, clocks, record, and slack only on its pending row, now removed): setup +2.6 ps at SS (flush_ready to flush_pixel[11]), hold +5.0 ps at FF; port registers within 35.1 ps of the mean at SS, 31.5 at TT, 37.1 at FF; clock-pin slew 61.2 ps at TT on 2 pins of u_flush.count; 16 router markers, one LVS short and 2 DRC markers (M6.AUX.3) on group 2's chain_east[209]; IR VDD 1.35%, VSS 1.11%; power 233.8 mW at TT; coverage 98.9% lines, 99.0% branches; mutants 28 of 30, 20 of 20"
guides-probe-01,oitc_top,global-route guide probe,,,,,,,,,,"probe on top-eco-10's routed database: the guides of 11 signal nets pass through a tile's obstruction, more than 1 um inside its outline (M2 to M5, or M6 outside the reserved bands): chain_east bits 193 to 212 of groups 1, 2, 3, 4 and 6 and one other net; only group 2's chain_east[209] was left off the bands by the detailed router"
guide-fix-probe-01,oitc_top,detailed route probe (stopped),,,,,,,,,,"probe on top-eco-10's routed database at eight threads: group 2's chain_east[209] unwired and given a hand-laid guide (M3 and the via stack in the channels, M6 in the lowest reserved band from x = 404.1 to 466.3 um at y = 30.2 to 31.4 um), every other net kept: 150 markers over the whole die after the router's first pass (43 min), 139 at half of the second after 21 min; stopped before the end, so whether the net routes clean in the band is not known"
clock-slew-probe-01,oitc_top,clock slew probe,SS/TT extracted,,,,,,,,,"probe on top-final-10: its sign-off SPEF and OpenROAD's own extraction of the database give the same clock-pin slews (u_flush.count[2] 63.8 ps at SS, 61.2 ps at TT; SS 1.04 times TT on this wire-set leaf); the ECO session of top-eco-10 had judged that pin at 53.1 ps at SS after its split, on the old wire; with a limit of 50 ps at SS the ECO on top-route-08 sizes up the same leaf's driver and gives it two sink buffers, and touches no other clock net"
eco-parasitics-probe-01,oitc_top,ECO parasitics probe,SS/FF,,,,,,,,,probe of the ECO's functional session on top-route-08 with estimate_parasitics -global_routing ahead of reading the routed extraction: the first insert_buffer stopped with EST-0104 (inconsistent parasitics state); the ECO's repairs time the nets that they change without wire parasitics (EST-0027); not fixed
guides-probe-02,oitc_top,"global-route guide rewrite, dry run",,,,,,,,,,"the ECO route's guide rewrite (commit d4562ce) run up to the router on top-eco-11's input: 11 nets with a guide through a tile's obstruction and 591 routed-again nets whose guide enters a tile's outline; 13 nets (the 11 chain bus nets, group 5's chain_east[71] and net9937) get a column at each pin and M6 in the lowest reserved band, no guide crosses a tile's obstruction afterwards; 24 s. A first version that also took nets with pins above or below a tile failed its own check on _00051_ (a column through the tile) and rewrote 59 nets, some inside one channel; it was narrowed to nets whose pins all lie in the channels"
fragwin-probe-01,oitc_top,port timing probe,SS/FF sign-off SPEF,11.7,,23.1,,,,,,"probe on top-final-10 with top-signoff-05's SPEF, the functional constraints and the tiles' views: frag2_valid into group 2's tile +11.7 ps of setup at SS and +23.1 ps of hold at FF (four hold buffers and the input buffer, 55.4 ps at FF, 126.3 ps at SS); flat timing gives the same path -27.7 ps; 19.8 ps of the difference is the flat check's later reference register and about 20 ps the tile's derates; the tiles' registers stand 32.8 ps (FF) and 35.3 ps (SS) after the port's reference register without derates, on branches that share only the root buffer; record own_checks_timing_ir.rst"
lead-probe-01,oitc_top,bank lead probe,SS/FF sign-off SPEF,,,,,,,,,"probe on top-final-10 with top-signoff-05's SPEF: the banks lead their tile's registers (tile clock pin plus the view's latency, less the bank's clock pin) by 46.5 to 64.3 ps at FF and 97.3 to 117.2 ps at SS; six groups under the specification's 60 ps at FF (62.1 to 71.5 ps after the tree on placement parasitics)"
top-eco-11,oitc_top,ECO,SS/FF extracted (func; shift),9.9,0.0,6.7,,0,86616,,,"flow of commit d4562ce on top-route-08: clock-pin slew limit 50 ps at SS (the long leaf of u_flush.count: driver to BUFx16f, two sink buffers); 433 hold buffers and 3 in shift; the session's own figures +9.9 ps setup at SS and +6.7 ps hold at FF; 912 nets changed; incremental route of 2,995 nets (13 of them given a guide in the lowest reserved M6 band: the 11 nets whose guide crossed a tile's obstruction, group 5's chain_east[71] and net9937), 40,758 kept: 6,376, 712, 433, 20 and 4 markers in the first passes, none after the ninth, 1 h 06 min at 12 threads (peak 27.9 GB); a first start with the band rule for the eleven alone was stopped 8 min in to add the second rule; record oitc_top_routing.rst"
top-final-11,oitc_top,final database,SS/FF extracted (flow constraints),-51.1,-3597.4,-11.0,,0,86616,,,"final stage on top-eco-11's database: the path-delay group -51.1 ps on rst_n's max_delay bound (not timed by sign-off's modes); hold -11.0 ps at FF on flush_ready to u_flush.u_fifo.count[4] with the flow's constraints (+5.0 ps at sign-off); GDS written; 713,550 um of wire, 546,138 vias"
own-scan-top-11,oitc_top,scan shift,four-state simulation,,,,,,,,,"make scan-shift on top-final-11's database with the tile's final one: SCAN PASS 37 chains of oitc_top (2063 cycles, 5 min 8 s)"
top-signoff-06,oitc_top,sign-off,SS/TT/FF extracted,3.1,0.0,5.0,,0,,,0.0,"whole run on top-final-11 with tile-signoff-06's views, -j 8, 40 min: SIGNOFF FAIL, every check item passed and routing, drc, lvs and clocks failed only on their pending rows, which had nothing left to cover (26 passed): setup +3.1 ps at SS (flush_ready to flush_pixel[11]), hold +5.0 ps at FF; clock-pin slew 42.9 ps at worst; port registers within 35.2 ps of the mean at SS, 31.6 at TT, 37.1 at FF; no router marker, no LVS short, no DRC marker in the judged rules on 242 of 1,210 windows; IR VDD 1.35%, VSS 1.11%; power 233.8 mW at TT; make ir-report on it: every tile instance at most 13.55 mV at 1.25 times, 7.45 mV inside 21 mV; record oitc_top_signoff.rst"
lead-probe-02,oitc_top,bank lead probe,SS/FF sign-off SPEF,,,,,,,,,lead-probe-01 and fragwin-probe-01 repeated on top-final-11 with top-signoff-06's SPEF: the banks lead their tile's registers by 46.5 to 64.4 ps at FF and 97.3 to 117.3 ps at SS (six groups under 60 ps at FF); frag2_valid into group 2's tile +11.6 ps setup at SS and +23.1 ps hold at FF on the views
own-flat-routed-06,oitc_top,flat timing,SS/FF sign-off SPEF,-27.7,-3190.2,5.2,,,,,,"make flat-timing SIGNOFF_TOP_OUT=build/signoff/oitc_top_signoff06 FLAT_OUT=build/flat/signoff11 on top-signoff-06 and tile-signoff-06, every mode, 23 min: hold passes in every mode at SS and FF (+5.2 ps, +6.5 ps into the tiles at FF); setup -27.7 ps at SS in func and mbist, every miss into a tile from a fragment valid port (worst frag2_valid to group 2's u_frag_in.skid_rgba[20]), unchanged from own-flat-routed-05; record own_checks_timing_ir.rst"
top-signoff-07,oitc_top,sign-off,SS/TT/FF extracted,3.1,0.0,5.0,,0,,,0.0,"whole run on top-final-11 (as top-signoff-06) after the routing, drc, lvs and clocks pending rows were removed, -j 8, 42 min: SIGNOFF PASS oitc_top (30 passed; not applicable frozen, antenna, rebuilt, faults); the same figures as top-signoff-06: setup +3.1 ps at SS, hold +5.0 ps at FF, clock-pin slew 42.9 ps, port registers within 37.1 ps of the mean, no router marker, no LVS short, no DRC marker in the judged rules on 242 of 1,210 windows, IR VDD 1.35% and VSS 1.11%, power 233.8 mW at TT"
