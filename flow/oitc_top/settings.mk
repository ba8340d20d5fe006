# design
export DESIGN = oitc_top
# threads of every OpenROAD stage, pinned since results repeat only at one count; the top's detailed
# route is the flow's longest step (2 h 23 min at eight threads in top-route-04)
FLOW_THREADS = 12
export DESIGN_JSON = design.json
export FLOW_SDC = sdc/oitc_top.sdc
export CLOCK_PORT = clk

# hardened tile and banks
TILE_VIEWS ?= build/oitc_tile
export TILE_CELL = oitc_tile
export TILE_LEF ?= $(TILE_VIEWS)/oitc_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/oitc_tile_slow.lib
export BANK_CELL = fakeram7_256x256
export MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(TILE_LEF)
export MACRO_LIBS_SLOW = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(TILE_LIB_SLOW)

# synthesis: the tile is read as its Liberty, so its own modules are left out
ifeq ($(origin RTL),undefined)
RTL := $(shell python3 flow/oitc_top/synth_files.py $(DESIGN_JSON) $(DESIGN) $(TILE_CELL))
endif
export SYNTH_PERIOD_PS = 909
export SYNTH_VT = LVT RVT
export SYNTH_CELL_ESTIMATE = 18000
export SYNTH_SLVT_MAX_PCT = 28
export SYNTH_KEEP_MODULES = oitc_flush_merge
# the reset synchronizers keep the kit's only flop with an asynchronous reset
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*

# floorplan
export FLOORPLAN_SCRIPT = flow/oitc_top/floorplan.py
export FLOORPLAN_HEIGHT_UM = 96.0
export FLOORPLAN_MARGIN_UM = 1.08
# At 42 um the control region filled to about half its rows, and global placement put some 2,000 of
# its cells in the strips above and below group 0, whose wires then overflowed the global route over
# tile 0 on 7,300 edges (top-grt-02). At 62 um some 1,400 cells, 406 of them the output FIFO's, still
# stood in the strips beside group 0's west bank and tile, and the global route overflowed there by
# about 1,150 units (top-grt-07); at 80 um 889 cells and 104 of the FIFO (top-place-pinB), and the
# overflow at group 0 fell to under 50 units. The die is then 1203.390 um wide, 115,671 um2.
export FLOORPLAN_CONTROL_UM = 80.0
export FLOORPLAN_CHANNEL_UM = 8.6
export FLOORPLAN_BANK_COLUMN_UM = 4.0
export FLOORPLAN_ROW_HALO_UM = 0.5
export FLOORPLAN_TAP_DISTANCE_UM = 25
export FLOORPLAN_RESET_PORT = rst_n
export FLOORPLAN_BANK_PIN_MAP = rd_out:rdata wd_in:wdata addr_in:addr we_in:we ce_in:ce

# pins
export PINS_SCRIPT = flow/oitc_top/pins.py
export PINS_LENGTH_UM = 0.256
export PINS_CORNER_UM = 2.0
# the flush port's east end, from group 0's west bank (see the pins script), as top-grt-09 was built;
# the margin did not change congestion (top-place-pinA), and its effect on the flush port's timing was
# not separated from the tree's (top-grt-09 against top-grt-10, in the top's routing record)
export PINS_CONTROL_MARGIN_UM = 20

# power grid: the tile's reserved M6 bands, from the tile's own settings
export GRID_SCRIPT = flow/oitc_top/grid.tcl
export GRID_RESERVED_M6 := $(shell sed -n 's/^export GRID_RESERVED_M6 = //p' flow/oitc_tile/settings.mk)
export GRID_BUMP_PITCH_UM = 50
export GRID_BUMP_PAD_UM = 16
export GRID_BUMP_POINT_UM = 2
export GRID_BUMP_LAYER = M9
export GRID_M9_PER_BUMP = 8

# scan: the top's own chains; synchronizer stages, banks and tiles keep their masters
export SCAN_TWINS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_KEEP = *.stage1* *.stage2* u_ahb.core_live* u_ahb.core_ready_sync* u_ahb.response_sync* u_regs.fabric_live* u_regs.request_sync* \
  *.u_sram.u_macro *.u_tile
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk:32,33,34,35 hclk:36
# Each clock gate's flops follow each other in a chain: in top-cts-03, chained by location, the hold
# misses left after repair (-91 ps at the fast corner) were shift paths between gated and ungated
# branches.
export SCAN_ORDER = clock_gate

# placement
export PLACE_VT = LVT RVT
export PLACE_DENSITY = 0.60
export PLACE_ROUTING_LAYERS = M2-M7

# clock tree: the top's trunk, then leaf trees, then the macro clock drivers; repair at both corners
export CTS_SCRIPT = flow/oitc_top/cts.tcl
export TILE_LIB_FAST ?= $(TILE_VIEWS)/oitc_tile_fast.lib
export MACRO_LIBS_FAST = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(TILE_LIB_FAST)
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_TRUNK_Y_UM = 3.0
export CTS_TRUNK_SEGMENT_UM = 150
# the trunk's nets at this many times the default spacing, at the default width
export CTS_TRUNK_NDR_SCALE = 2
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_L
export CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CTS_DELAY_STEP_PS = 18
export CTS_TOLERANCE_PS = 8
# The banks lead the tile registers by 60 to 80 ps, for hold at the macro inputs, which binds at FF.
# Tuned at SS to 70 ps, the lead shrank to 31 to 44 ps at FF (top-cts-05), where delay buffers are
# quicker and the wire is not, so the lead is tuned at FF with that corner's delay-buffer step.
# Tuned to 70 ps, the lead reached 76.3 ps at FF and 137.8 ps at SS (top-cts-10), over the 136 ps that
# the tile's earliest read-data arrival allows at any corner, which is about 75 ps at FF. The target
# sits in the middle of 60 to 75 ps, with half a delay buffer's step either way.
export CTS_BANK_AHEAD_PS = 67
export CTS_BANK_CORNER = fast
export CTS_BANK_STEP_PS = 10
export CTS_BANK_TOLERANCE_PS = 5
export CTS_SETUP_MARGIN_PS = 0
# Routing took up to 38 ps of hold at FF from the tree's repair at a margin of 0 (top-signoff-01,
# outside the banks), so the tree repairs hold with the tile's margin.
export CTS_HOLD_MARGIN_PS = 10
# the tiles' hold constraints at FF are 78 to 93 ps, so 1.14 adds at least the 11 ps by which flat
# timing's derates exceed the views (see the hold repair's script)
export CTS_TILE_HOLD_DERATE = 1.14
# For sign-off's clock slew of 60 ps at TT: smaller leaf clusters, and a buffer beside each register
# that its leaf reaches over more than 30 um (see the top's clock tree script).
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 24
export CTS_SINK_BUFFER = BUFx4_ASAP7_75t_L
export CTS_SINK_DISTANCE_UM = 30
# the flush output register and the FIFO state behind flush_ready, clocked after the control mean
export CTS_LATE_REGISTERS = flush_data* flush_pixel* flush_last* u_flush.output_valid* u_flush.u_fifo.read_pointer* \
  u_flush.u_fifo.count*
# At 25 ps the path from flush_ready to the output register closed at +2.6 ps before the ECO
# (top-eco-04); sign-off allows port registers 45.5 ps from the mean, and the tuning 8 ps either way.
export CTS_LATE_PS = 35
# flush_ready's own nets stay out of hold repair; the enable tree behind it gives the hold delay
export CTS_HOLD_KEEP_PORTS = flush_ready
export CTS_SOURCES = flow/oitc_top/hold_keep.tcl
# each group's reset synchronizer on a buffer of its own, tuned to its group's mean
export CTS_SYNC_REGISTERS = *.u_reset.stage1* *.u_reset.stage2*
# slew and capacitance margin of the tree stage's repair, in percent
export CTS_SLEW_MARGIN_PCT = 30
# shift mode's hold and removal, which the flow's constraints leave out, repaired after the tree
export CTS_POST_SCRIPT = flow/oitc_top/cts_shift.tcl
# The shift-mode sessions read the sequential Liberty with held-open clock gates passing the clock
# (the rule in flow/oitc_top/stages.mk says why).
OPEN_GATE = $(B)/kit_open_gate
SHIFT_GATE_LIBS = $(patsubst $(KIT)/%,$(OPEN_GATE)/%,$(filter $(KIT)/asap7sc7p5t_SEQ_%,$(SLOW_LIBS) $(FAST_LIBS)))
SHIFT_LIBS_ENV = SLOW_LIBS="$(patsubst $(KIT)/%,$(OPEN_GATE)/%,$(filter $(KIT)/asap7sc7p5t_SEQ_%,$(SLOW_LIBS))) $(filter-out $(KIT)/asap7sc7p5t_SEQ_%,$(SLOW_LIBS))" \
  FAST_LIBS="$(patsubst $(KIT)/%,$(OPEN_GATE)/%,$(filter $(KIT)/asap7sc7p5t_SEQ_%,$(FAST_LIBS))) $(filter-out $(KIT)/asap7sc7p5t_SEQ_%,$(FAST_LIBS))"
export CTS_POST_LIBS = $(SHIFT_GATE_LIBS)
export CTS_POST_ENV = $(SHIFT_LIBS_ENV)
export CTS_POST_SDC = sdc/oitc_top_shift.sdc
# Only misses are repaired there: with the tree's margin of 10 ps it put 38 ps on flush_ready, whose
# hold in shift mode stood at +9.6 ps, and so took that from the port's setup in func mode.
export CTS_POST_HOLD_MARGIN_PS = 0

# routing: M7 for the top's buses and the tiles' reserved M6 bands; M8 and M9 carry only supply
export ROUTE_SIGNAL_LAYERS = M2-M7
export ROUTE_CLOCK_LAYERS = M4-M7
# The horizontal layers carry the top's buses along the die and over the tiles only the M6 bands are
# free, so M4 and M6 keep nearly all their tracks. A first global route with 0.25 and 0.2 there
# overflowed on 651 M4 and 848 M6 edges, most where the chain bus enters a tile's bands.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.05 M5 0.15 M6 0.0 M7 0.1
export ROUTE_GLOBAL_ARGS = -congestion_iterations 3 -allow_congestion
# Repair at global route is left out: hold repair on 1,585 endpoints had not finished its first pass
# after ten minutes.
export ROUTE_REPAIRS =
# fill of each flavour in use, since the rows of each flavour take only its own fill
export ROUTE_FILL_CELLS = $(foreach vt,L R,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# The ECO's route fills with SLVT too, since its repairs may place SLVT cells (DPL-0050 without them).
export ROUTE_ECO_FILL_CELLS = $(ROUTE_FILL_CELLS) $(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_SL)
# The detailed router's first pass takes about 35 minutes and 18 GB here.
export ROUTE_END_ITERATION = 40

# ECO on the routed database (top-eco-04 onwards). The shared ECO repaired with the flow's constraints,
# in which scan_en and the resets' max_delay bounds make false setup misses, and its detailed route,
# which keeps the untouched wires, stood at 470,704 markers a fifth of the way through its first pass
# (top-eco-03). The top therefore repairs in two sessions of its own with sign-off's functional and
# shift constraints (flow/oitc_top/eco_func.tcl, eco_shift.tcl), and its last session routes again
# the nets that they changed (flow/oitc_top/eco_route.tcl).
LEVEL_ECO_INPUT = $(B)/12_eco_shift.odb
LEVEL_ECO_SCRIPT = flow/oitc_top/eco_route.tcl
export ECO_TOUCHED = $(B)/reports/eco_touched.txt
# With ROUTE_ECO_ALL = 0 the ECO routes again only the nets that the repair changed, and every other net
# keeps its wires and its guide (flow/oitc_top/eco_route.tcl); ROUTE_ECO_NEIGHBOURS then routes again the
# other nets of every standard cell on a changed net, and a route that stops on a pin without an access
# point (DRT-1231) runs again with that cell's nets unwired, at most ROUTE_ECO_RETRIES times. At the top
# that stopped in the third pass each time (top-eco-07 on the scan enable of a register beside a new hold
# buffer, top-eco-08 with the neighbours on another register's data input). Both stopped nets kept a
# segment that ends without extension on a global-routing cell boundary just short of the pin's access
# point; ROUTE_ECO_SPLIT_ENDS routes such nets again too. The route of every net (ROUTE_ECO_ALL = 1,
# top-eco-09) took 2 h 54 min and ended with 8 markers on chain bus nets at the tiles' outlines, one of
# them a short that sign-off's LVS counts (top-signoff-04), so the ECO routes incrementally again, and
# also routes again the nets that the route stage's own markers name (ROUTE_ECO_DRC_REPORT). These names
# stay outside ECO_%, which the repair sessions' stamps read.
export ROUTE_ECO_ALL = 0
export ROUTE_ECO_NEIGHBOURS = 1
export ROUTE_ECO_SPLIT_ENDS = 1
export ROUTE_ECO_RETRIES = 2
export ROUTE_ECO_DRC_REPORT = $(B)/reports/route_drc.rpt
# The reserved M6 bands in the tile's coordinates: a net whose guide crosses a tile's obstruction gets
# a guide in the nearest band and is routed again (flow/oitc_top/eco_route.tcl).
export ROUTE_ECO_BANDS = $(GRID_RESERVED_M6)
# the routed database's extraction, which both repair sessions read (flow/oitc_top/eco_extract.tcl)
export ECO_EXTRACTED = $(B)/eco_extracted.spef
export ECO_FUNC_SDC = sdc/oitc_top_func.sdc
export ECO_SHIFT_SDC = sdc/oitc_top_shift.sdc
# Sign-off's clock-pin slew limit is 60 ps at TT. The slowest clock pin read 77.7 ps at SS on the
# extraction of top-route-04 and 67.1 ps at TT in sign-off, so SS reads about 1.16 times TT there. On a
# long leaf, where the wire sets the slew, SS reads only 1.04 times TT (u_flush.count[2]: 63.8 ps at SS,
# 61.2 ps at TT in top-signoff-05). The repair judges a changed clock net on its old wire: top-eco-10
# left u_flush.count[2] at 53.1 ps at SS on the routed database's extraction, and the ECO's route gave
# the net a new wire on which it read 63.8 ps (the same extractor on top-final-10). So the limit at SS
# is 60 ps less those 11 ps of the new route, rounded down: on top-route-08 it splits that one leaf in
# three and touches no other clock net (clock-slew-probe-01).
export ECO_CLOCK_SLEW_PS = 50
export ECO_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
# Sinks that stay over once their driver is the largest buffer get a buffer beside them, one for at
# most eight sinks.
export ECO_CLOCK_SINK_BUFFER = BUFx6f_ASAP7_75t_L
export ECO_CLOCK_SINK_GROUP = 8
export ECO_SLEW_MARGIN_PCT = 10
export ECO_CAP_MARGIN_PCT = 10
# Margins for the new route of the changed nets and for the wires of the cells that the repair adds.
export ECO_SETUP_MARGIN_PS = 10
export ECO_HOLD_MARGIN_PS = 8
# flush_ready's fanout cone, up to the nets into single registers, stays out of the ECO's hold repair
# (flow/oitc_top/eco_func.tcl says why)
export ECO_HOLD_KEEP_CONE = flush_ready
# The banks' lead on the routed tree (flow/oitc_top/eco_func.tcl, step 0): the specification's window
# at FF, its bound at every corner (the tile takes 60 ps as its read data's earliest arrival, which
# holds while the lead stays under 136 ps), the margin inside both below which a bank is retuned, and
# the masters that its clock driver may take. SLVT is left out: it moves the lead about three times as
# much at SS as at FF (leadopt-probe-01).
export ECO_BANK_LEAD_FF_PS = 60 80
export ECO_BANK_LEAD_MAX_PS = 136
export ECO_BANK_LEAD_MARGIN_PS = 4
# Cells of the bank clock that take a master of their own after the plans: none (flow/oitc_top/eco_func.tcl
# says why the earlier choice was dropped).
export ECO_BANK_MASTERS =
# The lead that a plan's routed nets lose against this session's figures, at both corners, and the
# hold that the banks' inputs are repaired to beyond the others' (flow/oitc_top/eco_func.tcl; the ECO's
# log on release-build-04 against lead-probe-06 and bankhold-probe-01).
export ECO_BANK_LEAD_ROUTE_PS = 5
export ECO_BANK_HOLD_EXTRA_PS = 8
export ECO_BANK_DRIVERS = BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The fragment valid ports' buffer chains, made SLVT after hold repair, and the SLVT buffers added in
# front of a tile or the hold buffers taken out (flow/oitc_top/eco_func.tcl, step 5; flatvt-probe-01,
# flatplan-probe-01).
export ECO_VALID_CHAIN_PORTS = $(foreach g,0 1 2 3 4 5 6 7,frag$(g)_valid)
export ECO_VALID_CHAIN_ADD = frag2_valid 1 frag0_valid -1 frag3_valid -1 frag6_valid -1 frag7_valid -2
# The shift session now repairs the scan inputs too, whose hold the functional session has already
# brought to its 8 ps in the functional mode; at 12 ps it added 420 buffers on top-route-06's database
# to lift scan paths from 8 to 12 ps (eco-shift-probe-01), so it keeps the functional margin.
export ECO_SHIFT_HOLD_MARGIN_PS = 8
# The tiles' clock pins while setup is repaired: the SDC's 27 ps of setup uncertainty and the 16 ps
# by which flat timing with the derates needs more setup at a tile's inputs than the views give; the
# hold uncertainty stays the SDC's 8 ps.
export ECO_TILE_SETUP_UNCERTAINTY_PS = 43
export ECO_TILE_HOLD_UNCERTAINTY_PS = 8
# the SDC's setup uncertainty of core_clk, kept at clock pins whose hold uncertainty the ECO raises
export ECO_SDC_SETUP_UNCERTAINTY_PS = 27
# The registers behind flush_ready keep the design review's 20 ps of setup at SS while setup is
# repaired (27 + 20 ps of uncertainty), and setup repair may swap cells to SLVT as well as LVT and RVT
# (flow/oitc_top/eco_func.tcl, step 3).
export ECO_MARGIN_PORTS = flush_ready
export ECO_MARGIN_SETUP_UNCERTAINTY_PS = 47
export ECO_SETUP_VT = SLVT
# After hold repair, a register behind those ports with less than 14 ps of hold at FF in the session
# (which read at least 5 ps more there than sign-off did on top-final-12) and more than 50 ps of setup
# at SS gets an LVT BUFx2 in front of its data pin, about 11 ps at FF and 21 ps at SS, which leaves
# flat timing, about 20 ps stricter on these paths, some setup.
export ECO_MARGIN_HOLD_PS = 14
export ECO_MARGIN_HOLD_SETUP_PS = 50
export ECO_MARGIN_HOLD_BUFFER = BUFx2_ASAP7_75t_L
# At the clock tree, setup repair spent 2,100 iterations on the flush output register's enable
# without gain, so the ECO's repair is bounded. On the routed top its buffer removal crashed (signal
# 11 in Resizer::stitchTrees) and its rebuffering stopped on a net whose global route misses a pin
# (RSZ-0074), so setup is repaired by sizing, threshold swaps and pin swaps only.
export ECO_REPAIR_ARGS = -max_iterations 600 -skip_buffer_removal -skip_buffering -skip_gate_cloning

# Closing ECO on the ECO's routed database (flow/oitc_top/close_fix.tcl), whose routed database the
# threshold pass below takes. Its margins: hold and setup left for the route of the changed nets; the setup that
# flat timing needs on paths from the input ports beyond this session's figures (32.4 ps measured on
# flush_ready's on release-build-05, flatcal-probe-01, and up to 9 ps more once a first layout of this
# stage had repaired and routed them again, own-flat-release-04); on the fragment valid ports' paths
# into the tiles, the differences measured for each port (setup at SS, hold at FF) and margins beyond
# them. An SLVT BUFx2 on a valid chain is taken as 16 ps at SS and 9 ps at FF, an LVT swap of one as
# 5 ps and 2 ps more. The route keeps the wires of every net that the stage did not change: the
# changed cells' other nets, clock nets among them, and the kept nets with a split end: after a
# route of 524 of them again (top-close-03), flat timing read every valid port about 4 ps worse in
# setup and 5 ps better in hold, unchanged chains too (not traced net by net).
export CLOSE_EXTRACTED = $(B)/close_extracted.spef
# the ECO route's markers, whose nets get a guide in a reserved band and are routed again
export CLOSE_MARKER_REPORT = $(B)/reports/eco_drc.rpt
export CLOSE_HOLD_MARGIN_PS = 5
export CLOSE_SETUP_MARGIN_PS = 5
export CLOSE_PORT_SETUP_PS = 45
export CLOSE_VALID_CORRECTIONS = frag0_valid {51.9 10.5} frag1_valid {52.5 10.2} frag2_valid {51.7 10.5} \
  frag3_valid {53.0 10.0} frag4_valid {51.7 10.5} frag5_valid {52.2 10.2} frag6_valid {51.9 10.5} frag7_valid {52.3 10.2}
export CLOSE_TILE_SETUP_MARGIN_PS = 4
export CLOSE_TILE_HOLD_MARGIN_PS = 3
export CLOSE_CHAIN_BUFFER_PS = 16 9
export CLOSE_CHAIN_LVT_PS = 5 2
export CLOSE_CHAIN_MIN_GAIN_PS = 2
export CLOSE_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export CLOSE_ROUTE_NEIGHBOURS = 0
export CLOSE_ROUTE_SPLIT_ENDS = 0

# Threshold pass on the closing ECO's routed database (flow/oitc_top/close_vt.tcl), whose database the
# final stage takes: the setup that flat timing needs on paths from the input ports, read on the
# routed wires' own extraction, so that no route's change of wire comes after it. On release-build-07
# flat timing read flush_ready's worst path 33.6 ps worse than this session did (flush_data[78]: 28.7 ps
# here, -4.9 ps there). The swaps took it to 39.1 ps of the 45 asked for, and flat timing of the
# swapped netlist on sign-off's parasitics then read +5.4 ps (vt-close-trial-01).
DB_BEFORE_FINAL = $(B)/12_close_vt.odb
export VT_CLOSE_EXTRACTED = $(B)/vt_close_extracted.spef
export VT_CLOSE_SWAPS = $(B)/reports/close_vt_swaps.txt
export VT_CLOSE_PORT_SETUP_PS = 45
export VT_CLOSE_ITERATIONS = 300

# GDS: the kit's cells and the tile's own layout; the kit ships no layout of the banks, which stay empty
export GDS_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export MACRO_GDS = $(TILE_VIEWS)/oitc_tile.gds
export GDS_ALLOW_EMPTY = $(BANK_CELL)
