# release 2.0, the two-lane tap sutlej_mdr_2lane: release 1.3's top at LANES=2 with both lane back
# ends as instances of the hardened block mdr_lane_back, built in its own folder

LANE ?= build/lane
LANE_EARLY ?= $(LANE)/early
LANE_VIEWS ?= $(LANE)/views

TAP := $(TWOLANE)/flow
TAP_VIEWS := $(TWOLANE)/views
TAP_SDC := constraints/twolane/flow.sdc constraints/twolane/functional.sdc
TAP_MODE_SDC := constraints/twolane/func.sdc constraints/twolane/shift.sdc
TAP_CONFIG := signoff/sutlej_mdr_2lane.toml

# the block's views, netlist, placement log and GDS
# They are order-only prerequisites, hashed into the stamps, so that a clean build makes the block
# first and a rebuilt block reruns the tap only where their content changed.
TAP_BLOCK_LEF := $(LANE_VIEWS)/mdr_lane_back.lef
TAP_BLOCK_SLOW := $(LANE_VIEWS)/mdr_lane_back_ss.lib
TAP_BLOCK_FAST := $(LANE_VIEWS)/mdr_lane_back_ff.lib
TAP_BLOCK_NETLIST := $(LANE)/synth.v
TAP_BLOCK_GDS := $(LANE)/final.gds
TAP_BLOCK_SEGMENTS := $(LANE)/place.log

TAP_ENV := BUILD_DIR=$(TAP) FLOW_SDC=constraints/twolane/flow.sdc BLOCK_LEF=$(TAP_BLOCK_LEF) \
	BLOCK_LIB_SLOW=$(TAP_BLOCK_SLOW) BLOCK_LIB_FAST=$(TAP_BLOCK_FAST) MEMORY_CLOCK_TARGETS=flow/twolane/memory_clock_targets.txt MEMORY_CLOCK_TRIM=1
TAP_INPUTS := $(TAP_SDC) flow/twolane/libraries.tcl $(LIBRARIES)
TAP_BLOCK_VIEWS := $(TAP_BLOCK_LEF) $(TAP_BLOCK_SLOW) $(TAP_BLOCK_FAST)

.PHONY: tap-synth tap-floorplan tap-place tap-clock-tree tap-route tap-eco tap-gds tap-views tap-early tap-slack \
	tap-gate tap-picture tap-check-floorplan tap-flow tap-memory-clocks

# a stamp that also holds the block's files
define tap_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

define tap_run
	$(TAP_ENV) $(1) > $(TAP)/$(2).log 2>&1 || (tail -20 $(TAP)/$(2).log; exit 1)
endef

# synthesis of the top, the block a black box timed by its slow view
TAP_SYNTH_LIB := $(LANE_VIEWS)/mdr_lane_back_ss.lib

$(TAP)/synth.sums: $(TWOLANE_RTL) twolane/design.json tools/synth_level.tcl $(TAP_SDC) tools/tools.mk FORCE | $(TAP_SYNTH_LIB)
	$(call tap_stamp,$(TAP_SYNTH_LIB))

$(TAP)/synth.v: $(TAP)/synth.sums
	$(call tap_run,SYNTH_TOP=sutlej_mdr SYNTH_SDC=constraints/twolane/flow.sdc SYNTH_BLACKBOXES=mdr_lane_back \
		SYNTH_BLOCK_LIBS="$(TAP_SYNTH_LIB)" $(SYNTHESIZE_LEVEL) $@ $(TAP) $(TWOLANE_RTL),synth)

tap-synth: $(TAP)/synth.v

# L outline from the cells of the top and both blocks, memories, blocks, pins, taps, grid, scan flops
$(TAP)/floorplan.sums: $(TAP)/synth.v flow/twolane/floorplan.tcl flow/twolane/power_grid.tcl flow/scan_replace.tcl \
		$(TAP_INPUTS) FORCE | $(TAP_BLOCK_NETLIST) $(TAP_BLOCK_LEF)
	$(call tap_stamp,$(TAP_BLOCK_NETLIST) $(TAP_BLOCK_LEF))

$(TAP)/floorplan.odb $(TAP)/floorplan.def &: $(TAP)/floorplan.sums
	$(call tap_run,BLOCK_NETLIST=$(TAP_BLOCK_NETLIST) BLOCK_UNTIMED=1 $(LAYOUT) flow/twolane/floorplan.tcl,floorplan)

tap-floorplan: $(TAP)/floorplan.def

# placement, scan chains through both blocks, timing repair, and a first global route for congestion
$(TAP)/place.sums: $(TAP)/floorplan.odb flow/twolane/place.tcl flow/twolane/scan_stitch.tcl $(TAP_INPUTS) FORCE | $(LANE)/placed.def $(TAP_BLOCK_VIEWS)
	$(call tap_stamp,$(TAP_BLOCK_SEGMENTS) $(TAP_BLOCK_VIEWS))

$(TAP)/placed.odb $(TAP)/placed.def &: $(TAP)/place.sums
	$(call tap_run,BLOCK_SEGMENTS=$(TAP_BLOCK_SEGMENTS) $(LAYOUT) flow/twolane/place.tcl,place)

tap-place: $(TAP)/placed.def

# clock tree with the blocks on it, memories hung on the register tree, hold repair
$(TAP)/clock_tree.sums: $(TAP)/placed.odb flow/twolane/clock_tree.tcl flow/memory_clocks.tcl flow/twolane/memory_clock_targets.txt \
		$(TAP_INPUTS) FORCE | $(TAP_BLOCK_VIEWS)
	$(call tap_stamp,$(TAP_BLOCK_VIEWS))

$(TAP)/clock_tree.odb $(TAP)/clock_tree.def &: $(TAP)/clock_tree.sums
	$(call tap_run,$(LAYOUT) flow/twolane/clock_tree.tcl,clock_tree)

tap-clock-tree: $(TAP)/clock_tree.def

# global and detailed routing, by release 1.0's stage with the block's views loaded
$(TAP)/route.sums: $(TAP)/clock_tree.odb flow/twolane/stage.tcl flow/route.tcl flow/checks.tcl $(TAP_INPUTS) FORCE | $(TAP_BLOCK_VIEWS)
	$(call tap_stamp,$(TAP_BLOCK_VIEWS))

$(TAP)/routed.odb $(TAP)/routed.def &: $(TAP)/route.sums
	$(call tap_run,TAP_STAGE=flow/route.tcl $(LAYOUT) flow/twolane/stage.tcl,route)

tap-route: $(TAP)/routed.def

# memory clock leads moved back into their bands on the extracted wires, last repairs and
# threshold recovery
$(TAP)/eco.sums: $(TAP)/routed.odb flow/twolane/stage.tcl flow/eco.tcl flow/checks.tcl flow/memory_clocks.tcl \
		flow/twolane/memory_clock_targets.txt $(TAP_INPUTS) FORCE | $(TAP_BLOCK_VIEWS)
	$(call tap_stamp,$(TAP_BLOCK_VIEWS))

$(TAP)/final.odb $(TAP)/final.def $(TAP)/final.v &: $(TAP)/eco.sums
	$(call tap_run,TAP_STAGE=flow/eco.tcl TAP_SETUP_MARGIN=5 $(LAYOUT) flow/twolane/stage.tcl,eco)

tap-eco: $(TAP)/final.def

# GDS with the kit's cells and both blocks merged in
$(TAP)/gds.sums: $(TAP)/final.def flow/twolane/stream.py tools/tools.mk FORCE | $(TAP_BLOCK_GDS) $(TAP_BLOCK_LEF)
	$(call tap_stamp,$(TAP_BLOCK_GDS) $(TAP_BLOCK_LEF))

$(TAP)/final.gds: $(TAP)/gds.sums
	$(call tap_run,LAYOUT_DEF=$(TAP)/final.def BLOCK_GDS=$(TAP_BLOCK_GDS) $(GDS_MERGE) flow/twolane/stream.py,gds)

tap-gds: $(TAP)/final.gds

tap-flow: tap-gds

# views of the tap: Liberty of each mode at SS and FF, one corner a session with the block's view of
# the same mode and corner, netlist, SPEF, SDC, GDS, LEF
TAP_VIEW_FILES := $(addprefix $(TAP_VIEWS)/sutlej_mdr,_ss.lib _ff.lib _shift_ss.lib _shift_ff.lib _func.sdc _shift.sdc .v .spef)

TAP_BLOCK_SHIFT_VIEWS := $(LANE_VIEWS)/mdr_lane_back_shift_ss.lib $(LANE_VIEWS)/mdr_lane_back_shift_ff.lib

$(TAP)/views.sums: $(TAP)/final.odb flow/twolane/stage.tcl flow/mode_sdc.tcl flow/views.tcl $(TAP_MODE_SDC) $(TAP_INPUTS) FORCE \
		| $(TAP_BLOCK_VIEWS) $(TAP_BLOCK_SHIFT_VIEWS)
	$(call tap_stamp,$(TAP_BLOCK_VIEWS) $(TAP_BLOCK_SHIFT_VIEWS))

# Release 1.0's view scripts write into the stage folder, and the views are copied out from there.
$(TAP_VIEW_FILES) &: $(TAP)/views.sums
	@mkdir -p $(TAP)/views/work $(TAP_VIEWS)
	$(call tap_run,TAP_STAGE=flow/mode_sdc.tcl VIEW_MODE=func VIEW_SDC=constraints/twolane/func.sdc $(LAYOUT) flow/twolane/stage.tcl,views_func)
	$(call tap_run,TAP_STAGE=flow/mode_sdc.tcl VIEW_MODE=shift VIEW_SDC=constraints/twolane/shift.sdc $(LAYOUT) flow/twolane/stage.tcl,views_shift)
	for mode in func shift; do for corner in slow fast; do \
		view=$$(test $$mode = func || echo $${mode}_); \
		$(TAP_ENV) BLOCK_LIB_SLOW=$(LANE_VIEWS)/mdr_lane_back_$${view}ss.lib BLOCK_LIB_FAST=$(LANE_VIEWS)/mdr_lane_back_$${view}ff.lib \
			TAP_STAGE=flow/views.tcl VIEW_MODE=$$mode VIEW_CORNER=$$corner $(LAYOUT) flow/twolane/stage.tcl \
			> $(TAP)/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(TAP)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cp $(TAP)/views/sutlej_mdr_ss.lib $(TAP)/views/sutlej_mdr_ff.lib $(TAP)/views/sutlej_mdr_shift_ss.lib \
		$(TAP)/views/sutlej_mdr_shift_ff.lib $(TAP)/views/sutlej_mdr_func.sdc $(TAP)/views/sutlej_mdr_shift.sdc $(TAP_VIEWS)/
	cp $(TAP)/views/work/sutlej_mdr_slow.v $(TAP_VIEWS)/sutlej_mdr.v
	cp $(TAP)/views/work/sutlej_mdr_slow.spef $(TAP_VIEWS)/sutlej_mdr.spef

$(TAP)/abstract.sums: $(TAP)/final.odb flow/abstract.tcl tools/tools.mk FORCE
	$(stamp)

$(TAP)/sutlej_mdr.lef: $(TAP)/abstract.sums
	$(call tap_run,$(LAYOUT) flow/abstract.tcl,abstract)

$(TAP_VIEWS)/sutlej_mdr.lef: $(TAP)/sutlej_mdr.lef
	@mkdir -p $(@D)
	cp $< $@

$(TAP_VIEWS)/sutlej_mdr.gds: $(TAP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

tap-views: $(TAP_VIEW_FILES) $(TAP_VIEWS)/sutlej_mdr.gds $(TAP_VIEWS)/sutlej_mdr.lef

# sign-off's early look at the placed tap, and its slack and electrical checks on the final one
tap-early: $(TAP)/placed.def
	$(SIGNOFF) run $(TAP_CONFIG) --early $< --out $(TAP)/signoff-early

tap-slack: $(TAP)/final.def $(TAP)/final.gds
	$(SIGNOFF) run $(TAP_CONFIG) --only slack,electrical --out $(TAP)/signoff-slack

tap-gate: $(TAP)/final.def
	python3 scripts/flow_gate.py $(TAP)

# picture of the routed tap, from the final DEF, and of its GDS
$(TAP)/picture.sums: $(TAP)/final.def $(TAP)/final.gds flow/twolane/picture.tcl scripts/tap_gds_picture.py tools/tools.mk FORCE
	$(stamp)

$(TAP)/routed.png $(TAP)/routed_gds.png &: $(TAP)/picture.sums
	$(call tap_run,PICTURE_DEF=$(TAP)/final.def PICTURE_PNG=$(TAP)/routed.png PICTURE_WIDTH=1200 $(PICTURE) flow/twolane/picture.tcl,picture)
	$(call tap_run,$(GDS_MERGE) scripts/tap_gds_picture.py -rd gds=$(TAP)/final.gds -rd png=$(TAP)/routed_gds.png,gds_picture)

tap-picture: $(TAP)/routed.png $(TAP)/routed_gds.png

# the outline as derived, the blocks' places and the pins, on the placed DEF
# outline and derivation, utilization measured from the floorplan and placed DEFs, blocks, memories,
# pins, and signal layers of the routed DEF and the layout scripts
TAP_ROUTING_SCRIPTS := $(wildcard flow/twolane/*.tcl) flow/route.tcl flow/eco.tcl

tap-check-floorplan: $(TAP)/placed.def $(TAP)/floorplan.rpt $(TAP)/floorplan.def $(TAP)/final.def $(LANE)/floorplan.def \
		$(LANE)/placed.def scripts/tap_check_floorplan.py scripts/check_floorplan.py
	python3 scripts/tap_check_floorplan.py $(TAP)/placed.def --derivation $(TAP)/floorplan.rpt --lef $(TAP_BLOCK_LEF) \
		--floorplan $(TAP)/floorplan.def --block-floorplan $(LANE)/floorplan.def --block-placed $(LANE)/placed.def \
		--routed $(TAP)/final.def --flow $(TAP_ROUTING_SCRIPTS)

# memory and block clock arrivals at SS on the final design
# The block's lines come with the memories', since the report takes every macro.
$(TAP)/memory_clocks_final.rpt: $(TAP)/final.odb scripts/memory_clocks.tcl flow/memory_clocks.tcl flow/twolane/stage.tcl $(TAP_INPUTS)
	$(call tap_run,TAP_STAGE=scripts/memory_clocks.tcl MEMORY_CLOCK_DB=$< MEMORY_CLOCK_REPORT=$@ $(LAYOUT) flow/twolane/stage.tcl,memory_clocks_final)

tap-memory-clocks: $(TAP)/memory_clocks_final.rpt
	@cat $<

# least favourable alignment of the chip's bump array over the tap, by the flow's own drop analysis
# at the workload's power of the last whole sign-off runs, each block at its own run's power
# The whole period is searched in coarse steps, then a window of one step around each rail's worst
# in fine steps, in four sessions side by side.
TAP_FEED := $(TAP)/feed_alignment
TAP_FEED_STEP_X ?= 2.7
TAP_FEED_STEP_Y ?= 2.5
TAP_FEED_FINE ?= 0.3 0.25
TAP_FEED_POWER ?= build/signoff/sutlej_mdr_2lane/power/instances.tsv
TAP_FEED_BLOCK ?= build/signoff/mdr_lane_back/report.json
TAP_FEED_ENV = DROP_DB=$(TAP)/final.odb INSTANCE_POWER=$(TAP_FEED_POWER) \
	BLOCK_POWER=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1e3)' $(TAP_FEED_BLOCK))

define tap_feed_search
	rm -rf $(1) && mkdir -p $(1)
	python3 scripts/tap_feed_points.py $(TAP)/final.def --sources $(1) $(2)
	for shard in 0 1 2 3; do \
		$(TAP_ENV) $(TAP_FEED_ENV) FEED_SOURCES=$(1) DROP_SHARDS=4 DROP_SHARD=$$shard \
			$(LAYOUT_NARROW) flow/twolane/drop_analysis.tcl > $(1)/shard$$shard.log 2>&1 & \
	done; status=0; for job in 1 2 3 4; do wait -n || status=1; done; \
		if [ $$status != 0 ]; then tail -5 $(1)/shard*.log; exit 1; fi
	cat $(1)/shard*.log > $(1).log
	python3 scripts/tap_feed_points.py $(TAP)/final.def --sources $(1) --rank $(1).log > $(1).rpt
endef

$(TAP_FEED).rpt: $(TAP)/final.odb $(TAP)/final.def flow/twolane/drop_analysis.tcl scripts/tap_feed_points.py \
		scripts/feed_points.py $(TAP_FEED_POWER) $(TAP_FEED_BLOCK)
	$(call tap_feed_search,$(TAP_FEED),--step $(TAP_FEED_STEP_X) $(TAP_FEED_STEP_Y))

# a window of one step either side of a rail's worst alignment, from the first search
tap_feed_window = $(shell sed -n 's/^worst $(1) at \([0-9.]*\) \([0-9.]*\):.*/\1 \2/p' $(TAP_FEED).rpt | \
	awk '{ printf "%.2f %.2f %.2f %.2f", $$1 - $(TAP_FEED_STEP_X), $$1 + $(TAP_FEED_STEP_X), $$2 - $(TAP_FEED_STEP_Y), $$2 + $(TAP_FEED_STEP_Y) }')

$(TAP_FEED)_%.rpt: $(TAP_FEED).rpt
	$(if $(call tap_feed_window,$*),,$(error no worst $* alignment in $(TAP_FEED).rpt))
	$(call tap_feed_search,$(TAP_FEED)_$*,--step $(TAP_FEED_FINE) --rail $* --window $(call tap_feed_window,$*))

tap-feed-alignment: $(TAP_FEED).rpt $(TAP_FEED)_VDD.rpt $(TAP_FEED)_VSS.rpt
	@head -4 $(TAP_FEED).rpt
	@grep -h '^worst' $(TAP_FEED)_VDD.rpt $(TAP_FEED)_VSS.rpt
