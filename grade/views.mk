# release 1.2 hand-off views and the project's own checks, on the grade's build folder

GRADE_VIEWS := $(GRADE)/views
GRADE_VIEW_FILES := $(addprefix $(GRADE_VIEWS)/sutlej_mdr,_ss.lib _ff.lib _shift_ss.lib _shift_ff.lib _func.sdc _shift.sdc .v .spef)
GRADE_TOP := $(GRADE)/top_timing
GRADE_EQUIV ?= $(CHECKS)/equiv_grade
GRADE_CHECKS ?= $(GRADE)/vtools
GRADE_SIGNOFF ?= build/signoff/sutlej_mdr_1p5g

.PHONY: grade-views grade-lef-check grade-top-timing grade-memory-clocks grade-vt-mix grade-worst-paths grade-equiv \
	grade-reset-x grade-scan-shift grade-full-scan

# views: Liberty at each corner, netlist, parasitics, constraints of each mode, GDS and LEF
# The functional mode takes the grade's constraints, the shift mode release 1.0's, as sign-off does.
$(GRADE)/views.sums: $(GRADE)/final.odb flow/mode_sdc.tcl flow/views.tcl constraints/grade/func.sdc constraints/shift.sdc \
		$(GRADE_INPUTS) grade/views.mk FORCE
	$(stamp)

$(GRADE_VIEW_FILES) &: $(GRADE)/views.sums
	@mkdir -p $(GRADE_VIEWS)/work
	$(call grade_run,VIEW_MODE=func VIEW_SDC=constraints/grade/func.sdc $(LAYOUT) flow/mode_sdc.tcl,views_func)
	$(call grade_run,VIEW_MODE=shift $(LAYOUT) flow/mode_sdc.tcl,views_shift)
	$(call grade_run,VIEW_MODE=func VIEW_CORNER=slow $(LAYOUT) flow/views.tcl,views_slow)
	$(call grade_run,VIEW_MODE=func VIEW_CORNER=fast $(LAYOUT) flow/views.tcl,views_fast)
	$(call grade_run,VIEW_MODE=shift VIEW_CORNER=slow $(LAYOUT) flow/views.tcl,views_shift_slow)
	$(call grade_run,VIEW_MODE=shift VIEW_CORNER=fast $(LAYOUT) flow/views.tcl,views_shift_fast)
	cp $(GRADE_VIEWS)/work/sutlej_mdr_slow.v $(GRADE_VIEWS)/sutlej_mdr.v
	cp $(GRADE_VIEWS)/work/sutlej_mdr_slow.spef $(GRADE_VIEWS)/sutlej_mdr.spef

$(GRADE)/abstract.sums: $(GRADE)/final.odb flow/abstract.tcl tools/tools.mk FORCE
	$(stamp)

$(GRADE)/sutlej_mdr.lef: $(GRADE)/abstract.sums
	$(call grade_run,$(LAYOUT) flow/abstract.tcl,abstract)

$(GRADE_VIEWS)/sutlej_mdr.gds: $(GRADE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_VIEWS)/sutlej_mdr.lef: $(GRADE)/sutlej_mdr.lef
	@mkdir -p $(@D)
	cp $< $@

grade-views: $(GRADE_VIEW_FILES) $(GRADE_VIEWS)/sutlej_mdr.gds $(GRADE_VIEWS)/sutlej_mdr.lef $(GRADE_SCAN)

# abstract against release 1.0's: name, size, outline and signal pins must match
# The grade's grid is its own, so its supply pins keep their names, use and layer (M9) but not
# release 1.0's straps. Release 1.0's views are read as they stand and never rebuilt from here.
grade-lef-check: $(GRADE_VIEWS)/sutlej_mdr.lef
	python3 scripts/lef_pins.py --own-grid $(VIEWS)/sutlej_mdr.lef $< > $(GRADE)/lef_pins.rpt || (cat $(GRADE)/lef_pins.rpt; exit 1)
	@cat $(GRADE)/lef_pins.rpt

# the notch trial's top, built with the grade's abstract and timed at SS and FF with the grade's
# Liberty views and with its netlist and SPEF
GRADE_TOP_SDC := TOP_SDC=constraints/grade/top_trial.sdc TOP_PORTS_SDC=constraints/grade/top_trial_ports.sdc

grade-top-timing: grade-views
	$(call grade_run,ABSTRACT=$(GRADE_VIEWS)/sutlej_mdr.lef $(LAYOUT) flow/abstract_check.tcl,abstract_check)
	@tail -1 $(GRADE)/abstract_check.log
	rm -rf $(GRADE_TOP)
	mkdir -p $(GRADE_TOP)
	python3 scripts/port_spef.py $(GRADE_VIEWS)/sutlej_mdr.spef block notch_trial $(GRADE_TOP)/ports.spef
	$(call grade_run,$(GRADE_TOP_SDC) VIEW_CORNER=slow TOP_VIEW=flat $(LAYOUT) flow/top_timing.tcl,top_timing_flat_slow)
	$(call grade_run,$(GRADE_TOP_SDC) VIEW_CORNER=slow TOP_VIEW=liberty $(LAYOUT) flow/top_timing.tcl,top_timing_liberty_slow)
	$(call grade_run,$(GRADE_TOP_SDC) VIEW_CORNER=fast TOP_VIEW=flat $(LAYOUT) flow/top_timing.tcl,top_timing_flat_fast)
	$(call grade_run,$(GRADE_TOP_SDC) VIEW_CORNER=fast TOP_VIEW=liberty $(LAYOUT) flow/top_timing.tcl,top_timing_liberty_fast)
	python3 scripts/compare_port_slack.py $(GRADE_TOP)/flat_slow.txt $(GRADE_TOP)/liberty_slow.txt
	python3 scripts/compare_port_slack.py $(GRADE_TOP)/flat_fast.txt $(GRADE_TOP)/liberty_fast.txt

# memory clock arrivals and slews at SS, after the tree and on the final design
GRADE_MEMORY_CLOCKS := $(GRADE)/memory_clocks_tree.rpt $(GRADE)/memory_clocks_final.rpt

$(GRADE)/memory_clocks_tree.rpt: $(GRADE)/clock_tree.odb scripts/memory_clocks.tcl flow/memory_clocks.tcl $(GRADE_INPUTS)
	$(call grade_run,MEMORY_CLOCK_DB=$< MEMORY_CLOCK_REPORT=$@ $(LAYOUT) scripts/memory_clocks.tcl,memory_clocks_tree)

$(GRADE)/memory_clocks_final.rpt: $(GRADE)/final.odb scripts/memory_clocks.tcl flow/memory_clocks.tcl $(GRADE_INPUTS)
	$(call grade_run,MEMORY_CLOCK_DB=$< MEMORY_CLOCK_REPORT=$@ $(LAYOUT) scripts/memory_clocks.tcl,memory_clocks_final)

grade-memory-clocks: $(GRADE_MEMORY_CLOCKS)
	python3 scripts/check_memory_clocks.py $(GRADE_MEMORY_CLOCKS)

# threshold classes and typical leakage of the final design
grade-vt-mix: $(GRADE)/final.def
	python3 scripts/vt_mix.py $< > $(GRADE)/vt_mix.rpt || (cat $(GRADE)/vt_mix.rpt; exit 1)
	@cat $(GRADE)/vt_mix.rpt

# the five worst setup and hold paths of each mode, from the grade's last sign-off run
grade-worst-paths: $(GRADE_SIGNOFF)/report.json scripts/worst_paths.py
	python3 scripts/worst_paths.py $(GRADE_SIGNOFF)/timing > $(GRADE)/worst_paths.rst || (rm -f $(GRADE)/worst_paths.rst; exit 1)
	@cat $(GRADE)/worst_paths.rst

# equivalence with the grade's sources, synthesized at the grade's period for the hints
grade-equiv: $(GRADE)/final.v $(GRADE_RTL)
	$(MAKE) --no-print-directory equiv NETLIST=$(GRADE)/final.v EQUIV=$(GRADE_EQUIV) EQUIV_RTL="$(GRADE_RTL)" \
		SYNTH_SDC=constraints/grade/flow.sdc

# reset from X on the grade's sources and netlist, logged in the grade's folder
grade-reset-x: $(GRADE)/final.v $(GRADE_RTL)
	$(MAKE) --no-print-directory reset-x NETLIST=$(GRADE)/final.v RTL="$(GRADE_RTL)" CHECKS=$(GRADE_CHECKS)

# scan chain description, scan shift through every chain against it, and full scan
# The shift check covers scan flops only. A plain flop or latch, or scan ports other than 16 bits
# wide, would leave part of the netlist unchecked, and both stop the target.
GRADE_SCAN := $(GRADE_VIEWS)/sutlej_mdr_scan.txt

$(GRADE_SCAN): $(GRADE)/final.v scripts/scan_chains.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory scan-chains NETLIST=$< SCAN_CHAINS=$@

grade-scan-shift: $(GRADE)/final.v $(GRADE_SCAN)
	@grep -q -E '^\s*input \[15:0\] scan_in;' $< && grep -q -E '^\s*output \[15:0\] scan_out;' $< \
		|| { echo "FAIL  $<: scan_in and scan_out are not 16 chains wide"; exit 1; }
	@plain=$$(grep -c -E '^\s*(ASYNC_)?D(FF|HL|LL)\w*_ASAP7_75t_\w+\s' $<); \
		if [ "$$plain" != 0 ]; then echo "FAIL  $<: $$plain flops or latches outside the scan chains"; exit 1; fi
	@echo "$<: 16 chains, no flop or latch without scan"
	$(MAKE) --no-print-directory scan-shift NETLIST=$< SCAN_CHAINS=$(GRADE_SCAN) CHECKS=$(GRADE_CHECKS)

grade-full-scan: $(GRADE)/final.v $(GRADE_SCAN)
	$(MAKE) --no-print-directory full-scan NETLIST=$< SCAN_CHAINS=$(GRADE_SCAN)
