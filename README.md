# troyes-oitc

An order-independent-transparency fragment culler for a desktop GPU, hardened
in ASAP7 at 1.1 GHz. It keeps up to four depth-sorted layers (FP32 depth and
premultiplied RGBA8) for each pixel of a 64x64 screen tile, culls fragments
behind an opaque enough stack, folds overflow into the farthest layer and
streams the records to the resolve unit. A logic tile, `oitc_tile`, is
hardened once and placed eight times in the top, `oitc_top`, between the
sixteen 256x256 SRAM banks that hold the records. Eight fragments are
accepted a cycle.

![routed top level](doc/images/oitc_top_west_build09.png)

The west end of the final top of release-build-09: the control region, then
group 0 and group 1, each a bank (blue-grey), the tile with its own placed
cells (orange) and a second bank, with the top's cells in green, its M6 wires
in blue and its M7 wires in magenta. Each group's chain bus crosses its tile
in the three reserved M6 bands. The picture is drawn by
`scripts/layout_image.py` from the top's final database and the tile's.
Pictures of earlier layouts stay in `doc/images/`: `oitc_top_west_final13.png`
(release 1.0's working build), `oitc_top_west_route06.png` (its route before
the ECO), `oitc_top_group2_final10.png` and `oitc_top_group2_final11.png`
(one chain bus net in M7 steps off the bands, and after its fix), and
`oitc_top_west_build06.png` and `oitc_top_group6_build06.png` (the closing
ECO's first layout, with group 6's `chain_east[100]` in a reserved band).

The RTL was repaired at commit `acc1617`: `ahb_hreadyout` is high while
`hresetn` is asserted, and a tile built with `LAYERS = 3` writes layer 3 of
its records as an empty layer. The repaired RTL's layout is release-build-09,
`make signoff` of commit `36a7307` in a copy of release-build-07's build
folder, which is release-build-05's (the clean build of commit `1c79c7e`)
continued with the top's closing ECO (`make top-close`). Make kept every
stage up to the closing ECO's route by its stamps and ran the threshold pass
(`make top-close-vt`), final and GDS (`runs/release.rst`). It gives `SIGNOFF PASS oitc_tile` (tile-signoff-14)
and `SIGNOFF PASS oitc_top` (top-signoff-16: setup +33.7 ps at SS, hold +5.5
ps at FF, no routing violation, DRC, LVS, IR drop 1.35%, gate-level
simulation, record), and every project check passes on it: flat timing in
every mode at SS and FF (setup +4.3 ps, hold +5.5 ps; own-flat-release-06),
scan shift of both levels, the reset simulation, the reserved M6 check and the
IR report (7.43 mV of margin). The closing ECO repairs hold, the fragment
valid chains and the ECO route's markers on the routed extraction and routes
only what it changed. The threshold pass then gives every register that an
input port reaches the setup that flat timing needs, by threshold swaps alone
on the routed database, so no wire changes after its figures are read. The
design is still not signed off by the criterion: release-build-09 continues
release-build-05's folder, and neither clean build of the repaired RTL
passed (release-build-05 failed the top's sign-off, and release-build-10
stopped in the closing ECO; see Open). The banks lead their tile's registers by
57.7 to 70.9 ps at FF, under the specification's 60 ps only at group 3's
second bank (lead-probe-08, on release-build-09). No release holds the
repaired RTL. The rest of this section and the
table below are of the layouts of the RTL before the repair.

This is release 1.0, tagged `v1.0`. Its build was one `make signoff` in a
clean clone with an empty build folder, begun on commit `4d783a5` and, after
the top's detailed route was killed for memory, resumed on commit `d57b6e0`
(whose flow and constraints the tagged commit keeps unchanged) in the same
folder, where make kept the tile and the top up to its global route
(release-build-01 and -02). That is not the single `make signoff` from a
clean checkout of one commit that the sign-off criterion asks for, and is
listed as a miss of it. The build gave `SIGNOFF PASS oitc_tile` and
`SIGNOFF PASS oitc_top`, and every project check passed on it: scan shift through every chain of both levels, the
four-state reset simulation, the reserved M6 check, flat timing in every mode
at SS and FF (setup +2.1 ps, hold +4.1 ps) and the IR report (every tile
instance within 21 mV, 7.45 mV inside it at worst). `signoff run --release`
then passed at both levels with nothing open (tile-release-01,
top-release-01). The release's figures are compared with the working build's,
figure by figure, in `runs/release.rst`: the tile is the same layout, and the
top, whose placement came out 0.2 um of wire different at the same inputs and
thread count, is a sibling of top-final-13 with setup +23.7 ps at SS, hold
+4.5 ps at FF and the banks 60.3 to 66.0 ps ahead of their tile's registers at
FF. Release 1.0 was built from the RTL frozen at commit `8d51460`, so its
layout holds both faults that commit `acc1617` repairs.

The tile, reshaped to the outline that the specification fixes at RTL freeze
(57.024 x 78.840 um, 1.38:1), with its clock tree balanced through its clock
gates and M5 straps against the drop under the virus load, gives `SIGNOFF
PASS oitc_tile` (tile-signoff-06, on the flow of commit `d4e117c`). The top
on that tile (die 1203.390 x 96.120 um, control region 80 um) gives `SIGNOFF
PASS oitc_top` (top-signoff-09, on top-final-13 from the flow of commit
`0fc3c17`): setup +24.8 ps at SS (`flush_ready`'s worst path +25.0 ps), hold
+3.2 ps at FF, no router marker, no LVS short and no DRC marker on the
windows that the deck ran. Flat timing across the hierarchy passes in every
mode at SS and FF (setup +0.8 ps, hold +3.2 ps, own-flat-routed-07), and
every bank leads its tile's registers by 60.4 to 65.3 ps at FF. The table
below gives these working-build figures; the release build's are in
`runs/release.rst` and in the table after it.

## Targets and results

Figures of the current flow come from the runs of commit `8bdcf04` and later
named in the table (the tile's routed and signed-off figures from the flow of
commit `d4e117c`, the top's tree on that tile in top-cts-13 from the flow
of commit `dccdb2f`, top-grt-11 from the flow of commit `0935b6f`, and the
top's ECO, final database and sign-off (top-eco-13, top-final-13,
top-signoff-09), its flat timing (own-flat-routed-07), scan shift
(own-scan-top-13), IR report and the bank lead probe (lead-probe-04) from the
flow of commit `0fc3c17`, on top-route-08 of the flow of commit `6146098`;
where a figure was not read out again, top-final-11 and top-signoff-07 of
the flow of commit `d4562ce`, named in the row);
the others from the whole sign-off runs of the earlier flow (top-signoff-03
on commit `b0cce56`, tile-signoff-05 on commit `9fea67a`). Each run is a row
of `runs/runs.csv`, and the recorded sign-off figures are in
`runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 0.909 ns at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +4.2 ps at SS, hold +7.5 ps at FF, both modes, extracted; `SIGNOFF PASS oitc_tile` | tile-signoff-06 |
| core clock, top | the same, and 2.5 ns on the fabric clock | setup +24.8 ps at SS (worst `flush_valid`; `flush_ready` +25.0 ps, against the 20 ps that the review asks), hold +3.2 ps at FF, every mode, extracted, on the signed-off tile's views; `SIGNOFF PASS oitc_top` | top-signoff-09 |
| tile clock tree | balanced across its clock gates | branch means within 17.2 ps at SS and 9.9 ps at FF (90.0 and 48.2 ps as built); colour and depth loops launch within 8.3 ps of their capture (about 40 ps late before); 381 hold buffers, 224 behind input ports and 101 on scan paths (3,316 before) | tile-cts-05, tile-grt-09 |
| banks ahead of the tile registers | 60 to 80 ps at FF, under 136 ps at every corner, setup at SS with the lead as built | routed, after the ECO's retune: 60.4 to 65.3 ps at FF and 113.9 to 131.6 ps at SS, on the final extraction and the tile's views (46.5 to 64.4 ps at FF before the retune); 62.1 to 71.5 ps at FF after the tree on placement parasitics | lead-probe-04 on top-final-13; lead-probe-02; top-cts-13 |
| throughput | 8 fragments a cycle | 8.0 in each of the virus, repeat, bubbles and mixed runs | top-signoff-09 |
| tile size | about 22,000 cells | 16,760 synthesized, 19,369 placed in the final layout | tile-signoff-06 |
| top's own size | about 13,000 cells; corrected to about 29,300 (specification, Cell estimates) | 29,291 synthesized; 34,845 in the final layout of top-final-11 | top-signoff-07 |
| SLVT cells | at most 28% per level | tile 3.1% in its final layout; top 0.2% (54 cells, the ECO's fragment valid chains and setup swaps) in its final layout | `scripts/slvt_share.py` on tile-eco-04 and top-final-13 |
| tile outline | near 1.4:1 at 58% utilization, at most 4,530 um2 | 57.024 x 78.840 um (4,495.8 um2), 1.38:1, 57.8% at the floorplan with scan flops and taps; 64.3% routed, of which 3.2 points are the clock tree, 2.0 the port buffers and 0.7 the hold buffers | tile-place-11, tile-signoff-06 |
| top outline | a row of eight groups, channels at most 12 um, at most 116,000 um2 | 1203.390 x 96.120 um (115,670 um2), control region 80 um, channels 8.6 um | top-signoff-09 |
| reserved M6 | a third of the tile's tracks, no tile wire on them | 438 of 1,232 tracks (35.6%) in three bands; no signal, pin or supply shape on M6 in them in the final tile | `make tile-floorplan-check`; `make check-m6-bands` on tile-signoff-06 |
| port budgets | 410 ps fragment, 455 ps flush, 1.0 ns AHB | in the SDC; every port register within 45.5 ps of the mean arrival at SS, TT and FF (sign-off's clocks check: 37.0, 33.0 and 37.3 ps at worst in the functional mode, the last group 6's reset synchronizer at FF) | top-signoff-09 |
| static IR drop, tile alone | the tile's 0.75% of 0.7 V at 1.25 times the virus power | sign-off 1.67 mV (0.24%) on the routed tile; own map 2.67 mV on VDD and 3.19 mV on VSS with the straps, 8.09 and 9.01 mV without, on the tree database at typical with placement parasitics | tile-signoff-06; tile-ir-after-02, tile-ir-before-02 (`make tile-ir-map`) |
| static IR drop, top | 3% of 0.7 V at 1.25 times the virus power per rail and tile instance | at the virus window's power: top 1.35% (9.46 mV) on VDD and 1.11% (7.74 mV) on VSS; each tile instance, the top's drop at its pins plus the tile's own, times 1.25: at most 13.55 mV (group 5, VDD), 7.45 mV inside 21 mV | top-signoff-09, `make ir-report` on top-signoff-09 |
| power, virus workload | | tile 13.77 mW in the virus window at TT; top 233.8 mW at TT, each tile counted at its 13.77 mW | tile-signoff-06, top-signoff-09 |
| DRC and LVS | no class of error beyond a stock block's | tile clean; top: no router marker, no LVS short, no DRC marker in the judged rules on the 242 of 1,210 windows that the deck ran | tile-signoff-06, top-signoff-09 |
| coverage | 90% of lines and branches | 98.9% of lines, 99.0% of branches | sign-off's coverage check on the bench of commit `a9c8796` |
| mutants | 85% of 30, 70% of 20 in control | top's bench: 28 of 30 and 20 of 20, 27 and 28 cannot be seen at the ports; tile: 29 of 30 and 20 of 20, 15 cannot be seen at the ports (specification, Verification) | mutants check on commit `a9c8796`'s bench; tile-mutants-01 |
| scan chains | every chain shifts | tile: 4 chains (813, 813, 813, 811 flops) on its final layout; top: all 37 chains on its final layout | `make scan-shift` on tile-eco-04 and top-final-13 (own-scan-top-13) |
| flat timing | every mode at SS and FF across the hierarchy | passes in every mode: setup +0.8 ps at SS (`flush_ready`), +1.6 ps into the tiles (`frag2_valid`); hold +3.2 ps at FF, +5.9 ps into the tiles (-27.7 ps of setup before the ECO's SLVT chains) | own-flat-routed-07 |

Release 1.0's own figures, from the release build of commit `d57b6e0`
(release-build-02) and its runs; `runs/release.rst` sets each beside the
working build's:

| target | release 1.0 | run |
|---|---|---|
| sign-off, tile | `SIGNOFF PASS oitc_tile` with `--release`, 29 checks passed; setup +4.2 ps at SS, hold +7.5 ps at FF (the same layout as tile-signoff-06) | tile-release-01 |
| sign-off, top | `SIGNOFF PASS oitc_top` with `--release`, 30 checks passed; setup +23.7 ps at SS (`flush_valid`; `flush_ready` +29.9 ps), hold +4.5 ps at FF; no router marker, no LVS short, no judged DRC marker on 242 of 1,210 windows | top-release-01 |
| port registers, clock-pin slew | within 35.3, 32.5 and 35.6 ps of the mean arrival at SS, TT and FF (45.5 ps allowed); 45.6 ps at TT (60 ps allowed) | top-release-01 |
| banks ahead of the tile registers | 60.3 to 66.0 ps at FF, 114.6 to 131.8 ps at SS | lead-probe-05 |
| static IR drop, power | top 1.35% on VDD and 1.11% on VSS; 233.8 mW at TT in the virus window | top-release-01 |
| top's size | 34,826 cells in the final layout, 62 SLVT (0.2%) | top-release-01, `scripts/slvt_share.py` |
| flat timing | passes in every mode at SS and FF: setup +2.1 ps at SS (+2.1 ps into the tiles), hold +4.1 ps at FF (+4.7 ps into the tiles) | own-flat-release-01 |
| IR drop per tile instance | at most 13.55 mV (group 5, VDD) at 1.25 times the virus power, 7.45 mV inside 21 mV | own-ir-release-01 |
| scan shift, reset, reserved M6 | 4 chains of the tile and 37 of the top shift; the four-state reset simulation passes; no shape in the tile's reserved M6 bands | own-scan-release-01, own-reset-release-01, own-m6-release-01 |

The tile's drop maps before and after the straps are
`doc/images/oitc_tile_ir_before_vdd.png`, `oitc_tile_ir_before_vss.png`,
`oitc_tile_ir_after_vdd.png` and `oitc_tile_ir_after_vss.png`; the top's, on
the earlier tile, `doc/images/oitc_top_ir_vdd.png` and `oitc_top_ir_vss.png`.

## What is closed and what is open

Closed:
- the specification, the interface, the design review table (with the T rows
  of the review of the first full pass) and the formal models document;
- the RTL of both levels, frozen at commit `8d51460` and repaired at commit
  `acc1617` (`ahb_hreadyout` high while `hresetn` is asserted; layer 3 of a
  `LAYERS = 3` record written as an empty layer), each repair with a test
  that fails on the RTL before it (bench-hreadyout-01, tile-layers3-01) and
  the bank port at `LAYERS = 4` proved equal to the one before
  (equiv-bankport-01); the tile of the repaired RTL signed off in the
  clean `make signoff` of release-build-05 (tile-signoff-10); with its reference
  model and a testbench that reaches 98.9% of lines and 99.0% of branches and
  catches 28 of 30 mutants;
- the tile: its outline at 1.38:1 and 57.8%, its bank pins in the facing
  macro's order, its clock tree balanced through the clock gates, its straps,
  the read data's earliest arrival that took 1,830 hold buffers out, its
  route and ECO, and its whole sign-off (tile-signoff-06; tile-signoff-10 on
  the repaired RTL), with its scan
  shift, reserved-track check and committed pin order under sign-off's
  rebuilt check;
- the top's sign-off on the tile's views, for the RTL before the repair:
  `SIGNOFF PASS oitc_top` (top-signoff-09, top-final-13). Setup and hold pass in every mode at SS,
  TT and FF; `flush_ready`'s class, which had a hold buffer of the ECO on its
  shared read enable (-33.1 ps in top-signoff-04), passes since the ECO's
  hold repair leaves that port's fanout cone alone except the nets into
  single registers (commit `e63355b`), and has +25.0 ps of setup at SS since
  the ECO's setup repair keeps 20 ps more on the port's registers and may use
  SLVT, with a hold buffer in front of each such register that has little
  hold and much setup (commit `0fc3c17`; -1.9 ps of hold without those
  buffers, top-signoff-08);
- the repaired top's sign-off misses of release-build-05 (hold at five
  register inputs, the M6 marker at group 6's tile edge): the closing ECO
  buffers each register input under 5 ps of hold at FF and routes the
  marker's net in a reserved band, and the top's sign-off passes
  (top-signoff-14 in release-build-07, top-signoff-16 in release-build-09);
- the repaired RTL's flat timing: release-build-07 missed by 4.9 ps on
  `flush_ready`'s paths, which the closing ECO had repaired by resizing cells
  whose wires then changed (18 ps lost after their route). The threshold pass
  reads those paths on the routed extraction and swaps thresholds only, and
  flat timing passes in every mode in release-build-09 (own-flat-release-06,
  +5.4 ps on `flush_ready`'s paths, +4.3 ps into the tiles);
- flat timing across the hierarchy in every mode at SS and FF
  (own-flat-routed-07): the fragment valid ports' buffer chains are SLVT,
  whose SS to FF ratio fits the window between hold at FF and setup at SS
  that the tiles' late clock leaves, with one buffer more in group 2 and
  hold buffers fewer in groups 0, 3, 6 and 7. The margins are thin (+1.6 ps
  of setup into group 2's tile, +3.2 ps of hold);
- the banks' lead after routing: the ECO retunes each bank's clock driver
  on the routed extraction, and every bank leads by 60.4 to 65.3 ps at FF and
  at most 131.6 ps at SS (lead-probe-04);
- the chain bus nets that crossed a tile off the reserved bands: the ECO's
  route gives every net whose global-route guide crosses a tile's
  obstruction, and every net that it routes again with a whole tile between
  its channel pins, a guide in the nearest band (13 nets); the route ended
  with no marker after nine passes (top-eco-11), and sign-off finds no short;
- the clock-pin slew: the ECO judges a changed clock leaf at 50 ps at SS, the
  margin that its own new route took (43.5 ps at worst at TT against 60 ps
  in top-signoff-09, `u_flush.count[7]`; 42.9 ps in top-signoff-07, 61.2 ps
  before);
- every port register within 45.5 ps of the mean clock arrival at SS, TT and
  FF (37.0, 33.0 and 37.3 ps at worst in top-signoff-09, group 6's reset
  synchronizer the last);
- the incremental ECO route at the top: the changed nets, their cells' other
  nets, the kept nets whose segment ends on a global-routing cell boundary,
  the nets of the route's own markers and the tile crossings are routed
  again, every other net keeps its wires (2,995 and 40,758 nets), in 1 h 06
  min against 2 h 54 min for every net (top-eco-11);
- the top's scan shift through all 37 chains and the IR report per tile
  instance on the final top (own-scan-top-13; IR below);
- `make handoff` on the final databases of both levels, in the working build
  folder (top-final-13) and in the release build after its `make signoff`
  (handoff-release-01);
- the project's own scan shift simulation, four-state reset simulation,
  reserved-track check, floorplan and scan check (with the narrowed windows),
  flat timing script, IR report and the tile's own drop map, each seen to
  fail on a bad input;
- the integration notes (`doc/integration.rst`), whose changing figures name
  their runs;
- release 1.0 (tag `v1.0`): `make signoff` in a clean clone passed at both
  levels with every project check (release-build-02), and `signoff run
  --release` passed at both levels with nothing open (tile-release-01,
  top-release-01); `make handoff` built every view from that build
  (handoff-release-01). The build was resumed across two commits (see Open).

Open:
- the banks' lead at FF of the repaired RTL's layout: 57.7 ps at group 3's
  second bank, under the specification's 60 ps (lead-probe-08 on
  release-build-09, as on release-build-05); no plan of the ECO reaches it
  there, and neither closing stage touches the banks' clocks. Sign-off's hold
  at the bank inputs passes;
- the sign-off criterion: release-build-05 is the single `make signoff`
  from a clean checkout of one commit that it asks for, and does not meet it
  (above); release-build-06 to -09 continued release-build-05's build folder
  with later commits, as did release-build-03 and -04 and the release 1.0
  build (begun on commit `4d783a5`, resumed on commit `d57b6e0`), so none of
  them is that run (`runs/release.rst`). A clean build of the current flow,
  release-build-10, gave `SIGNOFF PASS oitc_tile` on a tile that came out
  different from release-build-05's, and its top stopped in the closing ECO
  on two faults of that script (fixed in commits `626cb9d` and `96de07f`).
  With them fixed, the closing ECO's valid chain plans fall short of flat
  timing's window in groups 0 to 3 on that layout by up to 12.2 ps (its own
  estimate, top-close-07). After its route, threshold pass and final, the
  flow's report reads hold -12.1 ps at group 2's `frag_valid` and flat timing
  on the flow's extraction misses setup there by 4.4 ps (top-final-20,
  r14-flat-probe-01); the top's sign-off was not run. So the closing ECO fits
  release-build-05's layout and not yet another. Its two fixes came after
  release-build-09 and change only how it names and finds the buffers that
  it adds and puts back; it was not run again on release-build-05's layout;
- the ECO's repairs time the nets that they change without wire parasitics
  (EST-0027), which is why each class above was judged again after routing.
  Reading the extraction over a placement estimate keeps every kept net's
  figures and estimates the changed ones; it stops the clock step's sink
  buffer (EST-0104), and from the step after it the functional session ran
  through with 60 hold buffers instead of 427 (eco-parasitics-probe-06). It
  is not in the flow, since it changes every repair and needs an ECO round,
  route and sign-off of its own;
- the top's placement stage does not repeat exactly: at the same inputs and
  thread count the release build's placement came out 0.2 um of wire from
  the working build's, so a rebuild of the top gives a sibling of the
  released layout, not a copy (`runs/release.rst`); release-build-05's top
  route again differed from release-build-04's at the same inputs, and
  release-build-10's tile from release-build-05's from its global route stage
  on (tile-signoff-15); the cause was not found.

`signoff/pending` is empty: release-build-09 fails no check of sign-off and
none of the project's own.

## Use

The tools are those installed on the build machine: Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Rumur (Debian package
`rumur`) runs the Murphi models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, the bench with coverage and mutants, the four-state reset simulation, the tile at `LAYERS = 3` in a bench of its own, the tile's flow through the scan stitch with its checks and scan shift, the top's synthesis and the early sign-off of both levels |
| `make tile-views` | the tile's flow to its routed views, one target a stage (`tile-synth`, `tile-floorplan`, ... `tile-cts`, `tile-straps`, ... `tile-eco`, `tile-final`, `tile-gds`) |
| `make top-gds` | the top's flow to its GDS on the tile's routed views, one target a stage (`top-synth` ... `top-route`, `top-eco-func`, `top-eco-shift`, `top-eco`, `top-close`, `top-close-vt`, `top-final`); the top's ECO repairs in sign-off's functional and shift modes and then routes again only the nets that the repair changed and their neighbours, keeping every other net's wires and guide (`ROUTE_ECO_ALL = 1` routes every signal net again); the closing ECO (`top-close`) then repairs the last hold misses, the margins that flat timing needs and the ECO route's markers on the routed extraction, and routes only what it changed; its threshold pass (`top-close-vt`) gives the registers behind the input ports the setup that flat timing needs by threshold swaps on the routed database |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC a mode, tile pin order) |
| `make tile-ir-map` | the tile's own drop maps at the virus power (`TILE_IR_DB`, `TILE_IR_NAME`) |
| `make bench`, `make function` | the testbench on the RTL, and with coverage and mutants, through sign-off |
| `make scan-shift`, `make reset-four-state` | the project's scan shift simulation (`SCAN_DB`, `SCAN_TILE`) and four-state reset simulation |
| `make tile-layers3` | the tile built with `LAYERS = 3` in a bench of its own (`tests/cases/tile_layers3_tb.sv`): the record words that it writes |
| `make flat-timing`, `make check-m6-bands`, `make ir-report` | flat timing across the hierarchy, the tile's reserved M6 bands and the IR drop per tile instance, on sign-off's outputs |
| `make model` | the Murphi models of the hazard pipeline and the register handshake (outside CI) |
| `make signoff` | both levels' flows to GDS, then every sign-off check at both levels and the project's own checks (`scripts/signoff_all.sh`: the tile's sign-off and checks beside the top's flow; the step logs in `build/signoff_steps`) |

`build/` holds every result and is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and its SRAM model |
| `model/` | the Python reference model and its tests |
| `formal/` | Murphi models |
| `sdc/` | constraints by level and mode |
| `flow/` | the flow's stages (`common/`) and each level's floorplan, pins and grid |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface, design review, formal models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and generators |
| `tests/cases/` | test inputs that the project generates |
