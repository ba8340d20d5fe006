# troyes-oitc

An order-independent-transparency fragment culler for a desktop GPU, hardened
in ASAP7 at 1.1 GHz. It keeps up to four depth-sorted layers (FP32 depth and
premultiplied RGBA8) for each pixel of a 64x64 screen tile, culls fragments
behind an opaque enough stack, folds overflow into the farthest layer and
streams the records to the resolve unit. A logic tile, `oitc_tile`, is
hardened once and placed eight times in the top, `oitc_top`, between the
sixteen 256x256 SRAM banks that hold the records. Eight fragments are
accepted a cycle.

![placed top level](doc/images/oitc_top_placed.png)

The west end of the placed top (run top-place-03): the control region, then
groups 0 and 1, each a bank (blue), the tile with its own placed cells
(orange) and a second bank, with the top's cells in green. The picture is
drawn by `scripts/layout_image.py` from the placed databases of both levels.

The design is **not signed off**. The tile is routed and passes every
sign-off check (`SIGNOFF PASS oitc_tile`, run tile-signoff-03). The top has
its clock trunk and a global route, but no detailed route, GDS or sign-off run
yet, and its timing at the clock tree misses by about 100 ps at SS. The RTL is
not frozen, because the top's runs are still calling for changes.

## Targets and results

The tile's figures come from tile-signoff-03, the whole sign-off run of the
tile on the RTL and scripts of commit `7d68582`, and tile-signoff-04 repeated
it with the same figures and verdict on commit `8d51460`. The top's figures come from
top-cts-03 and top-grt-01 on the RTL of commit `364c3a7`, with the placed
tile's views (ideal clock inside the tile), and are estimates at placement or
global-route parasitics. Commit `8d51460` changed two top modules after those
runs. The function figures come from `make function` on commit `8d51460`.
Each run is a row of `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 0.909 ns at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +2.6 ps at SS, hold +3.6 ps at FF, routed and extracted | tile-signoff-03 |
| core clock, top | the same, and 2.5 ns on the fabric clock | setup -142.5 ps and hold -82.5 ps at SS, global route, no repair there (open) | top-grt-01 |
| banks ahead of the tile registers | 60 to 80 ps (design review R8) | 61.9 to 71.6 ps at SS, 38.6 to 44.6 ps at FF (open), placed tile views | top-cts-03 |
| throughput | 8 fragments a cycle | 8.0 in each of the virus, repeat, bubbles and mixed runs | bench |
| tile size | about 22,000 cells | 16,760 synthesized, 22,124 placed with the tree and 3,316 hold buffers | tile-signoff-03 |
| top's own size | about 13,000 cells (the plan's 18,000) | 28,916 synthesized, 43,496 with the tree and repair (open) | top-cts-03 |
| SLVT cells | at most 28% per level | 1.6% in the tile, 0.0% in the top | tile-eco-02, top-cts-03 |
| tile outline | near 1.4:1 at 58% utilization | 1.57:1 (53.568 x 84.0 um), 57.2% at the floorplan, 69.0% routed (open) | tile-signoff-03 |
| top outline | a row of eight groups, channels at most 12 um | 1137.78 x 96.12 um, channels 8.6 um | top-place |
| reserved M6 | a third of the tile's tracks, no tile wire on them | 438 of 1,313 tracks in three bands; no tile shape in them | `make check-m6-bands` on tile-signoff-03 |
| port budgets | 410 ps fragment, 455 ps flush, 1.0 ns AHB | in the SDC; sign-off's sdc and constrained pass at both levels | tile-signoff-03, CI |
| static IR drop | 3% of 0.7 V at 1.25 times the virus power per rail (tile 0.6%, top 1.8% at the virus power) | tile 0.41% (2.89 mV); top not run (open) | tile-signoff-03 |
| power, virus workload | | tile 6.98 mW at TT | tile-signoff-03 |
| coverage | 90% of lines and branches | 98.9% of lines, 99.0% of branches | `make function` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 20 of 20 | `make function` |
| scan chains | every chain shifts | tile: 4 chains (813, 813, 813, 811 flops) on the routed tile; top: all 37 chains on the placed top with the tile netlists | `make scan-shift` |

## What is closed and what is open

Closed:
- the specification, the interface, the design review table and the formal
  models document;
- the RTL of both levels at full size, with its reference model and
  testbench, which now also covers power-up with either clock late, a clock
  stopped through both resets and a fabric clock of 40 MHz;
- the tile: clock tree, routing, ECO, GDS, the hand-off views (LEF abstract,
  Liberty at slow, typical and fast, netlist, SPEF, SDC and pin order) and a
  whole sign-off run that passes in both modes;
- the project's own scan shift simulation, four-state reset simulation,
  reserved-track check, flat timing script and IR report, each seen to fail
  on a bad input.

Open, each listed in `signoff/pending`:
- the top's detailed route, GDS, hand-off and every sign-off check that needs
  them (timing, power, IR drop, DRC, LVS, equivalence), and flat timing
  across the hierarchy, which needs the top's sign-off outputs;
- the top's timing: the trunk's latency is about 740 ps at SS, the tree is
  balanced at the slow corner only, and the global route overflows on 554
  edges where the flush chain, the bank data and `flush_data` enter the
  control region;
- the top must be rebuilt on the routed tile's views and on the RTL of
  commit `8d51460`, which loads the flush output register by a data enable
  and keeps each group's BIST expected-data flops apart;
- the tile's aspect ratio and its routed utilization, and the top's cell
  count against its estimate;
- RTL freeze.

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
| `make top-gds` | the top's flow to its GDS on the tile's routed views, one target a stage (`top-synth` ... `top-route`, `top-final`) |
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
