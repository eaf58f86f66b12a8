include tools/tools.mk
include tools/checks.mk

FLOW := build/flow
export BUILD_DIR := $(FLOW)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LIBRARIES := flow/libraries.tcl tools/tools.mk

include eco/sources.mk
include eco/equiv.mk
include eco/eco2.mk
include twolane/sources.mk
include twolane/lane.mk twolane/tap.mk twolane/checks.mk tools/twolane_checks.mk tools/twolane_hier.mk
-include twolane/handoff.mk
include tools/eco_bench.mk
include tools/top_bench.mk
include grade/flow.mk
include grade/views.mk

.PHONY: metal-eco metal-eco-derive metal-eco-gate eco-check-layers eco-equiv eco-proof eco-views eco-top-timing eco-memory-clocks eco-cases-netlist signoff-eco names \
	signoff-1.0 signoff-grade signoff-2lane signoff-lane signoff-tap ci-released lane-ci tap-ci tap-handoff
.PHONY: all synth floorplan place clock-tree route eco gds lef abstract-check views picture check-floorplan utilization vt-mix \
	flow-gate early model-test bench test-checks memory-clocks worst-paths top-timing feed-alignment ci signoff clean FORCE
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
all: gds picture grade-gds grade-picture lane-gds tap-gds tap-handoff tap-picture

# content stamps
# A stage's .sums file holds the hashes of its inputs and is rewritten only when one of them
# changes, so a stage reruns on new content and never on a new date alone. Each make writes its
# own temporary copy, so that two makes running side by side can check the same stamp.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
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
$(FLOW)/route.sums: $(FLOW)/clock_tree.odb flow/route.tcl flow/checks.tcl constraints/flow.sdc constraints/functional.sdc $(LIBRARIES) FORCE
	$(stamp)

$(FLOW)/routed.odb $(FLOW)/routed.def &: $(FLOW)/route.sums
	$(call run,$(LAYOUT) flow/route.tcl,route)

route: $(FLOW)/routed.def

# last repairs and threshold recovery on the routed design
$(FLOW)/eco.sums: $(FLOW)/routed.odb flow/eco.tcl flow/checks.tcl constraints/flow.sdc constraints/functional.sdc $(LIBRARIES) FORCE
	$(stamp)

$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v &: $(FLOW)/eco.sums
	$(call run,$(LAYOUT) flow/eco.tcl,eco)

eco: $(FLOW)/final.def

# release 1.1: the patched RTL resynthesised, whose registers keep their names
$(ECO)/synth.sums: $(ECO_RTL) eco/design.json tools/synth.tcl constraints/flow.sdc constraints/functional.sdc tools/tools.mk FORCE
	$(stamp)

$(ECO)/synth/synth.v: $(ECO)/synth.sums
	@mkdir -p $(ECO)/synth
	$(SYNTHESIZE) $@ $(ECO)/synth $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1 || (tail -20 $(ECO)/synth/synth.log; exit 1)

# release 1.1: the change made on the release 1.0 layout with its spare cells, in metal only
$(ECO)/metal_eco.sums: $(FLOW)/final.odb flow/metal_eco.tcl flow/checks.tcl constraints/flow.sdc constraints/functional.sdc \
		$(LIBRARIES) FORCE
	$(stamp)

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/metal_eco.sums
	ECO_DIR=$(ECO) $(LAYOUT) flow/metal_eco.tcl > $(ECO)/metal_eco.log 2>&1 || (tail -20 $(ECO)/metal_eco.log; exit 1)
	@cat $(ECO)/metal_eco.rpt

$(ECO)/gds.sums: $(ECO)/final.def flow/stream.py tools/tools.mk FORCE
	$(stamp)

$(ECO)/final.gds: $(ECO)/gds.sums
	BUILD_DIR=$(ECO) LAYOUT_DEF=$(ECO)/final.def $(GDS_MERGE) flow/stream.py > $(ECO)/gds.log 2>&1 || (tail -20 $(ECO)/gds.log; exit 1)

metal-eco: $(ECO)/final.def $(ECO)/final.gds

# the release 1.1 netlist against the patched RTL, by sign-off's own equivalence checks: equiv
# with the patched RTL resynthesised and rtl with the patched RTL
eco-proof: $(ECO)/final.def $(ECO)/synth/synth.v $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/sutlej_mdr_eco.toml --only equiv,rtl --out $(ECO)/signoff-equiv

# the same by the project's equivalence tool, which has found no proof in its budget (runs/metal-eco.rst)
eco-equiv: $(ECO)/final.v $(ECO_RTL)
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO)/final.v EQUIV=$(CHECKS)/equiv_eco EQUIV_RTL="$(ECO_RTL)" \
		EQUIV_RENAMES=$(ECO)/registers.txt

# registers whose next state differs between release 1.0 and the patched RTL, and the points
# of release 1.0 at which the difference can be made
metal-eco-derive: $(FLOW)/final.v $(ECO)/synth/synth.v
	python3 scripts/eco_derive.py $(FLOW)/final.v $(ECO)/synth/synth.v --rounds 16 > $(ECO)/derive.rpt || (tail -20 $(ECO)/derive.rpt; exit 1)
	@sed -n '/^changed/,/^old cone/p' $(ECO)/derive.rpt

# GDS of the final design with the kit's cells merged in
$(FLOW)/gds.sums: $(FLOW)/final.def flow/stream.py tools/tools.mk FORCE
	$(stamp)

$(FLOW)/final.gds: $(FLOW)/gds.sums
	$(call run,LAYOUT_DEF=$(FLOW)/final.def $(GDS_MERGE) flow/stream.py,gds)

gds: $(FLOW)/final.gds

# abstract with the L outline
$(FLOW)/abstract.sums: $(FLOW)/final.odb flow/abstract.tcl tools/tools.mk FORCE
	$(stamp)

$(FLOW)/sutlej_mdr.lef: $(FLOW)/abstract.sums
	$(call run,$(LAYOUT) flow/abstract.tcl,abstract)

lef: $(FLOW)/sutlej_mdr.lef

# a small top of the block and a frame-store memory in the notch, with a routed net to every pin
abstract-check: $(FLOW)/sutlej_mdr.lef
	$(call run,$(LAYOUT) flow/abstract_check.tcl,abstract_check)
	@tail -1 $(FLOW)/abstract_check.log

# hand-off views: Liberty at each corner, netlist, parasitics, constraints of each mode, GDS and LEF
VIEWS := $(FLOW)/views
VIEW_FILES := $(addprefix $(VIEWS)/sutlej_mdr,_ss.lib _ff.lib _shift_ss.lib _shift_ff.lib _func.sdc _shift.sdc .v .spef)

$(FLOW)/views.sums: $(FLOW)/final.odb flow/mode_sdc.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc \
		constraints/functional.sdc $(LIBRARIES) FORCE
	$(stamp)

$(VIEW_FILES) &: $(FLOW)/views.sums
	@mkdir -p $(VIEWS)/work
	$(call run,VIEW_MODE=func $(LAYOUT) flow/mode_sdc.tcl,views_func)
	$(call run,VIEW_MODE=shift $(LAYOUT) flow/mode_sdc.tcl,views_shift)
	$(call run,VIEW_MODE=func VIEW_CORNER=slow $(LAYOUT) flow/views.tcl,views_slow)
	$(call run,VIEW_MODE=func VIEW_CORNER=fast $(LAYOUT) flow/views.tcl,views_fast)
	$(call run,VIEW_MODE=shift VIEW_CORNER=slow $(LAYOUT) flow/views.tcl,views_shift_slow)
	$(call run,VIEW_MODE=shift VIEW_CORNER=fast $(LAYOUT) flow/views.tcl,views_shift_fast)
	cp $(VIEWS)/work/sutlej_mdr_slow.v $(VIEWS)/sutlej_mdr.v
	cp $(VIEWS)/work/sutlej_mdr_slow.spef $(VIEWS)/sutlej_mdr.spef

$(VIEWS)/sutlej_mdr.gds: $(FLOW)/final.gds
	cp $< $@

$(VIEWS)/sutlej_mdr.lef: $(FLOW)/sutlej_mdr.lef
	cp $< $@

# scan chain description, from the final netlist
$(VIEWS)/sutlej_mdr_scan.txt: $(FLOW)/final.v scripts/scan_chains.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory scan-chains NETLIST=$< SCAN_CHAINS=$@

views: $(VIEW_FILES) $(VIEWS)/sutlej_mdr.gds $(VIEWS)/sutlej_mdr.lef $(VIEWS)/sutlej_mdr_scan.txt

# release 1.1 views from the metal-only database
# The LEF must equal release 1.0's, since pins and outline are frozen, and the Liberty views are
# compared with release 1.0's pin by pin.
ECO_VIEWS := $(ECO)/views

$(ECO_VIEWS)/sutlej_mdr_scan.txt: $(ECO)/final.v scripts/scan_chains.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory scan-chains NETLIST=$< SCAN_CHAINS=$@

eco-views: $(ECO)/final.odb $(ECO)/final.gds $(ECO_VIEWS)/sutlej_mdr_scan.txt views
	@mkdir -p $(ECO_VIEWS)/work
	BUILD_DIR=$(ECO) VIEW_MODE=func $(LAYOUT) flow/mode_sdc.tcl > $(ECO)/views_func.log 2>&1 || (tail -20 $(ECO)/views_func.log; exit 1)
	BUILD_DIR=$(ECO) VIEW_MODE=shift $(LAYOUT) flow/mode_sdc.tcl > $(ECO)/views_shift.log 2>&1 || (tail -20 $(ECO)/views_shift.log; exit 1)
	for mode in func shift; do for corner in slow fast; do \
		BUILD_DIR=$(ECO) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(ECO)/views_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(ECO)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cp $(ECO_VIEWS)/work/sutlej_mdr_slow.v $(ECO_VIEWS)/sutlej_mdr.v
	cp $(ECO_VIEWS)/work/sutlej_mdr_slow.spef $(ECO_VIEWS)/sutlej_mdr.spef
	cp $(ECO)/final.gds $(ECO_VIEWS)/sutlej_mdr.gds
	BUILD_DIR=$(ECO) $(LAYOUT) flow/abstract.tcl > $(ECO)/abstract.log 2>&1 || (tail -20 $(ECO)/abstract.log; exit 1)
	cp $(ECO)/sutlej_mdr.lef $(ECO_VIEWS)/sutlej_mdr.lef
	cmp $(ECO_VIEWS)/sutlej_mdr.lef $(VIEWS)/sutlej_mdr.lef
	for view in ss ff shift_ss shift_ff; do \
		echo "sutlej_mdr_$$view.lib:"; \
		python3 scripts/liberty_changes.py $(VIEWS)/sutlej_mdr_$$view.lib $(ECO_VIEWS)/sutlej_mdr_$$view.lib || exit 1; \
	done | tee $(ECO)/liberty_changes.rpt

# release 1.1: that top timed with the release 1.1 views, whose LEF is release 1.0's
eco-top-timing: eco-views abstract-check
	@mkdir -p $(ECO)/top_timing
	rm -rf $(ECO)/notch_trial
	cp -r $(FLOW)/notch_trial $(ECO)/notch_trial
	python3 scripts/port_spef.py $(ECO_VIEWS)/sutlej_mdr.spef block notch_trial $(ECO)/top_timing/ports.spef
	for corner in slow fast; do for view in flat liberty; do \
		BUILD_DIR=$(ECO) VIEW_CORNER=$$corner TOP_VIEW=$$view $(LAYOUT) flow/top_timing.tcl > $(ECO)/top_timing_$${view}_$$corner.log 2>&1 \
			|| { tail -20 $(ECO)/top_timing_$${view}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/compare_port_slack.py $(ECO)/top_timing/flat_slow.txt $(ECO)/top_timing/liberty_slow.txt
	python3 scripts/compare_port_slack.py $(ECO)/top_timing/flat_fast.txt $(ECO)/top_timing/liberty_fast.txt

# release 1.1: memory clocks on the ECO database, against the tree of release 1.0
eco-memory-clocks: $(ECO)/final.odb $(FLOW)/memory_clocks_tree.rpt
	MEMORY_CLOCK_DB=$(ECO)/final.odb MEMORY_CLOCK_REPORT=$(ECO)/memory_clocks_final.rpt $(LAYOUT) scripts/memory_clocks.tcl \
		> $(ECO)/memory_clocks_final.log 2>&1 || (tail -20 $(ECO)/memory_clocks_final.log; exit 1)
	python3 scripts/check_memory_clocks.py $(FLOW)/memory_clocks_tree.rpt $(ECO)/memory_clocks_final.rpt

# that top timed at SS and FF with the block's Liberty views and with its netlist and SPEF
# Both are timed by the layout tool, whose timer wrote the views. The standalone timer computes a
# cell loaded below its table's first index differently, which alone put 6 ps between the flat
# and Liberty hold slack at m_axis_tready.
TOP_TIMING := $(FLOW)/top_timing

top-timing: abstract-check views
	@mkdir -p $(TOP_TIMING)
	python3 scripts/port_spef.py $(VIEWS)/sutlej_mdr.spef block notch_trial $(TOP_TIMING)/ports.spef
	$(call run,VIEW_CORNER=slow TOP_VIEW=flat $(LAYOUT) flow/top_timing.tcl,top_timing_flat_slow)
	$(call run,VIEW_CORNER=slow TOP_VIEW=liberty $(LAYOUT) flow/top_timing.tcl,top_timing_liberty_slow)
	$(call run,VIEW_CORNER=fast TOP_VIEW=flat $(LAYOUT) flow/top_timing.tcl,top_timing_flat_fast)
	$(call run,VIEW_CORNER=fast TOP_VIEW=liberty $(LAYOUT) flow/top_timing.tcl,top_timing_liberty_fast)
	python3 scripts/compare_port_slack.py $(TOP_TIMING)/flat_slow.txt $(TOP_TIMING)/liberty_slow.txt
	python3 scripts/compare_port_slack.py $(TOP_TIMING)/flat_fast.txt $(TOP_TIMING)/liberty_fast.txt

# pictures of the placed and the final design
$(FLOW)/picture.sums: $(FLOW)/placed.def flow/picture.tcl tools/tools.mk FORCE
	$(stamp)

$(FLOW)/placed.png: $(FLOW)/picture.sums
	$(call run,PICTURE_DEF=$(FLOW)/placed.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 $(PICTURE) flow/picture.tcl,picture)

$(FLOW)/routed_picture.sums: $(FLOW)/final.def flow/picture.tcl tools/tools.mk FORCE
	$(stamp)

$(FLOW)/routed.png: $(FLOW)/routed_picture.sums
	$(call run,PICTURE_DEF=$(FLOW)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=900 $(PICTURE) flow/picture.tcl,routed_picture)

picture: $(FLOW)/placed.png $(FLOW)/routed.png

# memory clock arrivals and slews at SS against their targets, after the tree and on the final design
MEMORY_CLOCKS := $(FLOW)/memory_clocks_tree.rpt $(FLOW)/memory_clocks_final.rpt

$(FLOW)/memory_clocks_tree.rpt: $(FLOW)/clock_tree.odb scripts/memory_clocks.tcl flow/memory_clocks.tcl \
		constraints/flow.sdc constraints/functional.sdc $(LIBRARIES)
	$(call run,MEMORY_CLOCK_DB=$< MEMORY_CLOCK_REPORT=$@ $(LAYOUT) scripts/memory_clocks.tcl,memory_clocks_tree)

$(FLOW)/memory_clocks_final.rpt: $(FLOW)/final.odb scripts/memory_clocks.tcl flow/memory_clocks.tcl \
		constraints/flow.sdc constraints/functional.sdc $(LIBRARIES)
	$(call run,MEMORY_CLOCK_DB=$< MEMORY_CLOCK_REPORT=$@ $(LAYOUT) scripts/memory_clocks.tcl,memory_clocks_final)

memory-clocks: $(MEMORY_CLOCKS)
	python3 scripts/check_memory_clocks.py $(MEMORY_CLOCKS)

# the five worst setup and hold paths of each mode, from the last whole sign-off run
$(FLOW)/worst_paths.rst: build/signoff/sutlej_mdr/report.json scripts/worst_paths.py
	python3 scripts/worst_paths.py build/signoff/sutlej_mdr/timing > $@ || (rm -f $@; exit 1)

worst-paths: $(FLOW)/worst_paths.rst

# least favourable alignment of the chip's bump array, by the flow's drop analysis at the
# workload's power of the last whole sign-off run
FEED := $(FLOW)/feed_alignment
INSTANCE_POWER ?= build/signoff/sutlej_mdr/power/instances.tsv

feed-alignment: $(FLOW)/final.odb
	rm -rf $(FEED)
	python3 scripts/feed_points.py --sources $(FEED) --step 0.9 1.0
	$(call run,INSTANCE_POWER=$(INSTANCE_POWER) FEED_SOURCES=$(FEED) $(LAYOUT) flow/feed_alignment.tcl,feed_alignment)
	python3 scripts/feed_points.py --rank $(FEED) $(FLOW)/feed_alignment.log > $(FLOW)/feed_alignment.rpt
	@cat $(FLOW)/feed_alignment.rpt

# checks of the placed design
check-floorplan: $(FLOW)/placed.def $(FLOW)/final.def
	python3 scripts/check_floorplan.py $< --routed $(FLOW)/final.def

utilization: $(FLOW)/placed.def
	python3 scripts/utilization.py $<

# threshold classes and typical leakage of the final design
$(FLOW)/vt_mix.rpt: $(FLOW)/final.def scripts/vt_mix.py
	python3 scripts/vt_mix.py $< > $@ || (cat $@; exit 1)
	@cat $@

vt-mix: $(FLOW)/vt_mix.rpt

# the flow's own reports at the last stage reached, against signoff/pending
flow-gate:
	python3 scripts/flow_gate.py $(FLOW)

early: $(FLOW)/placed.def
	$(SIGNOFF) run signoff/sutlej_mdr.toml --early $< --out $(FLOW)/signoff-early

test-checks:
	python3 -m unittest discover -s tests/checks -v
	python3 -m unittest discover -s tests/signoff_verdict -v

# the reference model's own tests
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# sign-off's checks of the sources: lock, design, testbench, mutants and coverage
bench:
	$(SIGNOFF) run signoff/sutlej_mdr.toml --only lock,design,bench,mutants,coverage --out build/signoff-bench

# ci: the sources once, then the streams below side by side, the block and the tap first
# Each stream runs its goals in order in a make of its own with -j1, because several goal lists
# read files that an earlier goal in the list writes. A file that two streams need is built by a
# stream that both depend on. At most three layout flows run at once, as the tap waits for the block.
CI_JOBS ?= 5

.PHONY: ci-lane-flow ci-tap ci-lane ci-flow ci-eco-synth ci-eco-proof ci-eco2 ci-eco2-proof ci-eco2-early ci-grade ci-tests

ci:
	$(MAKE) --no-print-directory eco-sources twolane-sources grade-sources
	$(MAKE) --no-print-directory -j$(CI_JOBS) ci-tap ci-lane ci-eco2-proof ci-eco-proof ci-released ci-eco2-early \
		ci-grade ci-tests

# release 2.0
ci-lane-flow:
	$(MAKE) --no-print-directory -j1 lane-eco lane-views

ci-tap: ci-lane-flow
	$(MAKE) --no-print-directory -j1 tap-ci

ci-lane: ci-lane-flow
	$(MAKE) --no-print-directory -j1 lane-ci

# release 1.0's flow, release 1.1's metal-only stage and synthesis, release 1.3's stage
ci-flow:
	$(MAKE) --no-print-directory -j1 eco metal-eco

ci-eco-synth:
	$(MAKE) --no-print-directory -j1 $(ECO)/synth/synth.v

ci-eco-proof: ci-flow ci-eco-synth
	$(MAKE) --no-print-directory -j1 eco-proof

ci-eco2: ci-flow
	$(MAKE) --no-print-directory -j1 metal-eco2 metal-eco2-gate eco2-check-layers

ci-eco2-proof: ci-eco2 ci-eco-synth
	$(MAKE) --no-print-directory -j1 eco2-proof

ci-eco2-early: ci-eco2
	$(MAKE) --no-print-directory -j1 eco2-early

ci-released: ci-flow ci-eco-synth
	$(MAKE) --no-print-directory -j1 bench abstract-check memory-clocks flow-gate check-floorplan early equiv eco-bench \
		metal-eco-gate eco-check-layers eco-cases-netlist

# release 1.2
ci-grade:
	$(MAKE) --no-print-directory -j1 grade-eco grade-gate grade-check-floorplan grade-early grade-equiv

# checks that need no layout
ci-tests:
	$(MAKE) --no-print-directory -j1 names model-test unit-test test-checks eco-test tap-check-tests

# release 2.0 in CI: the block's flow and views, its early look, gate and floorplan check, the unit
# test and bench of the block, and the equivalence of its final netlist; then the tap's flow with its
# early look, gate, floorplan check, scan chains across both levels, full scan and the equivalence of
# its final netlist
lane-ci:
	$(MAKE) --no-print-directory lane-eco lane-views
	$(MAKE) --no-print-directory lane-gate lane-check-floorplan lane-early twolane-unit-test twolane-lane-bench
	$(MAKE) --no-print-directory twolane-equiv-lane-final twolane-equiv-final-bad

tap-ci:
	$(MAKE) --no-print-directory tap-eco
	$(MAKE) --no-print-directory tap-gate tap-check-floorplan tap-early tap-scan-chains tap-full-scan
	$(MAKE) --no-print-directory twolane-equiv-tap-final

# the FLOOR cases on the ECO netlist, which must pass
eco-cases-netlist: $(ECO)/final.v
	$(MAKE) --no-print-directory eco-bench-netlist NETLIST=$(ECO)/final.v

# no file outside tools/ names a tool of the flow or a shared folder
names:
	python3 tools/check_names.py

# the metal-only stage's own reports against signoff/pending
metal-eco-gate: $(ECO)/final.def
	python3 scripts/flow_gate.py $(ECO) --metal-eco

# release 1.1 keeps release 1.0's placement: its floorplan check holds the new wires' layers
eco-check-layers: $(ECO)/final.def
	python3 scripts/check_floorplan.py $< --layers-only

# whole sign-off of every level, one verdict line for each level and each of its parts
# Each level's target also runs alone. A level whose build stops before its verdicts are written
# counts as failed.
VERDICT_FILES := $(FLOW)/signoff.verdicts $(ECO)/signoff.verdicts $(GRADE)/signoff.verdicts $(ECO2)/signoff.verdicts
TWOLANE_VERDICT_FILES := $(LANE)/signoff.verdicts $(TAP)/signoff.verdicts

signoff:
	@rm -f $(VERDICT_FILES)
	$(MAKE) --no-print-directory signoff-1.0 || true
	$(MAKE) --no-print-directory signoff-eco || true
	$(MAKE) --no-print-directory signoff-grade || true
	$(MAKE) --no-print-directory signoff-eco2 || true
	$(MAKE) --no-print-directory signoff-lane || true
	$(MAKE) --no-print-directory signoff-tap || true
	@for file in $(VERDICT_FILES) $(TWOLANE_VERDICT_FILES); do test -s $$file && cat $$file || echo "FAIL $$file missing"; done \
		| tee build/signoff.verdicts
	@! grep -q -v '^PASS ' build/signoff.verdicts

# release 2.0 alone, the block first
signoff-2lane:
	@rm -f $(TWOLANE_VERDICT_FILES)
	$(MAKE) --no-print-directory signoff-lane || true
	$(MAKE) --no-print-directory signoff-tap || true
	@for file in $(TWOLANE_VERDICT_FILES); do test -s $$file && cat $$file || echo "FAIL $$file missing"; done \
		| tee build/signoff-2lane.verdicts
	@! grep -q -v '^PASS ' build/signoff-2lane.verdicts

# one part of a level's sign-off: $(1) verdict file, $(2) level, $(3) part, $(4) command
define verdict
	$(4) && echo "PASS $(2) $(3)" >> $(1) || echo "FAIL $(2) $(3)" >> $(1)
endef

define verdicts_end
	@cat $(1)
	@! grep -q -v '^PASS ' $(1)
endef

# sign-off's line of a level: $(1) verdict file, $(2) level, $(3) configuration and its options
# Sign-off exits 0 on OPEN and PARTIAL, so the line takes the verdict from sign-off's last line and
# report rather than from its exit code.
define signoff_verdict
	$(SIGNOFF) run $(3) $(SIGNOFF_FLAGS) 2>&1 | tee $(dir $(1))signoff.log; \
		line=$$(python3 scripts/signoff_verdict.py $(2) --log $(dir $(1))signoff.log --report build/signoff/$(2)/report.json); \
		echo "$${line:-FAIL $(2) signoff (no verdict read)}" >> $(1)
endef

# release 1.0: sign-off of the final design, then the project's own checks of its netlist
# Every part runs even when one before it fails, so that one run lists all that is open. The
# sign-off line stays apart from the lines that call make, which run even under make -n.
signoff-1.0: gds views
	@rm -f $(FLOW)/signoff.verdicts
	$(call signoff_verdict,$(FLOW)/signoff.verdicts,sutlej_mdr,signoff/sutlej_mdr.toml)
	$(call verdict,$(FLOW)/signoff.verdicts,sutlej_mdr,vt-mix,$(MAKE) --no-print-directory vt-mix)
	$(call verdict,$(FLOW)/signoff.verdicts,sutlej_mdr,memory-clocks,$(MAKE) --no-print-directory memory-clocks)
	$(call verdict,$(FLOW)/signoff.verdicts,sutlej_mdr,worst-paths,$(MAKE) --no-print-directory worst-paths)
	$(call verdict,$(FLOW)/signoff.verdicts,sutlej_mdr,top-timing,$(MAKE) --no-print-directory top-timing)
	$(call verdict,$(FLOW)/signoff.verdicts,sutlej_mdr,equiv,$(MAKE) --no-print-directory equiv NETLIST=$(FLOW)/final.v)
	$(call verdict,$(FLOW)/signoff.verdicts,sutlej_mdr,reset-x,$(MAKE) --no-print-directory reset-x NETLIST=$(FLOW)/final.v)
	$(call verdict,$(FLOW)/signoff.verdicts,sutlej_mdr,scan-shift,$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW)/final.v SCAN_CHAINS=$(VIEWS)/sutlej_mdr_scan.txt)
	$(call verdict,$(FLOW)/signoff.verdicts,sutlej_mdr,full-scan,$(MAKE) --no-print-directory full-scan NETLIST=$(FLOW)/final.v SCAN_CHAINS=$(VIEWS)/sutlej_mdr_scan.txt)
	$(call verdicts_end,$(FLOW)/signoff.verdicts)

# release 1.1: sign-off of the metal-only change at the ECO level, then the project's own checks on
# its database and netlist: Vt mix, memory clocks, worst paths, the views at a top, the composed
# proof on release 1.0's proof, the FLOOR cases, reset from X, scan shift through the unchanged
# chains and full scan, which fails on the four flags
signoff-eco: metal-eco eco-sources $(ECO)/synth/synth.v eco-views
	@rm -f $(ECO)/signoff.verdicts
	$(call signoff_verdict,$(ECO)/signoff.verdicts,sutlej_mdr_eco,signoff/sutlej_mdr_eco.toml)
	$(call verdict,$(ECO)/signoff.verdicts,sutlej_mdr_eco,vt-mix,python3 scripts/vt_mix.py $(ECO)/final.def > $(ECO)/vt_mix.rpt && cat $(ECO)/vt_mix.rpt)
	$(call verdict,$(ECO)/signoff.verdicts,sutlej_mdr_eco,memory-clocks,$(MAKE) --no-print-directory eco-memory-clocks)
	$(call verdict,$(ECO)/signoff.verdicts,sutlej_mdr_eco,worst-paths,python3 scripts/worst_paths.py build/signoff/sutlej_mdr_eco/timing > $(ECO)/worst_paths.rst)
	$(call verdict,$(ECO)/signoff.verdicts,sutlej_mdr_eco,top-timing,$(MAKE) --no-print-directory eco-top-timing)
	$(call verdict,$(ECO)/signoff.verdicts,sutlej_mdr_eco,equiv,$(MAKE) --no-print-directory equiv NETLIST=$(FLOW)/final.v && $(MAKE) --no-print-directory eco-compose)
	$(call verdict,$(ECO)/signoff.verdicts,sutlej_mdr_eco,floor-cases,$(MAKE) --no-print-directory eco-bench eco-bench-netlist NETLIST=$(ECO)/final.v)
	$(call verdict,$(ECO)/signoff.verdicts,sutlej_mdr_eco,reset-x,$(MAKE) --no-print-directory reset-x NETLIST=$(ECO)/final.v RTL="$(ECO_RTL)")
	$(call verdict,$(ECO)/signoff.verdicts,sutlej_mdr_eco,scan-shift,$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO)/final.v SCAN_CHAINS=$(ECO_VIEWS)/sutlej_mdr_scan.txt)
	@python3 scripts/scan_chains.py full-scan $(ECO)/final.v $(ECO_VIEWS)/sutlej_mdr_scan.txt > $(ECO)/full_scan.rpt; \
		echo "exit $$?" >> $(ECO)/full_scan.rpt; cat $(ECO)/full_scan.rpt; \
		echo "FAIL sutlej_mdr_eco full-scan (listed miss of release 1.1, closed by release 1.3: $$(grep -c '^missing' $(ECO)/full_scan.rpt) flops outside the chains)" \
		>> $(ECO)/signoff.verdicts
	$(call verdicts_end,$(ECO)/signoff.verdicts)

# release 1.2: sign-off of the grade, then the project's own checks on its database and netlist,
# the rail drop of VSS on sign-off's own figures among them
signoff-grade: grade-gds grade-views
	@rm -f $(GRADE)/signoff.verdicts
	$(call signoff_verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,signoff/sutlej_mdr_1p5g.toml -D build=$(GRADE))
	$(call verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,vss-drop,python3 scripts/rail_drop.py build/signoff/sutlej_mdr_1p5g)
	$(call verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,vt-mix,$(MAKE) --no-print-directory grade-vt-mix)
	$(call verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,memory-clocks,$(MAKE) --no-print-directory grade-memory-clocks)
	$(call verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,worst-paths,$(MAKE) --no-print-directory grade-worst-paths)
	$(call verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,lef-pins,$(MAKE) --no-print-directory grade-lef-check)
	$(call verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,top-timing,$(MAKE) --no-print-directory grade-top-timing)
	$(call verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,equiv,$(MAKE) --no-print-directory grade-equiv)
	$(call verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,floor-cases,$(MAKE) --no-print-directory eco-bench-netlist NETLIST=$(GRADE)/final.v)
	$(call verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,reset-x,$(MAKE) --no-print-directory grade-reset-x)
	$(call verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,scan-shift,$(MAKE) --no-print-directory grade-scan-shift)
	$(call verdict,$(GRADE)/signoff.verdicts,sutlej_mdr_1p5g,full-scan,$(MAKE) --no-print-directory grade-full-scan)
	$(call verdicts_end,$(GRADE)/signoff.verdicts)

# release 2.0 hand-off: one folder of the tap's checked views, both levels' netlists, parasitics and
# constraints, the scan chain description and the threshold mix, with its manifest
tap-handoff: tap-handoff-folder

# release 2.0, the lane block: sign-off, then its floorplan check, the equivalence of its final
# netlist, its input stage's unit test and its own bench
signoff-lane: lane-gds lane-views
	@rm -f $(LANE)/signoff.verdicts
	$(call signoff_verdict,$(LANE)/signoff.verdicts,mdr_lane_back,signoff/mdr_lane_back.toml)
	$(call verdict,$(LANE)/signoff.verdicts,mdr_lane_back,floorplan,$(MAKE) --no-print-directory lane-check-floorplan)
	$(call verdict,$(LANE)/signoff.verdicts,mdr_lane_back,equiv,$(MAKE) --no-print-directory twolane-equiv-lane-final)
	$(call verdict,$(LANE)/signoff.verdicts,mdr_lane_back,equiv-bad,$(MAKE) --no-print-directory twolane-equiv-lane-bad twolane-equiv-final-bad)
	$(call verdict,$(LANE)/signoff.verdicts,mdr_lane_back,unit-test,$(MAKE) --no-print-directory twolane-unit-test twolane-lane-bench)
	@cat $(LANE)/signoff.verdicts
	@! grep -q -v '^PASS ' $(LANE)/signoff.verdicts

# release 2.0, the tap: sign-off with the blocks by their views, then the project's checks of the
# hierarchy (flat timing, added drop, Vt mix, scan, reset from X, memory clocks, each with its bad
# input), the floorplan check and the equivalence of the top's final netlist
signoff-tap: tap-gds tap-views lane-views
	@rm -f $(TAP)/signoff.verdicts
	$(call signoff_verdict,$(TAP)/signoff.verdicts,sutlej_mdr_2lane,signoff/sutlej_mdr_2lane.toml)
	$(call verdict,$(TAP)/signoff.verdicts,sutlej_mdr_2lane,floorplan,$(MAKE) --no-print-directory tap-check-floorplan)
	$(call verdict,$(TAP)/signoff.verdicts,sutlej_mdr_2lane,equiv,$(MAKE) --no-print-directory twolane-equiv-tap-final)
	$(call verdict,$(TAP)/signoff.verdicts,sutlej_mdr_2lane,equiv-bad,$(MAKE) --no-print-directory twolane-equiv-tap-bad)
	$(call verdict,$(TAP)/signoff.verdicts,sutlej_mdr_2lane,mutant-tests,$(MAKE) --no-print-directory twolane-mutant-tests)
	-$(MAKE) --no-print-directory tap-checks
	@test -s $(HIER)/checks.verdicts && sed 's/^\([A-Z]*\) /\1 sutlej_mdr_2lane /' $(HIER)/checks.verdicts >> $(TAP)/signoff.verdicts \
		|| echo "FAIL sutlej_mdr_2lane hierarchy checks (no verdicts)" >> $(TAP)/signoff.verdicts
	@cat $(TAP)/signoff.verdicts
	@! grep -q -v '^PASS ' $(TAP)/signoff.verdicts

clean:
	rm -rf $(FLOW)
