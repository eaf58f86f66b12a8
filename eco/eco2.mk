# release 1.3: the flags of release 1.1 put on the scan chains, in metal only on its final database

ECO2 := build/eco2
ECO2_VIEWS := $(ECO2)/views
ECO2_SCAN := $(ECO2_VIEWS)/sutlej_mdr_scan.txt

.PHONY: eco2-ci metal-eco2 metal-eco2-gate eco2-check-layers eco2-early eco2-proof eco2-views eco2-top-timing eco2-memory-clocks signoff-eco2

$(ECO2)/metal_eco2.sums: $(ECO)/final.odb flow/metal_eco2.tcl flow/checks.tcl constraints/flow.sdc \
		constraints/functional.sdc $(LIBRARIES) FORCE
	$(stamp)

$(ECO2)/final.odb $(ECO2)/final.def $(ECO2)/final.v &: $(ECO2)/metal_eco2.sums
	ECO_DIR=$(ECO) ECO2_DIR=$(ECO2) $(LAYOUT) flow/metal_eco2.tcl > $(ECO2)/metal_eco2.log 2>&1 || (tail -20 $(ECO2)/metal_eco2.log; exit 1)
	@cat $(ECO2)/metal_eco2.rpt

# the pins of the change at SS and FF in both modes, on release 1.1 and on release 1.3
$(ECO2)/touched_timing.rpt: $(ECO2)/final.odb flow/metal_eco2_timing.tcl constraints/func.sdc constraints/shift.sdc
	for mode in func shift; do \
		TIMING_MODE=$$mode TIMING_DB=$(ECO)/final.odb TIMING_SPEF=$(ECO)/metal_eco.spef TIMING_PINS=$(ECO2)/touched_pins.txt \
			TIMING_REPORT=$(ECO2)/timing_before_$$mode.rpt $(LAYOUT) flow/metal_eco2_timing.tcl > $(ECO2)/timing_before_$$mode.log 2>&1 \
			|| { tail -20 $(ECO2)/timing_before_$$mode.log; exit 1; }; \
		TIMING_MODE=$$mode TIMING_DB=$(ECO2)/final.odb TIMING_SPEF=$(ECO2)/metal_eco2.spef TIMING_PINS=$(ECO2)/touched_pins.txt \
			TIMING_REPORT=$(ECO2)/timing_after_$$mode.rpt $(LAYOUT) flow/metal_eco2_timing.tcl > $(ECO2)/timing_after_$$mode.log 2>&1 \
			|| { tail -20 $(ECO2)/timing_after_$$mode.log; exit 1; }; \
	done
	for mode in func shift; do \
		echo "release 1.1"; cat $(ECO2)/timing_before_$$mode.rpt; echo "release 1.3"; cat $(ECO2)/timing_after_$$mode.rpt; \
	done > $@
	@cat $@

$(ECO2)/gds.sums: $(ECO2)/final.def flow/stream.py tools/tools.mk FORCE
	$(stamp)

$(ECO2)/final.gds: $(ECO2)/gds.sums
	BUILD_DIR=$(ECO2) LAYOUT_DEF=$(ECO2)/final.def $(GDS_MERGE) flow/stream.py > $(ECO2)/gds.log 2>&1 || (tail -20 $(ECO2)/gds.log; exit 1)

metal-eco2: $(ECO2)/final.def $(ECO2)/final.gds $(ECO2)/touched_timing.rpt

# the stage's own reports against signoff/pending
metal-eco2-gate: $(ECO2)/final.def
	python3 scripts/flow_gate.py $(ECO2) --metal-eco2

# release 1.3 keeps release 1.0's placement: its floorplan check holds the new wires' layers
eco2-check-layers: $(ECO2)/final.def
	python3 scripts/check_floorplan.py $< --layers-only

eco2-early: $(ECO2)/final.def
	$(SIGNOFF) run signoff/sutlej_mdr_eco2.toml --early $< --out $(ECO2)/signoff-early

# the netlist against release 1.1's resynthesised patched RTL and the patched RTL, by sign-off
eco2-proof: $(ECO2)/final.def $(ECO)/synth/synth.v $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/sutlej_mdr_eco2.toml --only equiv,rtl --out $(ECO2)/signoff-equiv

# CI's part: the stage, its gate, the early checks and sign-off's proofs, one after another
eco2-ci:
	$(MAKE) --no-print-directory metal-eco2 metal-eco2-gate eco2-early eco2-proof

# views, as for release 1.1, with the scan chain description
# The LEF must equal release 1.0's, since pins and outline are frozen.
$(ECO2_SCAN): $(ECO2)/final.v scripts/scan_chains.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory scan-chains NETLIST=$< SCAN_CHAINS=$@

eco2-views: $(ECO2)/final.odb $(ECO2)/final.gds $(ECO2_SCAN) views
	@mkdir -p $(ECO2_VIEWS)/work
	BUILD_DIR=$(ECO2) VIEW_MODE=func $(LAYOUT) flow/mode_sdc.tcl > $(ECO2)/views_func.log 2>&1 || (tail -20 $(ECO2)/views_func.log; exit 1)
	BUILD_DIR=$(ECO2) VIEW_MODE=shift $(LAYOUT) flow/mode_sdc.tcl > $(ECO2)/views_shift.log 2>&1 || (tail -20 $(ECO2)/views_shift.log; exit 1)
	for mode in func shift; do for corner in slow fast; do \
		BUILD_DIR=$(ECO2) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(ECO2)/views_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(ECO2)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cp $(ECO2_VIEWS)/work/sutlej_mdr_slow.v $(ECO2_VIEWS)/sutlej_mdr.v
	cp $(ECO2_VIEWS)/work/sutlej_mdr_slow.spef $(ECO2_VIEWS)/sutlej_mdr.spef
	cp $(ECO2)/final.gds $(ECO2_VIEWS)/sutlej_mdr.gds
	BUILD_DIR=$(ECO2) $(LAYOUT) flow/abstract.tcl > $(ECO2)/abstract.log 2>&1 || (tail -20 $(ECO2)/abstract.log; exit 1)
	cp $(ECO2)/sutlej_mdr.lef $(ECO2_VIEWS)/sutlej_mdr.lef
	cmp $(ECO2_VIEWS)/sutlej_mdr.lef $(VIEWS)/sutlej_mdr.lef
	for view in ss ff shift_ss shift_ff; do \
		echo "sutlej_mdr_$$view.lib:"; \
		python3 scripts/liberty_changes.py $(VIEWS)/sutlej_mdr_$$view.lib $(ECO2_VIEWS)/sutlej_mdr_$$view.lib || exit 1; \
	done | tee $(ECO2)/liberty_changes.rpt

# the small top timed with the release 1.3 views
eco2-top-timing: eco2-views abstract-check
	@mkdir -p $(ECO2)/top_timing
	rm -rf $(ECO2)/notch_trial
	cp -r $(FLOW)/notch_trial $(ECO2)/notch_trial
	python3 scripts/port_spef.py $(ECO2_VIEWS)/sutlej_mdr.spef block notch_trial $(ECO2)/top_timing/ports.spef
	for corner in slow fast; do for view in flat liberty; do \
		BUILD_DIR=$(ECO2) VIEW_CORNER=$$corner TOP_VIEW=$$view $(LAYOUT) flow/top_timing.tcl > $(ECO2)/top_timing_$${view}_$$corner.log 2>&1 \
			|| { tail -20 $(ECO2)/top_timing_$${view}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/compare_port_slack.py $(ECO2)/top_timing/flat_slow.txt $(ECO2)/top_timing/liberty_slow.txt
	python3 scripts/compare_port_slack.py $(ECO2)/top_timing/flat_fast.txt $(ECO2)/top_timing/liberty_fast.txt

# memory clocks on the new database, against the tree of release 1.0
eco2-memory-clocks: $(ECO2)/final.odb $(FLOW)/memory_clocks_tree.rpt
	MEMORY_CLOCK_DB=$(ECO2)/final.odb MEMORY_CLOCK_REPORT=$(ECO2)/memory_clocks_final.rpt $(LAYOUT) scripts/memory_clocks.tcl \
		> $(ECO2)/memory_clocks_final.log 2>&1 || (tail -20 $(ECO2)/memory_clocks_final.log; exit 1)
	python3 scripts/check_memory_clocks.py $(FLOW)/memory_clocks_tree.rpt $(ECO2)/memory_clocks_final.rpt

# sign-off of release 1.3, then the project's own checks on its database and netlist
signoff-eco2: metal-eco2 eco-sources $(ECO)/synth/synth.v eco2-views
	@rm -f $(ECO2)/signoff.verdicts
	$(call signoff_verdict,$(ECO2)/signoff.verdicts,sutlej_mdr_eco2,signoff/sutlej_mdr_eco2.toml)
	$(call verdict,$(ECO2)/signoff.verdicts,sutlej_mdr_eco2,vt-mix,python3 scripts/vt_mix.py $(ECO2)/final.def > $(ECO2)/vt_mix.rpt && cat $(ECO2)/vt_mix.rpt)
	$(call verdict,$(ECO2)/signoff.verdicts,sutlej_mdr_eco2,memory-clocks,$(MAKE) --no-print-directory eco2-memory-clocks)
	$(call verdict,$(ECO2)/signoff.verdicts,sutlej_mdr_eco2,worst-paths,python3 scripts/worst_paths.py build/signoff/sutlej_mdr_eco2/timing > $(ECO2)/worst_paths.rst)
	$(call verdict,$(ECO2)/signoff.verdicts,sutlej_mdr_eco2,top-timing,$(MAKE) --no-print-directory eco2-top-timing)
	$(call verdict,$(ECO2)/signoff.verdicts,sutlej_mdr_eco2,equiv,$(MAKE) --no-print-directory equiv NETLIST=$(FLOW)/final.v && $(MAKE) --no-print-directory eco-compose NETLIST=$(ECO2)/final.v)
	$(call verdict,$(ECO2)/signoff.verdicts,sutlej_mdr_eco2,floor-cases,$(MAKE) --no-print-directory eco-bench eco-bench-netlist NETLIST=$(ECO2)/final.v)
	$(call verdict,$(ECO2)/signoff.verdicts,sutlej_mdr_eco2,reset-x,$(MAKE) --no-print-directory reset-x NETLIST=$(ECO2)/final.v RTL="$(ECO_RTL)" CHECKS=$(ECO2)/vtools)
	$(call verdict,$(ECO2)/signoff.verdicts,sutlej_mdr_eco2,scan-shift,$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO2)/final.v SCAN_CHAINS=$(ECO2_SCAN) CHECKS=$(ECO2)/vtools)
	$(call verdict,$(ECO2)/signoff.verdicts,sutlej_mdr_eco2,full-scan,$(MAKE) --no-print-directory full-scan NETLIST=$(ECO2)/final.v SCAN_CHAINS=$(ECO2_SCAN))
	$(call verdicts_end,$(ECO2)/signoff.verdicts)
