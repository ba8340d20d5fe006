# The top's own stages, read after flow/common/stages.mk

# points on the M9 straps under each bump, as sign-off's power sources
signoff/oitc_top_bumps.toml: $(B)/4_grid.odb flow/oitc_top/bumps.py
	IN_DB=$< OUT_TOML=$@ $(OPENROAD) -python flow/oitc_top/bumps.py > $(B)/logs/bumps.log 2>&1 \
	  || { tail -20 $(B)/logs/bumps.log; exit 1; }
	@grep BUMPS $(B)/logs/bumps.log

# placed timing at the slow corner in each sign-off mode
TIMING_MODES = func shift mbist
$(B)/reports/timing_%.txt: $(B)/8_place.odb sdc/oitc_top_%.sdc sdc/oitc_top.sdc flow/oitc_top/timing.tcl
	$(call openroad,timing_$*,flow/oitc_top/timing.tcl,$<,)

.PHONY: bumps timing
bumps: signoff/oitc_top_bumps.toml
timing: $(TIMING_MODES:%=$(B)/reports/timing_%.txt)

# the top's own clock tree reads the tile's view for its latency
$(B)/9_cts.odb: $(MACRO_LIBS_FAST) $(TILE_LIB_SLOW)

# The reserved M6 bands are the top's own tracks, so global routing here does not look for the
# tile's obstructions of them.
$(B)/10_grt.odb: private GRID_RESERVED_M6 =

# the top's GDS takes the tile's
$(B)/$(DESIGN).gds: $(MACRO_GDS)

# The top's ECO repairs in two sessions of its own, in sign-off's functional and shift modes, ahead
# of the shared ECO stage, which then routes every signal net again (LEVEL_ECO_SCRIPT).
ECO_REPAIR_VARS = ECO_% CTS_HOLD_KEEP_PORTS CTS_TILE_HOLD_DERATE ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENTS ROUTE_GLOBAL_ARGS PLACE_VT
$(eval $(call stamp,eco_func,flow/oitc_top/eco_func.tcl flow/oitc_top/hold_keep.tcl flow/common/open_corners.tcl $(SDC_FILES) $(ECO_FUNC_SDC),$(ECO_REPAIR_VARS)))
$(eval $(call stamp,eco_shift,flow/oitc_top/eco_shift.tcl flow/oitc_top/hold_keep.tcl flow/common/open_corners.tcl $(SDC_FILES) $(ECO_SHIFT_SDC),$(ECO_REPAIR_VARS)))

# The routed database's extraction, for both repair sessions. It is made in a session that writes no
# database, since the extractor rewrites each net's wire in its own order and drops the router's
# patches, and the ECO's route keeps the wires of the nets that the repair left alone.
$(eval $(call stamp,eco_extract,flow/oitc_top/eco_extract.tcl flow/common/open.tcl,ECO_EXTRACT_%))
$(ECO_EXTRACTED): $(B)/11_route.odb $(B)/stamps/eco_extract
	@mkdir -p $(B)/logs
	IN_DB=$< OUT_FILE=$@ STAGE=eco_extract $(OPENROAD) flow/oitc_top/eco_extract.tcl > $(B)/logs/eco_extract.log 2>&1 \
	  || { tail -20 $(B)/logs/eco_extract.log; exit 1; }
	@if grep -q "^\[ERROR" $(B)/logs/eco_extract.log; then grep "^\[ERROR" $(B)/logs/eco_extract.log; exit 1; fi

$(B)/12_eco_func.odb: $(B)/11_route.odb $(ECO_EXTRACTED) $(B)/stamps/eco_func $(FAST_LIBS) $(MACRO_LIBS_FAST)
	$(call openroad,eco_func,flow/oitc_top/eco_func.tcl,$<,$@)

# The shift-mode sessions (the tree's and the ECO's) read run-time copies of the sequential Liberty in
# which a clock gate held open passes the rising edge. As the kit writes them, each clock gate's
# combinational_fall arc carries the condition "(ENA) + (!ENA * SE)". In shift mode test_mode holds SE
# high, the condition holds, and OpenSTA then disables the gate's unconditioned rising arc: every
# register behind the top's 26 clock gates (the FIFO slots and the groups' chain registers) lost its
# clock in those sessions, which neither timed them nor counted them in the port budgets' mean
# arrival. Sign-off times them. The copies (SHIFT_SLOW_LIBS, SHIFT_FAST_LIBS in the settings) drop
# that one condition, and the rule fails unless it found and removed it.
gate_condition = grep -A1 'timing_type : combinational_fall;' $(1) | grep -c 'when : "(ENA) + (!ENA \* SE)";'
$(OPEN_GATE)/%.lib: $(KIT)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.tmp
	@found=$$($(call gate_condition,$<)); left=$$($(call gate_condition,$@.tmp)); \
	  if [ "$$found" -eq 0 ] || [ "$$left" -ne 0 ]; then \
	    echo "open_gate: $< has $$found gate conditions, $$left left after the edit"; rm $@.tmp; exit 1; fi; \
	  echo "open_gate: $$found gate conditions dropped from $(notdir $<)"
	@mv $@.tmp $@

$(B)/12_eco_shift.odb: $(B)/12_eco_func.odb $(ECO_EXTRACTED) $(B)/stamps/eco_shift $(SHIFT_GATE_LIBS)
	$(call openroad,eco_shift,flow/oitc_top/eco_shift.tcl,$<,$@,$(SHIFT_LIBS_ENV))

.PHONY: eco-func eco-shift
eco-func: $(B)/12_eco_func.odb
eco-shift: $(B)/12_eco_shift.odb

# the nets that the repair sessions changed, for the ECO's route
$(B)/reports/eco_touched.txt: $(B)/12_eco_shift.odb $(B)/11_route.odb flow/oitc_top/eco_touched.py
	@mkdir -p $(@D)
	ROUTED_DB=$(B)/11_route.odb IN_DB=$< OUT_FILE=$@ $(OPENROAD) -python flow/oitc_top/eco_touched.py > $(B)/logs/eco_touched.log 2>&1 \
	  || { tail -20 $(B)/logs/eco_touched.log; exit 1; }
	@grep eco_touched: $(B)/logs/eco_touched.log
$(B)/12_eco.odb: $(B)/reports/eco_touched.txt

# The closing ECO on the ECO's routed database (flow/oitc_top/close_fix.tcl): its extraction, made as
# the ECO's is, the repair session, the nets that it changed, and their route by the ECO's route
# script in a folder of its own (close/), with every other wire kept.
$(eval $(call stamp,close_extract,flow/oitc_top/eco_extract.tcl flow/common/open.tcl,ECO_EXTRACT_%))
$(CLOSE_EXTRACTED): $(B)/12_eco.odb $(B)/stamps/close_extract
	@mkdir -p $(B)/logs
	IN_DB=$< OUT_FILE=$@ STAGE=close_extract $(OPENROAD) flow/oitc_top/eco_extract.tcl > $(B)/logs/close_extract.log 2>&1 \
	  || { tail -20 $(B)/logs/close_extract.log; exit 1; }
	@if grep -q "^\[ERROR" $(B)/logs/close_extract.log; then grep "^\[ERROR" $(B)/logs/close_extract.log; exit 1; fi

$(eval $(call stamp,close_fix,flow/oitc_top/close_fix.tcl flow/oitc_top/band_guides.tcl flow/common/open_corners.tcl $(SDC_FILES) $(ECO_FUNC_SDC),CLOSE_% ECO_% SYNTH_DONT_USE ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENTS ROUTE_GLOBAL_ARGS PLACE_VT))
$(B)/12_close_fix.odb: $(B)/12_eco.odb $(CLOSE_EXTRACTED) $(B)/stamps/close_fix $(FAST_LIBS) $(MACRO_LIBS_FAST)
	$(call openroad,close_fix,flow/oitc_top/close_fix.tcl,$<,$@)

$(B)/reports/close_touched.txt: $(B)/12_close_fix.odb $(B)/12_eco.odb flow/oitc_top/eco_touched.py
	ROUTED_DB=$(B)/12_eco.odb IN_DB=$< OUT_FILE=$@ $(OPENROAD) -python flow/oitc_top/eco_touched.py > $(B)/logs/close_touched.log 2>&1 \
	  || { tail -20 $(B)/logs/close_touched.log; exit 1; }
	@grep eco_touched: $(B)/logs/close_touched.log

# The ECO route's own markers name the nets that are routed again beside the changed ones.
$(eval $(call stamp,close_route,flow/oitc_top/eco_route.tcl flow/common/open.tcl,ROUTE_ECO_% ROUTE_FILL_CELLS ROUTE_END_ITERATION CLOSE_ROUTE_%))
$(B)/12_close.odb: $(B)/12_close_fix.odb $(B)/reports/close_touched.txt $(B)/stamps/close_route
	@mkdir -p $(B)/close/logs $(B)/close/reports
	$(call openroad,close_route,flow/oitc_top/eco_route.tcl,$<,$@,B=$(B)/close ECO_TOUCHED=$(B)/reports/close_touched.txt ROUTE_ECO_DRC_REPORT=$(CLOSE_MARKER_REPORT) ROUTE_ECO_NEIGHBOURS=$(CLOSE_ROUTE_NEIGHBOURS) ROUTE_ECO_SPLIT_ENDS=$(CLOSE_ROUTE_SPLIT_ENDS))

.PHONY: close
close: $(B)/12_close.odb

# The closing ECO's threshold pass on its routed database (flow/oitc_top/close_vt.tcl): the routed
# database's extraction, made as the ECO's is, the session that chooses threshold swaps, and the swaps
# made on the routed database (flow/oitc_top/close_vt_apply.py), which need no route.
$(eval $(call stamp,vt_close_extract,flow/oitc_top/eco_extract.tcl flow/common/open.tcl,ECO_EXTRACT_%))
$(VT_CLOSE_EXTRACTED): $(B)/12_close.odb $(B)/stamps/vt_close_extract
	@mkdir -p $(B)/logs
	IN_DB=$< OUT_FILE=$@ STAGE=vt_close_extract $(OPENROAD) flow/oitc_top/eco_extract.tcl > $(B)/logs/vt_close_extract.log 2>&1 \
	  || { tail -20 $(B)/logs/vt_close_extract.log; exit 1; }
	@if grep -q "^\[ERROR" $(B)/logs/vt_close_extract.log; then grep "^\[ERROR" $(B)/logs/vt_close_extract.log; exit 1; fi

$(eval $(call stamp,close_vt,flow/oitc_top/close_vt.tcl flow/common/open_corners.tcl $(SDC_FILES) $(ECO_FUNC_SDC),VT_CLOSE_% CLOSE_HOLD_MARGIN_PS ECO_SETUP_VT ECO_SDC_SETUP_UNCERTAINTY_PS ECO_TILE_HOLD_UNCERTAINTY_PS SYNTH_DONT_USE ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS PLACE_VT))
$(VT_CLOSE_SWAPS): $(B)/12_close.odb $(VT_CLOSE_EXTRACTED) $(B)/stamps/close_vt $(FAST_LIBS) $(MACRO_LIBS_FAST)
	$(call openroad,close_vt,flow/oitc_top/close_vt.tcl,$<,)

$(B)/12_close_vt.odb: $(B)/12_close.odb $(VT_CLOSE_SWAPS) flow/oitc_top/close_vt_apply.py
	$(call openroad,close_vt_apply,flow/oitc_top/close_vt_apply.py,$<,$@,SWAPS=$(VT_CLOSE_SWAPS))
	@grep close_vt_apply: $(B)/logs/close_vt_apply.log

.PHONY: close-vt
close-vt: $(B)/12_close_vt.odb
