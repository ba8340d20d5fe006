# troyes-oitc

An order-independent-transparency fragment culler for a desktop GPU, hardened
in ASAP7 at 1.1 GHz. It keeps up to four depth-sorted layers (FP32 depth and
premultiplied RGBA8) for each pixel of a 64x64 screen tile, culls fragments
behind an opaque enough stack, folds overflow into the farthest layer and
streams the records to the resolve unit. A logic tile, `oitc_tile`, is
hardened once and placed eight times in the top, `oitc_top`, between the
sixteen 256x256 SRAM banks that hold the records. Eight fragments are
accepted a cycle.

![routed top level](doc/images/oitc_top_routed.png)

The west end of the routed top (run top-eco-04): the control region, then
groups 0 and 1, each a bank (blue-grey), the tile with its own placed cells
(orange) and a second bank, with the top's cells in green, its M6 wires in
blue and its M7 wires in magenta. Each group's chain bus crosses its tile in
the three reserved M6 bands. The picture is drawn by `scripts/layout_image.py`
from the final databases of both levels.

The design is **not signed off**. The tile passes every sign-off check
(`SIGNOFF PASS oitc_tile`, run tile-signoff-03), and a rebuild from an empty
build folder repeated every figure (tile-signoff-05). The top was repaired by
an ECO in sign-off's functional and shift modes and routed again with no router
marker (top-eco-04, flow of commit `b0cce56`). Its third whole sign-off run
(top-signoff-03) ran every check, DRC included, and gives `SIGNOFF FAIL
oitc_top`: 26 checks pass, among them DRC, LVS, routing and IR drop, and two
stay open:
- slack: setup misses by 41.2 ps at SS on 261 endpoints, from `flush_ready` to
  the flush output register, behind a hold buffer that the ECO's shift session
  added (its fix, commit `824895c`, has not run); hold misses by 12.2 ps at FF
  on one endpoint;
- clocks: one reset synchronizer register stands 50.0 ps from the mean clock
  arrival against 45.5 ps.

The electrical check failed in that run only because its pending row had
nothing left to cover (no pin is over a limit); the row is now removed. The RTL is frozen at commit
`8d51460`.

## Targets and results

The tile's figures come from tile-signoff-03, the whole sign-off run of the
tile on the RTL and scripts of commit `7d68582`, which tile-signoff-04
repeated with the same figures and verdict on commit `8d51460`. The top's
figures come from top-signoff-03 on the RTL of commit `8d51460` and the flow
of commit `b0cce56`, with the routed tile's views of tile-rebuild-01; where a
row names top-signoff-01 or top-signoff-02, those are the earlier whole runs,
on the flows of commits `f1d5129` and `b986628`. The function figures are
those of the same run. Each run is a row of `runs/runs.csv`, and the recorded
sign-off figures are in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 0.909 ns at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +2.6 ps at SS, hold +3.6 ps at FF | tile-signoff-03 |
| core clock, top | the same, and 2.5 ns on the fabric clock | setup -41.2 ps at SS (261 endpoints, worst from `flush_ready`), hold -12.2 ps at FF (1 endpoint), removal met in shift (open); before the ECO, in top-signoff-02, -21.6 ps (106), -28.8 ps (98) and -16.6 ps | top-signoff-03 |
| banks ahead of the tile registers | 60 to 80 ps (design review R8) | tuned at FF: 62.0 to 65.7 ps at FF, 109.6 to 113.8 ps at SS (open at SS) | top-cts-09 |
| throughput | 8 fragments a cycle | 8.0 in each of the virus, repeat, bubbles and mixed runs | top-signoff-03 |
| tile size | about 22,000 cells | 16,760 synthesized, 22,124 placed with the tree and 3,316 hold buffers | tile-signoff-03 |
| top's own size | about 13,000 cells (the plan's 18,000) | 29,291 synthesized; 33,845 in the final layout after the ECO, without fill, taps and decap (open) | top-signoff-03, top-eco-04 |
| SLVT cells | at most 28% per level | 1.6% in the tile, 0.0% in the top | tile-eco-02, top-place-05 |
| tile outline | near 1.4:1 at 58% utilization | 1.57:1 (53.568 x 84.0 um), 57.2% at the floorplan, 69.0% routed (open) | tile-signoff-03 |
| top outline | a row of eight groups, channels at most 12 um | 1157.76 x 96.12 um, channels 8.6 um, control region 62 um | top-place-05 |
| reserved M6 | a third of the tile's tracks, no tile wire on them | 438 of 1,313 tracks in three bands; no tile shape in them | `make check-m6-bands` on tile-signoff-03 |
| port budgets | 410 ps fragment, 455 ps flush, 1.0 ns AHB | in the SDC; 313 of 314 port registers within 45.5 ps of the mean arrival at SS, group 6's reset synchronizer at 50.0 ps (open) | top-signoff-03 |
| static IR drop | 3% of 0.7 V at 1.25 times the virus power per rail (tile 0.6%, top 1.8% at the virus power) | tile 0.41% (2.89 mV); top 1.03% (7.21 mV) on VDD and 0.88% (6.17 mV) on VSS; every tile instance with the tile's own drop at least 11.4 mV inside 21 mV at 1.25 times the virus power | tile-signoff-03, top-signoff-03, `make ir-report` |
| power, virus workload | | tile 6.98 mW, top 180.1 mW at TT | tile-signoff-03, top-signoff-03 |
| DRC and LVS | no class of error beyond a stock block's | tile clean; top clean on the 232 of its 1,160 windows that the deck ran (sign-off draws them), LVS clean, 0 router markers | tile-signoff-05, top-signoff-03 |
| coverage | 90% of lines and branches | 98.9% of lines, 99.0% of branches | top-signoff-01; passes in top-signoff-03 |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 20 of 20 | top-signoff-01 |
| scan chains | every chain shifts | tile: 4 chains (813, 813, 813, 811 flops) on the routed tile; top: all 37 chains on the routed top after the ECO (top-eco-04) with the routed tile's netlist | `make scan-shift` |
| flat timing | every mode at SS and FF across the hierarchy | setup -45.3 ps at SS in func and mbist; hold -12.2 ps at FF in every mode, -4.7 ps into the tiles and +11.1 ps from them (open) | own-flat-routed-03 (`make flat-timing` on top-signoff-03) |

The IR maps of top-signoff-03 at the virus power, drawn by `make ir-report`
(`scripts/ir_report.py`), are
`doc/images/oitc_top_ir_vdd.png` and `doc/images/oitc_top_ir_vss.png`.

## What is closed and what is open

Closed:
- the specification, the interface, the design review table and the formal
  models document;
- the RTL of both levels, frozen at commit `8d51460`, with its reference
  model and a testbench that reaches 98.9% of lines and 99.0% of branches;
- the tile: clock tree, routing, ECO, GDS, the hand-off views (LEF abstract,
  Liberty at slow, typical and fast, netlist, SPEF, SDC and pin order) and a
  whole sign-off run that passes in both modes;
- the top's floorplan, clock trunk, an ECO in sign-off's functional and shift
  modes, a routed GDS with no router marker (top-eco-04), and a whole
  sign-off run in every mode (top-signoff-03) whose checks of function,
  equivalence, crossings, placement, macros, grid, power, IR drop, routing,
  DRC on its 232 windows, LVS, parasitics and constraints pass, with no pin
  over the electrical limits, and the IR maps of that run;
- the project's own scan shift simulation (all 37 chains of the routed top
  after the ECO), four-state reset simulation, reserved-track check, flat
  timing script and IR report, each seen to fail on a bad input.

Open, each listed in `signoff/pending`:
- the top's timing (top-signoff-03): setup on `flush_ready` to the flush
  output register, lost to a hold buffer of the ECO's shift session, whose
  narrowed version (commit `824895c`) has not run; hold on one BIST scan input
  at FF;
- the top's clocks: group 6's reset synchronizer 50.0 ps from the mean
  arrival at SS, behind a far-sink clock buffer;
- the banks' lead at SS, which tuning at FF leaves at about 110 ps;
- flat timing after the ECO (own-flat-routed-03): setup -45.3 ps at SS, hold
  -12.2 ps at FF, and -4.7 ps at FF on paths into the tiles;
- the tile's aspect ratio and its routed utilization, and the top's cell
  count against its estimate.

## Use

The tools are those installed on the build machine: Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Rumur (Debian package
`rumur`) runs the Murphi models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, the bench with coverage and mutants, the four-state reset simulation, the tile's flow through the scan stitch with its checks and scan shift, the top's synthesis and the early sign-off of both levels |
| `make tile-views` | the tile's flow to its routed views, one target a stage (`tile-synth`, `tile-floorplan`, ... `tile-eco`, `tile-final`, `tile-gds`) |
| `make top-gds` | the top's flow to its GDS on the tile's routed views, one target a stage (`top-synth` ... `top-route`, `top-eco-func`, `top-eco-shift`, `top-eco`, `top-final`); the top's ECO repairs in sign-off's functional and shift modes and then routes every net again |
| `make bench`, `make function` | the testbench on the RTL, and with coverage and mutants, through sign-off |
| `make scan-shift`, `make reset-four-state` | the project's scan shift simulation (`SCAN_DB`, `SCAN_TILE`) and four-state reset simulation |
| `make flat-timing`, `make check-m6-bands`, `make ir-report` | flat timing across the hierarchy, the tile's reserved M6 bands and the IR drop per tile instance, on sign-off's outputs |
| `make model` | the Murphi models of the hazard pipeline and the register handshake (outside CI) |
| `make signoff` | every sign-off check at both levels on what the flow has built |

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
| `doc/` | specification, interface, design review, formal models |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and generators |
| `tests/cases/` | test inputs that the project generates |
