TOP = $(MAKE) --no-print-directory -f flow/common/stages.mk -f flow/oitc_top/stages.mk LEVEL=oitc_top
TOP_BUILD = build/oitc_top
TOP_STAGES = synth floorplan pins grid scan gplace stitch place cts grt route eco-func eco-shift eco close close-vt final gds

.PHONY: $(TOP_STAGES:%=top-%) top-check top-floorplan-check top-timing top-bumps top-early top-early-synth

# top flow, one target a stage, on the tile's views; the GDS also takes the tile's
$(TOP_STAGES:%=top-%): tile-views
	$(TOP) $(@:top-%=%)
top-gds: tile-gds

# top checks on the placed database
top-check: top-place
	$(TOP) check-8_place

top-floorplan-check: top-place
	python3 scripts/check_floorplan.py flow/oitc_top/targets.toml $(TOP_BUILD)/8_place.odb

# placed timing in each sign-off mode
top-timing: top-place
	$(TOP) timing

# sign-off's power sources, from the grid
top-bumps: top-grid
	$(TOP) bumps

top-early: top-place
	signoff run signoff/oitc_top.toml --early $(TOP_BUILD)/8_place.odb --out build/signoff_early_top -j 4

top-early-synth: top-synth
	signoff run signoff/oitc_top.toml --early $(TOP_BUILD)/1_synth.v --out build/signoff_early_top -j 4

