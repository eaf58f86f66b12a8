include tools/tools.mk
include tools/checks.mk

FLOW := build/flow
export BUILD_DIR := $(FLOW)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LIBRARIES := flow/libraries.tcl tools/tools.mk

.PHONY: all synth floorplan place clock-tree route gds picture check-floorplan utilization vt-mix early test-checks ci clean FORCE
.DELETE_ON_ERROR:

all: gds picture

# content stamps
# A stage's .sums file holds the hashes of its inputs and is rewritten only when one of them
# changes, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(FLOW)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	$(1) > $(FLOW)/$(2).log 2>&1 || (tail -20 $(FLOW)/$(2).log; exit 1)
endef

# synthesis
$(FLOW)/synth.sums: $(RTL) design.json tools/synth.tcl constraints/flow.sdc constraints/functional.sdc tools/tools.mk FORCE
	$(stamp)

$(FLOW)/synth.v: $(FLOW)/synth.sums
	$(call run,$(SYNTHESIZE) $@ $(FLOW) $(RTL),synth)

synth: $(FLOW)/synth.v

# floorplan, taps, grid and scan flops
$(FLOW)/floorplan.sums: $(FLOW)/synth.v flow/floorplan.tcl flow/power_grid.tcl flow/scan_replace.tcl \
		constraints/flow.sdc constraints/functional.sdc $(LIBRARIES) FORCE
	$(stamp)

$(FLOW)/floorplan.odb $(FLOW)/floorplan.def &: $(FLOW)/floorplan.sums
	$(call run,$(LAYOUT) flow/floorplan.tcl,floorplan)

floorplan: $(FLOW)/floorplan.def

# placement, scan chains and timing repair
$(FLOW)/place.sums: $(FLOW)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl constraints/flow.sdc constraints/functional.sdc $(LIBRARIES) FORCE
	$(stamp)

$(FLOW)/placed.odb $(FLOW)/placed.def &: $(FLOW)/place.sums
	$(call run,$(LAYOUT) flow/place.tcl,place)

place: $(FLOW)/placed.def

# clock tree, with hold repair at the fast corner
$(FLOW)/clock_tree.sums: $(FLOW)/placed.odb flow/clock_tree.tcl constraints/flow.sdc constraints/functional.sdc $(LIBRARIES) FORCE
	$(stamp)

$(FLOW)/clock_tree.odb $(FLOW)/clock_tree.def &: $(FLOW)/clock_tree.sums
	$(call run,$(LAYOUT) flow/clock_tree.tcl,clock_tree)

clock-tree: $(FLOW)/clock_tree.def

# global and detailed routing
$(FLOW)/route.sums: $(FLOW)/clock_tree.odb flow/route.tcl constraints/flow.sdc constraints/functional.sdc $(LIBRARIES) FORCE
	$(stamp)

$(FLOW)/routed.odb $(FLOW)/routed.def &: $(FLOW)/route.sums
	$(call run,$(LAYOUT) flow/route.tcl,route)

route: $(FLOW)/routed.def

# GDS of the routed design with the kit's cells merged in
$(FLOW)/gds.sums: $(FLOW)/routed.def flow/stream.py tools/tools.mk FORCE
	$(stamp)

$(FLOW)/final.gds: $(FLOW)/gds.sums
	$(call run,$(GDS_MERGE) flow/stream.py,gds)

gds: $(FLOW)/final.gds

# picture of the placed design
$(FLOW)/picture.sums: $(FLOW)/placed.def flow/picture.tcl tools/tools.mk FORCE
	$(stamp)

$(FLOW)/placed.png: $(FLOW)/picture.sums
	$(call run,$(PICTURE) flow/picture.tcl,picture)

picture: $(FLOW)/placed.png

# checks of the placed design
check-floorplan: $(FLOW)/placed.def
	python3 scripts/check_floorplan.py $<

utilization: $(FLOW)/placed.def
	python3 scripts/utilization.py $<

vt-mix: $(FLOW)/placed.def
	python3 scripts/vt_mix.py $<

early: $(FLOW)/placed.def
	$(SIGNOFF) run signoff/sutlej_mdr.toml --early $< --out $(FLOW)/signoff-early

test-checks:
	python3 -m unittest discover -s tests/checks -v

ci: test-checks route check-floorplan early

clean:
	rm -rf $(FLOW)
