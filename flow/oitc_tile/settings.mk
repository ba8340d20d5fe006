# design
export DESIGN = oitc_tile
# threads of every OpenROAD stage, pinned since results repeat only at one count
FLOW_THREADS = 8
export DESIGN_JSON = designs/oitc_tile.json
export FLOW_SDC = sdc/oitc_tile.sdc

# synthesis
export SYNTH_PERIOD_PS = 909
export SYNTH_VT = LVT RVT
export SYNTH_CELL_ESTIMATE = 22000
export SYNTH_SLVT_MAX_PCT = 28
export SYNTH_KEEP_MODULES =
# abc_area.script maps for delay with sizing; it met the loops where abc_speed.script left 65 ps
export SYNTH_ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*

# floorplan
export FLOORPLAN_SCRIPT = flow/oitc_tile/floorplan.py
export FLOORPLAN_UTILIZATION_PCT = 58
export FLOORPLAN_ASPECT = 1.4
export FLOORPLAN_WIDTH_STEP_UM = 1.728
export FLOORPLAN_MARGIN_UM = 1.08
export FLOORPLAN_SCAN_TWINS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# pins
export PINS_SCRIPT = flow/oitc_tile/pins.py
export PINS_BANK_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export PINS_BANK_MACRO = fakeram7_256x256
export PINS_BANK_WEST = bank0 MY
export PINS_BANK_EAST = bank1 R0
export PINS_BANK_MAP = rdata:rd_out wdata:wd_in addr:addr_in we:we_in ce:ce_in
export PINS_BANK_TRACKS = 3
export PINS_CORNER_UM = 1.0
export PINS_NORTH = frag_valid frag_ready frag_pixel frag_depth frag_rgba
export PINS_SOUTH_WEST = tile_threshold tile_hold tile_idle rst_n
export PINS_SOUTH_CENTRE = clk
export PINS_SOUTH_EAST = scan_en scan_in scan_out

# power grid
export GRID_SCRIPT = flow/oitc_tile/grid.tcl
# reserved M6 bands, low and high y in um: 146 tracks each, a third of the M6 tracks, with 14 um of straps around them
export GRID_RESERVED_M6 = 13.936 23.280 37.296 46.640 60.656 70.000
export GRID_SOURCES = flow/oitc_tile/grid_rules.tcl

# scan
export SCAN_TWINS = $(FLOORPLAN_SCAN_TWINS)
export SCAN_KEEP =
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk:0,1,2,3
# each clock gate's flops follow each other in a chain, so that shift paths cross between branches
# only where one gate's flops end
export SCAN_ORDER = clock_gate

# placement
export PLACE_DENSITY = 0.66
export PLACE_VT = LVT RVT SLVT
export PLACE_ROUTING_LAYERS = M2-M6

# clock tree: a root and a gate feed at the clock pin, leaf trees under the root and each clock gate,
# and delay buffers in front of the gates; LVT buffers, with the hold margin that flat timing at the
# top takes from the tile
export CTS_SCRIPT = flow/oitc_tile/cts.tcl
export CLOCK_PORT = clk
export CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CTS_DELAY_STEP_PS = 15
export CTS_TOLERANCE_PS = 6
export CTS_BUFFER_PADDING = 4
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_SETUP_MARGIN_PS = 0
export CTS_HOLD_MARGIN_PS = 10

# straps over the placed tree: the grid laid again with M5 straps at twice the density and width of
# the grid stage's, against the drop in the reserved bands (tile-ir-before)
export STRAPS_SCRIPT = flow/oitc_tile/straps.tcl
export STRAPS_SOURCES = flow/oitc_tile/grid_rules.tcl
export STRAPS_M5_WIDTH_UM = 0.216
export STRAPS_M5_PITCH_UM = 2.7

# routing: no M7 in the tile, and the reserved M6 bands are routing obstructions from the grid stage
export ROUTE_SIGNAL_LAYERS = M2-M6
export ROUTE_CLOCK_LAYERS = M4-M6
# At 78.8 um the tile gives the bank ports' horizontal wires 6% less height than at 84 um, and the
# straps stage's M5 pairs at 2.7 um double the via stacks down to M2. With 0.3 on M2 and 0.1 on M4
# the first global route overflowed on 85 edges (tile-grt-06); these routed with none.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.2 M3 0.15 M4 0.05 M5 0.1 M6 0.1
# After the repair's buffers were legalized, the incremental route stopped on congestion (GRT-0232)
# even at these adjustments; the few overflowing edges are left to the detailed router.
export ROUTE_GLOBAL_ARGS = -allow_congestion
# Repair at global route aims 20 ps above zero: legalizing the repaired cells and routing them again
# took 19 ps back on this tile.
export ROUTE_SETUP_MARGIN_PS = 20
export ROUTE_HOLD_MARGIN_PS = $(CTS_HOLD_MARGIN_PS)
# fill of each flavour, since a row takes the implant of the cells beside it
export ROUTE_FILL_CELLS = $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export ROUTE_END_ITERATION = 12

# ECO on the routed database, timed on its own extraction
export ECO_SETUP_MARGIN_PS = 5
export ECO_HOLD_MARGIN_PS = 5
# Every signal net is routed again on its guides. With only the touched nets' wires removed, the router
# took every net's guide and overlaid new wires on the kept ones, 558,138 markers by 80% of its first
# pass (tile-eco-03).
export ECO_REROUTE_ALL = 1
# The routed database's global routes no longer reach every pin of some repaired nets, and rebuffering
# stopped on one (RSZ-0074, tile-eco-03), as did the buffer removal and cloning that tried it next, so
# the ECO only resizes cells, swaps their Vt and swaps pins.
export ECO_REPAIR_ARGS = -skip_buffering -skip_buffer_removal -skip_gate_cloning

# GDS: the kit's layer map and the cells' own layout
export GDS_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# views
export VIEWS_LAYERS = M1 M2 M3 M4 M5 M6
export VIEWS_OPEN_BANDS = M6 $(GRID_RESERVED_M6)
