# release 2.0 hand-off of the tap, each file checked before it is copied into one folder

HANDOFF := $(TWOLANE)/handoff
HANDOFF_WORK := $(TWOLANE)/handoff_work
HANDOFF_TIMING := $(HANDOFF_WORK)/timing
HANDOFF_BAD := $(HANDOFF_WORK)/bad

.PHONY: tap-handoff-folder tap-gds-check tap-gds-check-bad tap-abstract-notch tap-abstract-notch-bad \
	tap-views-check tap-views-check-bad tap-manifest-bad tap-handoff-bad

define handoff_run
	$(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/$(2).log; exit 1)
endef

# GDS with both blocks drawn
# The block's cell must hold what the block's own GDS holds, at both places of the top's DEF. The
# memories have no layout in the kit and stay empty, as in release 1.0.
handoff_gds_check = $(GDS_MERGE) scripts/handoff_gds_check.py -rd gds=$(1) -rd block_gds=$(TAP_BLOCK_GDS) \
	-rd layout_def=$(TAP)/final.def -rd block=mdr_lane_back -rd empty="fakeram_256x64 fakeram_256x128"

$(HANDOFF_WORK)/gds.sums: $(TAP)/final.gds $(TAP_BLOCK_GDS) $(TAP)/final.def scripts/handoff_gds_check.py tools/tools.mk FORCE
	$(stamp)

$(HANDOFF)/sutlej_mdr.gds: $(HANDOFF_WORK)/gds.sums
	@mkdir -p $(@D)
	$(call handoff_run,$(call handoff_gds_check,$(TAP)/final.gds),gds_check)
	cp $(TAP)/final.gds $@

tap-gds-check: $(HANDOFF)/sutlej_mdr.gds
	@cat $(HANDOFF_WORK)/gds_check.log

# a copy whose block cell is emptied must fail
tap-gds-check-bad: $(TAP)/final.gds $(TAP_BLOCK_GDS) $(TAP)/final.def
	@mkdir -p $(HANDOFF_BAD)
	$(GDS_MERGE) tests/handoff/empty_block.py -rd gds=$(TAP)/final.gds -rd cell=mdr_lane_back -rd output=$(HANDOFF_BAD)/empty_block.gds
	$(call handoff_gds_check,$(HANDOFF_BAD)/empty_block.gds) > $(HANDOFF_BAD)/gds_check.log 2>&1; \
		status=$$?; cat $(HANDOFF_BAD)/gds_check.log; rm -f $(HANDOFF_BAD)/empty_block.gds; \
		if [ $$status != 1 ] || ! grep -q '^FAIL  mdr_lane_back is empty' $(HANDOFF_BAD)/gds_check.log; then \
			echo "FAIL  tap-gds-check-bad: the emptied block cell was not found (exit $$status)"; exit 1; fi

# abstract of the L, and release 1.0's trial top with a frame-store memory in the notch
$(HANDOFF_WORK)/abstract.sums: $(TAP)/sutlej_mdr.lef flow/abstract_check.tcl tools/tools.mk FORCE
	$(stamp)

$(HANDOFF)/sutlej_mdr.lef $(HANDOFF_WORK)/abstract/notch_trial/notch_trial.v &: $(HANDOFF_WORK)/abstract.sums
	@mkdir -p $(@D)
	rm -rf $(HANDOFF_WORK)/abstract
	@mkdir -p $(HANDOFF_WORK)/abstract
	$(call handoff_run,BUILD_DIR=$(HANDOFF_WORK)/abstract ABSTRACT=$(TAP)/sutlej_mdr.lef $(LAYOUT) flow/abstract_check.tcl,abstract/abstract_check)
	cp $(TAP)/sutlej_mdr.lef $(HANDOFF)/sutlej_mdr.lef

tap-abstract-notch: $(HANDOFF)/sutlej_mdr.lef
	@grep -E 'sits in the notch|block pins routed' $(HANDOFF_WORK)/abstract/abstract_check.log

# the abstract with M4 obstructed over the notch must fail
tap-abstract-notch-bad: $(TAP)/sutlej_mdr.lef
	rm -rf $(HANDOFF_BAD)/abstract
	@mkdir -p $(HANDOFF_BAD)/abstract
	python3 tests/handoff/notch_cover.py $< M4 $(HANDOFF_BAD)/abstract/sutlej_mdr.lef
	BUILD_DIR=$(HANDOFF_BAD)/abstract ABSTRACT=$(HANDOFF_BAD)/abstract/sutlej_mdr.lef $(LAYOUT) flow/abstract_check.tcl \
		> $(HANDOFF_BAD)/abstract/abstract_check.log 2>&1; \
		status=$$?; grep -E 'sits in the notch|cover the memory|block pins routed' $(HANDOFF_BAD)/abstract/abstract_check.log; \
		if [ $$status = 0 ] || ! grep -q 'obstructions on M4 cover the memory in the notch' $(HANDOFF_BAD)/abstract/abstract_check.log; then \
			echo "FAIL  tap-abstract-notch-bad: the obstructed notch was not found (exit $$status)"; exit 1; fi

# the tap's Liberty views against its own timing at its ports
# The trial top times the tap once as its Liberty view and once as its netlist and SPEF with both
# blocks as the block's Liberty view of the same mode and corner, each mode and corner in a
# session of its own.
HANDOFF_TIMING_INPUTS := $(TAP_VIEW_FILES) $(LANE_VIEW_LIBS) $(HANDOFF_WORK)/abstract/notch_trial/notch_trial.v \
	flow/twolane/handoff_timing.tcl flow/top_trial.sdc flow/top_trial_ports.sdc flow/twolane/handoff_shift_trial.sdc \
	flow/twolane/handoff_shift_ports.sdc scripts/port_spef.py scripts/compare_port_slack.py tools/tools.mk

# one session: view, mode, corner, results folder, and the Liberty view of the tap if not the mode's own
define handoff_timing
	HANDOFF_VIEWS=$(TAP_VIEWS) HANDOFF_TRIAL=$(HANDOFF_WORK)/abstract/notch_trial HANDOFF_RESULTS=$(4) \
		TOP_VIEW=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) $(if $(5),TAP_LIB=$(5)) \
		BLOCK_LIB=$(LANE_VIEWS)/mdr_lane_back_$$(test $(2) = func || echo $(2)_)$$(test $(3) = slow && echo ss || echo ff).lib \
		TRIAL_SDC=$$(test $(2) = func && echo flow/top_trial.sdc || echo flow/twolane/handoff_$(2)_trial.sdc) \
		TRIAL_PORTS_SDC=$$(test $(2) = func && echo flow/top_trial_ports.sdc || echo flow/twolane/handoff_$(2)_ports.sdc) \
		$(LAYOUT) flow/twolane/handoff_timing.tcl > $(4)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(4)/$(1)_$(2)_$(3).log; exit 1; }
endef

$(HANDOFF_WORK)/timing.sums: $(HANDOFF_TIMING_INPUTS) FORCE
	$(stamp)

$(HANDOFF_TIMING)/summary.rpt: $(HANDOFF_WORK)/timing.sums
	rm -rf $(HANDOFF_TIMING)
	@mkdir -p $(HANDOFF_TIMING)
	python3 scripts/port_spef.py $(TAP_VIEWS)/sutlej_mdr.spef block notch_trial $(HANDOFF_TIMING)/ports.spef
	for mode in func shift; do for corner in slow fast; do \
		$(call handoff_timing,flat,$${mode},$${corner},$(HANDOFF_TIMING)); \
		$(call handoff_timing,liberty,$${mode},$${corner},$(HANDOFF_TIMING)); \
	done; done
	status=0; for mode in func shift; do for corner in slow fast; do \
		python3 scripts/compare_port_slack.py $(HANDOFF_TIMING)/flat_$${mode}_$$corner.txt $(HANDOFF_TIMING)/liberty_$${mode}_$$corner.txt \
			|| status=1; \
	done; done > $(HANDOFF_TIMING)/summary.new; cat $(HANDOFF_TIMING)/summary.new; \
		if [ $$status = 0 ]; then mv $(HANDOFF_TIMING)/summary.new $@; else exit 1; fi

tap-views-check: $(HANDOFF_TIMING)/summary.rpt
	@cat $<

# the FF view read at SS must fail
tap-views-check-bad: $(HANDOFF_TIMING)/summary.rpt
	rm -rf $(HANDOFF_BAD)/timing
	@mkdir -p $(HANDOFF_BAD)/timing
	cp $(HANDOFF_TIMING)/reference_func_slow.txt $(HANDOFF_TIMING)/flat_func_slow.txt $(HANDOFF_BAD)/timing/
	$(call handoff_timing,liberty,func,slow,$(HANDOFF_BAD)/timing,$(TAP_VIEWS)/sutlej_mdr_ff.lib)
	python3 scripts/compare_port_slack.py $(HANDOFF_BAD)/timing/flat_func_slow.txt $(HANDOFF_BAD)/timing/liberty_func_slow.txt \
		> $(HANDOFF_BAD)/timing/compare.log; \
		status=$$?; grep -v '^FAIL' $(HANDOFF_BAD)/timing/compare.log; grep -c '^FAIL' $(HANDOFF_BAD)/timing/compare.log; \
		grep -m3 '^FAIL' $(HANDOFF_BAD)/timing/compare.log; \
		if [ $$status != 1 ] || ! grep -q 'differs by' $(HANDOFF_BAD)/timing/compare.log; then \
			echo "FAIL  tap-views-check-bad: the FF view at SS was not found apart (exit $$status)"; exit 1; fi

HANDOFF_TAP_LIBS := $(addprefix $(HANDOFF)/sutlej_mdr,_ss.lib _ff.lib _shift_ss.lib _shift_ff.lib)

$(HANDOFF_TAP_LIBS): $(HANDOFF)/%: $(TAP_VIEWS)/% $(HANDOFF_TIMING)/summary.rpt
	@mkdir -p $(@D)
	cp $< $@

# netlists, parasitics and the top's constraints as written with the views
HANDOFF_COPIES := $(addprefix $(HANDOFF)/sutlej_mdr,.v .spef _func.sdc _shift.sdc)

$(HANDOFF_COPIES): $(HANDOFF)/%: $(TAP_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mdr_lane_back.v $(HANDOFF)/mdr_lane_back.spef: $(HANDOFF)/%: $(LANE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# the block's constraints of each mode, written from its final database as the top's are
# The project's files hold the budgets relative to a register that sign-off's helper picks, so a
# copy of them would not stand alone.
HANDOFF_BLOCK_SDC := $(HANDOFF)/mdr_lane_back_func.sdc $(HANDOFF)/mdr_lane_back_shift.sdc

$(HANDOFF_WORK)/lane_sdc.sums: $(LANE)/final.odb flow/mode_sdc.tcl $(LANE_MODE_SDC) $(LANE_INPUTS) FORCE
	$(stamp)

$(HANDOFF_BLOCK_SDC) &: $(HANDOFF_WORK)/lane_sdc.sums
	@mkdir -p $(@D) $(HANDOFF_WORK)/lane_sdc/views
	ln -sfn $$(realpath --relative-to=$(HANDOFF_WORK)/lane_sdc $(LANE)/final.odb) $(HANDOFF_WORK)/lane_sdc/final.odb
	for mode in func shift; do \
		BUILD_DIR=$(HANDOFF_WORK)/lane_sdc VIEW_MODE=$$mode VIEW_SDC=constraints/lane/$$mode.sdc $(LAYOUT) flow/mode_sdc.tcl \
			> $(HANDOFF_WORK)/lane_sdc/$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lane_sdc/$$mode.log; exit 1; }; \
		cp $(HANDOFF_WORK)/lane_sdc/views/sutlej_mdr_$$mode.sdc $(HANDOFF)/mdr_lane_back_$$mode.sdc; \
	done

# scan chains across both levels
$(HANDOFF)/sutlej_mdr_scan.txt: $(HIER_SCAN)
	@mkdir -p $(@D)
	cp $< $@

# cells and typical leakage by threshold class over the top and both blocks
$(HANDOFF)/sutlej_mdr_vt_leakage.rpt: $(TAP)/final.def $(LANE)/final.def scripts/hier_vt_mix.py scripts/vt_mix.py scripts/layout_files.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	python3 scripts/hier_vt_mix.py $(TAP)/final.def $(LANE)/final.def > $(HANDOFF_WORK)/vt_leakage.new \
		|| (cat $(HANDOFF_WORK)/vt_leakage.new; exit 1)
	mv $(HANDOFF_WORK)/vt_leakage.new $@

HANDOFF_FILES := $(HANDOFF)/sutlej_mdr.gds $(HANDOFF)/sutlej_mdr.lef $(HANDOFF_TAP_LIBS) $(HANDOFF_COPIES) \
	$(HANDOFF)/mdr_lane_back.v $(HANDOFF)/mdr_lane_back.spef $(HANDOFF_BLOCK_SDC) $(HANDOFF)/sutlej_mdr_scan.txt \
	$(HANDOFF)/sutlej_mdr_vt_leakage.rpt

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) > $(HANDOFF_WORK)/manifest.new || (rm -f $(HANDOFF_WORK)/manifest.new; exit 1)
	mv $(HANDOFF_WORK)/manifest.new $@

tap-handoff-folder: $(HANDOFF)/manifest.txt
	@awk -F "\t" '{ printf "%-28s %s\n", $$1, $$3 }' $<

# a folder with one file missing and one not listed must fail
tap-manifest-bad: $(HANDOFF)/manifest.txt
	rm -rf $(HANDOFF_BAD)/manifest
	@mkdir -p $(HANDOFF_BAD)/manifest
	for file in $$(cut -f1 $< | tail -n +2 | grep -v -x sutlej_mdr.lef); do \
		ln -s $$(realpath $(HANDOFF)/$$file) $(HANDOFF_BAD)/manifest/$$file; done
	echo stray > $(HANDOFF_BAD)/manifest/notes.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_BAD)/manifest > /dev/null 2> $(HANDOFF_BAD)/manifest.log; \
		status=$$?; cat $(HANDOFF_BAD)/manifest.log; \
		if [ $$status != 1 ] || ! grep -q 'sutlej_mdr.lef is missing' $(HANDOFF_BAD)/manifest.log \
			|| ! grep -q 'notes.txt is not listed' $(HANDOFF_BAD)/manifest.log; then \
			echo "FAIL  tap-manifest-bad: the missing or the stray file was not found (exit $$status)"; exit 1; fi

# each check of the hand-off on its bad input
tap-handoff-bad: tap-gds-check-bad tap-abstract-notch-bad tap-views-check-bad tap-manifest-bad
