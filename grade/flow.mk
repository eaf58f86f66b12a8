# release 1.2, the 1.5 GHz grade (level sutlej_mdr_1p5g)
# Release 1.1's sources, with any patch of the grade's own, go through the flow of release 1.0 with
# the grade's constraints and power grid, in a build folder of their own.

GRADE ?= build/grade
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(wildcard grade/rtl.patch)
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(RTL))
GRADE_SDC := constraints/grade/flow.sdc constraints/grade/functional.sdc
GRADE_GRID := $(or $(wildcard flow/grade/power_grid.tcl),flow/power_grid.tcl)
GRADE_SETUP_MARGIN ?= 20
GRADE_ENV := BUILD_DIR=$(GRADE) FLOW_SDC=constraints/grade/flow.sdc SYNTH_SDC=constraints/grade/flow.sdc \
	POWER_GRID=$(GRADE_GRID) MEMORY_CLOCK_TRIM=1 REPAIR_SETUP_MARGIN=$(GRADE_SETUP_MARGIN) KEEP_PORT_BUFFERS='scan_in*'
GRADE_INPUTS := $(GRADE_SDC) $(LIBRARIES) grade/flow.mk

.PHONY: grade-sources grade-synth grade-floorplan grade-place grade-clock-tree grade-route grade-eco grade-gds \
	grade-flow grade-early grade-gate grade-check-floorplan grade-picture grade-feed-alignment

define grade_run
	$(GRADE_ENV) $(1) > $(GRADE)/$(2).log 2>&1 || (tail -20 $(GRADE)/$(2).log; exit 1)
endef

# sources: release 1.1's, with the grade's patch applied to a copy
$(GRADE)/sources.sums: $(ECO_RTL) $(GRADE_PATCHES) grade/flow.mk FORCE
	$(stamp)

$(GRADE_SRC)/patched: $(GRADE)/sources.sums
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@

$(GRADE_RTL): $(GRADE_SRC)/patched

grade-sources: $(GRADE_SRC)/patched

# synthesis at the grade's period
$(GRADE)/synth.sums: $(GRADE_RTL) grade/design.json tools/synth.tcl $(GRADE_SDC) tools/tools.mk grade/flow.mk FORCE
	$(stamp)

$(GRADE)/synth.v: $(GRADE)/synth.sums
	$(call grade_run,$(SYNTHESIZE) $@ $(GRADE) $(GRADE_RTL),synth)

grade-synth: $(GRADE)/synth.v

# floorplan of release 1.0, the grade's grid, scan flops
$(GRADE)/floorplan.sums: $(GRADE)/synth.v flow/floorplan.tcl $(GRADE_GRID) flow/scan_replace.tcl $(GRADE_INPUTS) FORCE
	$(stamp)

$(GRADE)/floorplan.odb $(GRADE)/floorplan.def &: $(GRADE)/floorplan.sums
	$(call grade_run,$(LAYOUT) flow/floorplan.tcl,floorplan)

grade-floorplan: $(GRADE)/floorplan.def

$(GRADE)/place.sums: $(GRADE)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(GRADE_INPUTS) FORCE
	$(stamp)

$(GRADE)/placed.odb $(GRADE)/placed.def &: $(GRADE)/place.sums
	$(call grade_run,$(LAYOUT) flow/place.tcl,place)

grade-place: $(GRADE)/placed.def

$(GRADE)/clock_tree.sums: $(GRADE)/placed.odb flow/clock_tree.tcl flow/memory_clocks.tcl flow/memory_clock_targets.txt \
		$(GRADE_INPUTS) FORCE
	$(stamp)

$(GRADE)/clock_tree.odb $(GRADE)/clock_tree.def &: $(GRADE)/clock_tree.sums
	$(call grade_run,$(LAYOUT) flow/clock_tree.tcl,clock_tree)

grade-clock-tree: $(GRADE)/clock_tree.def

$(GRADE)/route.sums: $(GRADE)/clock_tree.odb flow/route.tcl flow/checks.tcl $(GRADE_INPUTS) FORCE
	$(stamp)

$(GRADE)/routed.odb $(GRADE)/routed.def &: $(GRADE)/route.sums
	$(call grade_run,$(LAYOUT) flow/route.tcl,route)

grade-route: $(GRADE)/routed.def

$(GRADE)/eco.sums: $(GRADE)/routed.odb flow/eco.tcl flow/checks.tcl $(GRADE_INPUTS) FORCE
	$(stamp)

$(GRADE)/final.odb $(GRADE)/final.def $(GRADE)/final.v &: $(GRADE)/eco.sums
	$(call grade_run,$(LAYOUT) flow/eco.tcl,eco)

grade-eco: $(GRADE)/final.def

$(GRADE)/gds.sums: $(GRADE)/final.def flow/stream.py tools/tools.mk FORCE
	$(stamp)

$(GRADE)/final.gds: $(GRADE)/gds.sums
	$(call grade_run,LAYOUT_DEF=$(GRADE)/final.def $(GDS_MERGE) flow/stream.py,gds)

grade-gds: $(GRADE)/final.gds

grade-flow: grade-gds

# sign-off's early look at the placed design, and the flow's own reports against the pending list
grade-early: $(GRADE)/placed.def
	$(SIGNOFF) run signoff/sutlej_mdr_1p5g.toml -D build=$(GRADE) --early $< --out $(GRADE)/signoff-early

grade-gate: $(GRADE)/final.def
	python3 scripts/flow_gate.py $(GRADE)

# floorplan and scan targets of the placed grade, signal layers of its routed DEF
grade-check-floorplan: $(GRADE)/placed.def $(GRADE)/final.def
	python3 scripts/check_floorplan.py $< --routed $(GRADE)/final.def

# picture of the final layout
$(GRADE)/picture.sums: $(GRADE)/final.def flow/picture.tcl tools/tools.mk FORCE
	$(stamp)

$(GRADE)/routed.png: $(GRADE)/picture.sums
	$(call grade_run,PICTURE_DEF=$(GRADE)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=900 $(PICTURE) flow/picture.tcl,picture)

grade-picture: $(GRADE)/routed.png

# least favourable alignment of the bump array over the grade's grid, by the flow's drop analysis
# at the workload's power of the grade's last whole sign-off run and the memories' allowance
# scaled to the grade's clock
GRADE_FEED := $(GRADE)/feed_alignment
GRADE_INSTANCE_POWER ?= build/signoff/sutlej_mdr_1p5g/power/instances.tsv

grade-feed-alignment: $(GRADE)/final.odb
	rm -rf $(GRADE_FEED)
	python3 scripts/feed_points.py --def $(GRADE)/final.def --sources $(GRADE_FEED) --step 0.9 1.0
	$(call grade_run,INSTANCE_POWER=$(GRADE_INSTANCE_POWER) FEED_SOURCES=$(GRADE_FEED) \
		MEMORY_ALLOWANCE="fakeram_256x128 4.45e-3 fakeram_256x64 2.78e-3" $(LAYOUT) flow/feed_alignment.tcl,feed_alignment)
	python3 scripts/feed_points.py --rank $(GRADE_FEED) $(GRADE)/feed_alignment.log > $(GRADE)/feed_alignment.rpt
	@cat $(GRADE)/feed_alignment.rpt
