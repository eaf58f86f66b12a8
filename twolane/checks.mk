# release 2.0: the project's own checks of the tap across its hierarchy, beside sign-off

LANE ?= build/lane
LANE_VIEWS ?= $(LANE)/views
TAP ?= $(TWOLANE)/flow
HIER := $(TWOLANE)/checks

HIER_TOP_V ?= $(TAP)/final.v
HIER_BLOCK_V ?= $(LANE)/final.v
HIER_TOP_DEF ?= $(TAP)/final.def
HIER_BLOCK_DEF ?= $(LANE)/final.def
HIER_BLOCK_LEF ?= $(LANE_VIEWS)/mdr_lane_back.lef
HIER_LIB_SLOW ?= $(LANE_VIEWS)/mdr_lane_back_ss.lib
HIER_LIB_FAST ?= $(LANE_VIEWS)/mdr_lane_back_ff.lib

hier_outer_goal := $(.DEFAULT_GOAL)

.PHONY: tap-flat-timing tap-flat-timing-bad tap-added-drop tap-added-drop-bad tap-vt-mix tap-vt-mix-bad \
	tap-scan-chains tap-full-scan tap-full-scan-bad tap-memory-arrivals tap-memory-arrivals-bad tap-check-tests tap-checks

define hier_run
	$(1) > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
endef

# The other levels' files are hashed and never named as prerequisites, so that no check here
# starts a build of the top or the block. A missing file stops the stamp.
define hier_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# the named files must all be there
define hier_need
	@for file in $(1); do test -s $$file || { echo "FAIL  $$file is missing"; exit 1; }; done
endef

# flat timing of the tap and the blocks' Liberty views against it
# The top's parasitics are extracted from its final database and the block's come from its
# views. Each mode and corner has a Liberty session and then a flat one, which takes the Liberty
# session's reference register.
HIER_TIMING ?= $(HIER)/timing
HIER_TOP_DB ?= $(TAP)/final.odb
HIER_TOP_SPEF := $(HIER)/parasitics/sutlej_mdr.spef
HIER_BLOCK_V_TIMING ?= $(LANE_VIEWS)/mdr_lane_back.v
HIER_BLOCK_SPEF_SLOW ?= $(LANE_VIEWS)/mdr_lane_back.spef
HIER_BLOCK_SPEF_FAST ?= $(LANE_VIEWS)/mdr_lane_back_fast.spef

$(HIER)/parasitics/inputs.sums: FORCE
	$(call hier_stamp,$(HIER_TOP_DB) flow/hier/extract.tcl)

$(HIER_TOP_SPEF): $(HIER)/parasitics/inputs.sums
	$(call hier_run,SPEF_DB=$(HIER_TOP_DB) SPEF_OUT=$@ $(LAYOUT) flow/hier/extract.tcl,$(@D)/extract)

# one session: view, mode, corner, Liberty view of the block, results folder
# The reference register of the port budgets is sign-off's where a run of the top has its
# constraints as read.
HIER_REFERENCE_RUN ?= $(HIER_TOP_SIGNOFF)

define tap_timing
	TAP_REFERENCE_SDC=$$(file=$(HIER_REFERENCE_RUN)/timing/$(2)/$$(test $(3) = slow && echo SS || echo FF)/effective.sdc; \
		test -s $$file && echo $$file) TAP_RESULTS=$(5) TAP_VIEW=$(1) TAP_MODE=$(2) TAP_CORNER=$(3) TAP_SDC=constraints/twolane/$(2).sdc \
		TAP_TOP_NETLIST=$(HIER_TOP_V) TAP_TOP_SPEF=$(HIER_TOP_SPEF) TAP_BLOCK_NETLIST=$(HIER_BLOCK_V_TIMING) \
		TAP_BLOCK_SPEF=$$(test $(3) = slow && echo $(HIER_BLOCK_SPEF_SLOW) || echo $(HIER_BLOCK_SPEF_FAST)) \
		TAP_BLOCK_LEF=$(HIER_BLOCK_LEF) TAP_BLOCK_LIB=$(4) \
		$(LAYOUT) flow/hier/tap_timing.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(5)/$(1)_$(2)_$(3).log; exit 1; }
endef

HIER_TIMING_FILES = $(HIER_TOP_V) $(HIER_BLOCK_V_TIMING) $(HIER_BLOCK_LEF) $(HIER_BLOCK_SPEF_SLOW) $(HIER_BLOCK_SPEF_FAST) \
	$(addprefix $(LANE_VIEWS)/mdr_lane_back,_ss.lib _ff.lib _shift_ss.lib _shift_ff.lib)

tap-flat-timing: $(HIER_TOP_SPEF)
	$(call hier_need,$(HIER_TIMING_FILES))
	rm -rf $(HIER_TIMING)
	@mkdir -p $(HIER_TIMING)
	for mode in func shift; do for corner in slow fast; do \
		view=$(LANE_VIEWS)/mdr_lane_back_$$(test $$mode = func || echo shift_)$$(test $$corner = slow && echo ss || echo ff).lib; \
		$(call tap_timing,liberty,$${mode},$${corner},$$view,$(HIER_TIMING)); \
		$(call tap_timing,flat,$${mode},$${corner},$$view,$(HIER_TIMING)); \
	done; done
	python3 scripts/hier_timing.py $(HIER_TIMING) > $(HIER_TIMING)/summary.rpt; status=$$?; cat $(HIER_TIMING)/summary.rpt; exit $$status

# the block's fast view read at the slow corner must fail at the block pins
tap-flat-timing-bad: $(HIER_TOP_SPEF)
	$(call hier_need,$(HIER_TIMING_FILES))
	rm -rf $(HIER)/timing_bad
	@mkdir -p $(HIER)/timing_bad
	$(call tap_timing,liberty,func,slow,$(HIER_LIB_FAST),$(HIER)/timing_bad)
	$(call tap_timing,flat,func,slow,$(HIER_LIB_FAST),$(HIER)/timing_bad)
	python3 scripts/hier_timing.py $(HIER)/timing_bad --modes func --corners slow > $(HIER)/timing_bad/summary.rpt; \
		status=$$?; grep -E 'largest|FAIL|PASS' $(HIER)/timing_bad/summary.rpt | head -8; \
		if [ $$status != 1 ] || ! grep -q 'differs by' $(HIER)/timing_bad/summary.rpt; then \
			echo "FAIL  tap-flat-timing-bad: the fast view at the slow corner was not found apart (exit $$status)"; exit 1; fi

# added static drop at each block's supply pins: the block's own run and the top's, against the tap's share
HIER_BLOCK_SIGNOFF ?= build/signoff/mdr_lane_back
HIER_TOP_SIGNOFF ?= build/signoff/sutlej_mdr_2lane

tap-added-drop:
	@mkdir -p $(HIER)
	python3 scripts/hier_drop.py $(HIER_BLOCK_SIGNOFF) $(HIER_TOP_SIGNOFF) $(HIER_TOP_DEF) > $(HIER)/added_drop.rpt; \
		status=$$?; cat $(HIER)/added_drop.rpt; exit $$status

# A copy of the block's run whose own drop is 2.7% on each rail must fail on both rails.
# The drop alone is over the tap's whole share, so the top's own drop cannot decide the verdict.
tap-added-drop-bad:
	@mkdir -p $(HIER)/drop_bad
	python3 tests/hier/bad_drop.py $(HIER_BLOCK_SIGNOFF) $(HIER)/drop_bad/block 2.7
	python3 scripts/hier_drop.py $(HIER)/drop_bad/block $(HIER_TOP_SIGNOFF) $(HIER_TOP_DEF) > $(HIER)/drop_bad/added_drop.rpt; \
		status=$$?; cat $(HIER)/drop_bad/added_drop.rpt; \
		if [ $$status != 1 ] || [ $$(grep -c -E '^(VDD|VSS) +2\.7000 .* FAIL$$' $(HIER)/drop_bad/added_drop.rpt) != 2 ] \
			|| ! grep -q "^FAIL  VDD: .*above the tap's share" $(HIER)/drop_bad/added_drop.rpt \
			|| ! grep -q "^FAIL  VSS: .*above the tap's share" $(HIER)/drop_bad/added_drop.rpt; then \
			echo "FAIL  tap-added-drop-bad: a block dropping 2.7% passed (exit $$status)"; exit 1; fi

# threshold classes and typical leakage over the top and both blocks
tap-vt-mix:
	$(call hier_need,$(HIER_TOP_DEF) $(HIER_BLOCK_DEF))
	@mkdir -p $(HIER)
	python3 scripts/hier_vt_mix.py $(HIER_TOP_DEF) $(HIER_BLOCK_DEF) > $(HIER)/vt_mix.rpt || (cat $(HIER)/vt_mix.rpt; exit 1)
	@cat $(HIER)/vt_mix.rpt

# a copy of the block with every RVT cell made SLVT must fail the mix
tap-vt-mix-bad:
	$(call hier_need,$(HIER_TOP_DEF) $(HIER_BLOCK_DEF))
	@mkdir -p $(HIER)/vt_bad
	sed -e '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(HIER_BLOCK_DEF) > $(HIER)/vt_bad/block.def
	python3 scripts/hier_vt_mix.py $(HIER_TOP_DEF) $(HIER)/vt_bad/block.def > $(HIER)/vt_bad/vt_mix.rpt; \
		status=$$?; cat $(HIER)/vt_bad/vt_mix.rpt; \
		if [ $$status != 1 ] || ! grep -q '^FAIL  tap SLVT' $(HIER)/vt_bad/vt_mix.rpt; then \
			echo "FAIL  tap-vt-mix-bad: the block made SLVT passed the mix (exit $$status)"; exit 1; fi

# scan chains across the hierarchy: chain c through lane[c / 8].back's segment c % 8
HIER_SCAN ?= $(HIER)/scan/scan_chains.txt
HIER_SCAN_WORK = $(patsubst %/,%,$(dir $(HIER_SCAN)))

$(HIER_SCAN_WORK)/inputs.sums: FORCE
	$(call hier_stamp,$(HIER_TOP_V) $(HIER_BLOCK_V) scripts/hier_scan.py scripts/scan_chains.py)

$(HIER_SCAN): $(HIER_SCAN_WORK)/inputs.sums
	python3 scripts/hier_scan.py describe $(HIER_TOP_V) $(HIER_BLOCK_V) $@ --segments-per-block 8

tap-scan-chains: $(HIER_SCAN)

# every scan flop of the top and of each block instance, on exactly one chain
tap-full-scan: $(HIER_SCAN)
	python3 scripts/hier_scan.py full-scan $(HIER_TOP_V) $(HIER_BLOCK_V) $(HIER_SCAN)

# a copy without one of a block's flops must fail, naming that flop
tap-full-scan-bad: $(HIER_SCAN)
	@mkdir -p $(HIER_SCAN_WORK)/drop
	python3 tests/scan/bad_copy.py drop $(HIER_SCAN) $(HIER_SCAN_WORK)/drop/scan_chains.txt --chain 5 \
		--position $$(python3 tests/hier/block_position.py $(HIER_SCAN) --chain 5) | tee $(HIER_SCAN_WORK)/drop/change.txt
	dropped=$$(sed -n 's/^chain [0-9]*: \(.*\) left out from position [0-9]*$$/\1/p' $(HIER_SCAN_WORK)/drop/change.txt); \
		python3 scripts/hier_scan.py full-scan $(HIER_TOP_V) $(HIER_BLOCK_V) $(HIER_SCAN_WORK)/drop/scan_chains.txt \
			> $(HIER_SCAN_WORK)/drop/full_scan.log; \
		status=$$?; cat $(HIER_SCAN_WORK)/drop/full_scan.log; \
		if [ $$status != 1 ] || [ -z "$$dropped" ] || ! grep -q -F -x "missing  $$dropped" $(HIER_SCAN_WORK)/drop/full_scan.log; then \
			echo "FAIL  tap-full-scan-bad: the flop left out was not found missing (exit $$status)"; exit 1; fi

# memory clock arrivals and slews at SS on the top's tree and final databases
HIER_MEMORY_ENV = FLOW_SDC=constraints/twolane/flow.sdc BLOCK_LEF=$(HIER_BLOCK_LEF) BLOCK_LIB_SLOW=$(HIER_LIB_SLOW) \
	BLOCK_LIB_FAST=$(HIER_LIB_FAST)
HIER_MEMORY_CLOCKS := $(HIER)/memory_clocks_tree.rpt $(HIER)/memory_clocks_final.rpt

HIER_MEMORY_INPUTS := flow/hier/memory_clocks.tcl flow/memory_clocks.tcl flow/twolane/libraries.tcl flow/memory_clock_targets.txt \
	constraints/twolane/flow.sdc constraints/twolane/functional.sdc $(HIER_BLOCK_LEF) $(HIER_LIB_SLOW) $(HIER_LIB_FAST)

define hier_memory_clocks
	@mkdir -p $(@D)
	$(call hier_run,$(HIER_MEMORY_ENV) MEMORY_CLOCK_DB=$(1) MEMORY_CLOCK_REPORT=$@ $(LAYOUT) flow/hier/memory_clocks.tcl,$(basename $@))
	@grep '^block' $(basename $@).log
endef

$(HIER)/memory_tree.sums: FORCE
	$(call hier_stamp,$(TAP)/clock_tree.odb $(HIER_MEMORY_INPUTS))

$(HIER)/memory_final.sums: FORCE
	$(call hier_stamp,$(TAP)/final.odb $(HIER_MEMORY_INPUTS))

$(HIER)/memory_clocks_tree.rpt: $(HIER)/memory_tree.sums
	$(call hier_memory_clocks,$(TAP)/clock_tree.odb)

$(HIER)/memory_clocks_final.rpt: $(HIER)/memory_final.sums
	$(call hier_memory_clocks,$(TAP)/final.odb)

tap-memory-arrivals: $(HIER_MEMORY_CLOCKS)
	python3 scripts/check_memory_clocks.py $(HIER_MEMORY_CLOCKS)

# the final report with one memory's clock 60 ps late must fail on that memory
tap-memory-arrivals-bad: $(HIER)/memory_clocks_final.rpt
	@mkdir -p $(HIER)/memory_bad
	awk '/^memory / && !done { $$5 = sprintf("%.2f", $$5 + 60); $$7 = sprintf("%.2f", $$7 + 60); done = 1 } { print }' \
		$< > $(HIER)/memory_bad/memory_clocks_final.rpt
	late=$$(awk '/^memory / { print $$2; exit }' $<); echo "$$late 60 ps late"; \
		python3 scripts/check_memory_clocks.py $(HIER)/memory_bad/memory_clocks_final.rpt > $(HIER)/memory_bad/check.log; \
		status=$$?; grep -F "$$late" $(HIER)/memory_bad/check.log; tail -1 $(HIER)/memory_bad/check.log; \
		if [ $$status != 1 ] || ! grep -q -F "FAIL  $$late " $(HIER)/memory_bad/check.log; then \
			echo "FAIL  tap-memory-arrivals-bad: the late memory was not found failing (exit $$status)"; exit 1; fi

# unit tests of the scripts above
tap-check-tests:
	python3 -m unittest discover -s tests/hier -v

# every check of the tap and each bad input, one verdict line each
HIER_CHECKS := tap-flat-timing tap-flat-timing-bad tap-added-drop tap-added-drop-bad tap-vt-mix tap-vt-mix-bad \
	tap-scan-chains tap-full-scan tap-full-scan-bad tap-scan-shift tap-scan-shift-bad tap-reset-x tap-reset-x-bad \
	tap-reset-x-bad-lane1 tap-memory-arrivals tap-memory-arrivals-bad tap-check-tests

tap-checks:
	@mkdir -p $(HIER)
	@rm -f $(HIER)/checks.verdicts
	@for check in $(HIER_CHECKS); do \
		$(MAKE) --no-print-directory $$check > $(HIER)/$$check.out 2>&1 && echo "PASS $$check" >> $(HIER)/checks.verdicts \
			|| echo "FAIL $$check" >> $(HIER)/checks.verdicts; \
	done
	@cat $(HIER)/checks.verdicts
	@! grep -q '^FAIL' $(HIER)/checks.verdicts

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(hier_outer_goal)
