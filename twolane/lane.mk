# release 2.0, the hardened lane block mdr_lane_back, built in its own folder

LANE := build/lane
LANE_EARLY := $(LANE)/early
LANE_VIEWS := $(LANE)/views
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("twolane/lane_design.json"))["files"]))')
LANE_SDC := constraints/lane/flow.sdc
LANE_MODE_SDC := constraints/lane/func.sdc constraints/lane/shift.sdc
LANE_ENV := BUILD_DIR=$(LANE) FLOW_SDC=$(LANE_SDC)
LANE_INPUTS := $(LANE_SDC) $(LIBRARIES)
LANE_CONFIG := signoff/mdr_lane_back.toml

.PHONY: lane-synth lane-floorplan lane-place lane-clock-tree lane-route lane-eco lane-gds lane-views lane-early-views \
	lane-early lane-slack lane-signoff lane-gate lane-check-floorplan lane-flow

define lane_run
	$(LANE_ENV) $(1) > $(LANE)/$(2).log 2>&1 || (tail -20 $(LANE)/$(2).log; exit 1)
endef

$(LANE_RTL): $(TWOLANE_SRC)/patched

# synthesis of the block alone
$(LANE)/synth.sums: $(LANE_RTL) twolane/lane_design.json tools/synth_level.tcl $(LANE_SDC) tools/tools.mk FORCE
	$(stamp)

$(LANE)/synth.v: $(LANE)/synth.sums
	$(call lane_run,SYNTH_TOP=mdr_lane_back SYNTH_SDC=$(LANE_SDC) $(SYNTHESIZE_LEVEL) $@ $(LANE) $(LANE_RTL),synth)

lane-synth: $(LANE)/synth.v

# outline, taps, grid, pins and scan flops
$(LANE)/floorplan.sums: $(LANE)/synth.v flow/lane/floorplan.tcl flow/lane/power_grid.tcl flow/scan_replace.tcl $(LANE_INPUTS) FORCE
	$(stamp)

$(LANE)/floorplan.odb $(LANE)/floorplan.def &: $(LANE)/floorplan.sums
	$(call lane_run,$(LAYOUT) flow/lane/floorplan.tcl,floorplan)

lane-floorplan: $(LANE)/floorplan.def

# early abstract from the floorplan, so that the top can start
$(LANE)/abstract_early.sums: $(LANE)/floorplan.odb flow/lane/abstract.tcl $(LIBRARIES) FORCE
	$(stamp)

$(LANE_EARLY)/mdr_lane_back.lef: $(LANE)/abstract_early.sums
	@mkdir -p $(@D)
	$(call lane_run,ABSTRACT_DB=$(LANE)/floorplan.odb ABSTRACT_LEF=$@ $(LAYOUT) flow/lane/abstract.tcl,abstract_early)

# placement, scan segments and timing repair
$(LANE)/place.sums: $(LANE)/floorplan.odb flow/lane/place.tcl flow/lane/scan_stitch.tcl $(LANE_INPUTS) FORCE
	$(stamp)

$(LANE)/placed.odb $(LANE)/placed.def &: $(LANE)/place.sums
	$(call lane_run,$(LAYOUT) flow/lane/place.tcl,place)

lane-place: $(LANE)/placed.def

# clock tree, port budgets against it, hold repair at the fast corner
$(LANE)/clock_tree.sums: $(LANE)/placed.odb flow/lane/clock_tree.tcl $(LANE_INPUTS) FORCE
	$(stamp)

$(LANE)/clock_tree.odb $(LANE)/clock_tree.def &: $(LANE)/clock_tree.sums
	$(call lane_run,$(LAYOUT) flow/lane/clock_tree.tcl,clock_tree)

lane-clock-tree: $(LANE)/clock_tree.def

# sign-off's early look at the placed block
lane-early: $(LANE)/placed.def
	$(SIGNOFF) run $(LANE_CONFIG) --early $< --out $(LANE)/signoff-early

# early timing views from the tree, functional mode at SS and FF
LANE_EARLY_LIBS := $(LANE_EARLY)/mdr_lane_back_ss.lib $(LANE_EARLY)/mdr_lane_back_ff.lib

$(LANE)/early_views.sums: $(LANE)/clock_tree.odb flow/lane/views.tcl $(LANE_MODE_SDC) $(LANE_SDC) FORCE
	$(stamp)

$(LANE_EARLY_LIBS) &: $(LANE)/early_views.sums
	@mkdir -p $(LANE_EARLY)
	$(call lane_run,VIEW_DB=$(LANE)/clock_tree.odb VIEW_DIR=$(LANE_EARLY) VIEW_MODE=func VIEW_CORNER=slow $(LAYOUT) flow/lane/views.tcl,early_views_slow)
	$(call lane_run,VIEW_DB=$(LANE)/clock_tree.odb VIEW_DIR=$(LANE_EARLY) VIEW_MODE=func VIEW_CORNER=fast $(LAYOUT) flow/lane/views.tcl,early_views_fast)

lane-early-views: $(LANE_EARLY)/mdr_lane_back.lef $(LANE_EARLY_LIBS)

# global and detailed routing, repair, fill
$(LANE)/route.sums: $(LANE)/clock_tree.odb flow/route.tcl flow/checks.tcl $(LANE_INPUTS) FORCE
	$(stamp)

$(LANE)/routed.odb $(LANE)/routed.def &: $(LANE)/route.sums
	$(call lane_run,$(LAYOUT) flow/route.tcl,route)

lane-route: $(LANE)/routed.def

# last repairs and threshold recovery on the routed block
$(LANE)/eco.sums: $(LANE)/routed.odb flow/eco.tcl flow/checks.tcl $(LANE_INPUTS) FORCE
	$(stamp)

$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v &: $(LANE)/eco.sums
	$(call lane_run,$(LAYOUT) flow/eco.tcl,eco)

lane-eco: $(LANE)/final.def

# GDS with the kit's cells merged in
$(LANE)/gds.sums: $(LANE)/final.def flow/stream.py tools/tools.mk FORCE
	$(stamp)

$(LANE)/final.gds: $(LANE)/gds.sums
	$(call lane_run,LAYOUT_DEF=$(LANE)/final.def $(GDS_MERGE) flow/stream.py,gds)

lane-gds: $(LANE)/final.gds

# hand-off views: abstract, Liberty of each mode at SS and FF and of the functional mode at TT for
# the top's power, one corner a session, netlist, SPEF
LANE_VIEW_LIBS := $(addprefix $(LANE_VIEWS)/mdr_lane_back,_ss.lib _ff.lib _tt.lib _shift_ss.lib _shift_ff.lib)

$(LANE)/views.sums: $(LANE)/final.odb flow/lane/views.tcl flow/lane/abstract.tcl $(LANE_MODE_SDC) $(LANE_INPUTS) FORCE
	$(stamp)

$(LANE_VIEW_LIBS) $(LANE_VIEWS)/mdr_lane_back.v $(LANE_VIEWS)/mdr_lane_back.spef $(LANE_VIEWS)/mdr_lane_back.lef &: $(LANE)/views.sums
	@mkdir -p $(LANE_VIEWS)/work
	for mode in func shift; do for corner in slow fast; do \
		$(LANE_ENV) VIEW_DB=$(LANE)/final.odb VIEW_DIR=$(LANE_VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(LAYOUT) flow/lane/views.tcl \
			> $(LANE)/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(LANE)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(call lane_run,VIEW_DB=$(LANE)/final.odb VIEW_DIR=$(LANE_VIEWS) VIEW_MODE=func VIEW_CORNER=typical $(LAYOUT) flow/lane/views.tcl,views_func_typical)
	cp $(LANE_VIEWS)/work/mdr_lane_back_slow.v $(LANE_VIEWS)/mdr_lane_back.v
	cp $(LANE_VIEWS)/work/mdr_lane_back_slow.spef $(LANE_VIEWS)/mdr_lane_back.spef
	cp $(LANE_VIEWS)/work/mdr_lane_back_fast.spef $(LANE_VIEWS)/mdr_lane_back_fast.spef
	$(call lane_run,ABSTRACT_DB=$(LANE)/final.odb ABSTRACT_LEF=$(LANE_VIEWS)/mdr_lane_back.lef $(LAYOUT) flow/lane/abstract.tcl,abstract)

lane-views: $(LANE_VIEW_LIBS) $(LANE_VIEWS)/mdr_lane_back.v $(LANE_VIEWS)/mdr_lane_back.spef $(LANE_VIEWS)/mdr_lane_back.lef

lane-flow: lane-gds lane-views

# sign-off's timing and electrical checks between layouts, and the whole run
lane-slack: $(LANE)/final.def
	$(SIGNOFF) run $(LANE_CONFIG) --only slack,electrical --out $(LANE)/signoff-slack

lane-signoff: $(LANE)/final.gds $(LANE)/synth.v
	$(SIGNOFF) run $(LANE_CONFIG)

# the flow's own checks at the last stage reached
lane-gate: $(LANE)/final.def
	python3 scripts/flow_gate.py $(LANE)

# the block's outline, core margin, utilization measured from the placed DEF, pin edges and layers,
# supply pins, and signal layers of the routed DEF and the layout scripts
LANE_ROUTING_SCRIPTS := $(wildcard flow/lane/*.tcl) flow/route.tcl flow/eco.tcl

lane-check-floorplan: $(LANE)/placed.def $(LANE)/final.def scripts/lane_check_floorplan.py scripts/check_floorplan.py
	python3 scripts/lane_check_floorplan.py $(LANE)/placed.def --routed $(LANE)/final.def --flow $(LANE_ROUTING_SCRIPTS)
