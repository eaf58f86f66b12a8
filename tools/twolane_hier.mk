# release 2.0: simulation of the tap's flat netlist, the top's and the block's netlists read together

twolane_hier_outer_goal := $(.DEFAULT_GOAL)

.PHONY: tap-scan-shift tap-scan-shift-bad tap-reset-x tap-reset-x-bad tap-reset-x-bad-lane1

# kit cell models, with renamed copies for LVT and SLVT as in checks.mk
HIER_MODELS := $(KIT_MODELS) $(HIER)/cells/asap7_L.v $(HIER)/cells/asap7_SL.v $(MACRO_MODELS)

$(HIER)/cells/asap7_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	for model in $(KIT_MODELS); do \
		sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^primitive/,/^endprimitive/d' $$model; \
	done > $@

# scan shift through the 16 chains on a description: $(1) description, $(2) folder
define tap_scan_shift
rm -f $(2)/netlist.log && python3 tests/hier/scan_include.py $(1) $(2)/scan_chains.svh && \
	poppy sim $(HIER_MODELS) $(HIER_TOP_V) $(HIER_BLOCK_V) tests/scan/scan_shift_tb.sv --top scan_shift_tb -nospecify \
		--threads 4 +incdir+$(2) > $(2)/netlist.log 2>&1
endef

tap-scan-shift: $(HIER_MODELS) $(HIER_SCAN)
	@mkdir -p $(HIER_SCAN_WORK)
	$(call tap_scan_shift,$(HIER_SCAN),$(HIER_SCAN_WORK)) || (tail -20 $(HIER_SCAN_WORK)/netlist.log; exit 1)
	@grep -H ': pass' $(HIER_SCAN_WORK)/netlist.log

# copies with two flops of a block's segment swapped and with one of its stages' polarity flipped
# must both fail on the flops or the scan outputs
tap-scan-shift-bad: $(HIER_MODELS) $(HIER_SCAN)
	@mkdir -p $(HIER_SCAN_WORK)/swap $(HIER_SCAN_WORK)/flip
	position=$$(python3 tests/hier/block_position.py $(HIER_SCAN) --chain 5) && \
		python3 tests/scan/bad_copy.py swap $(HIER_SCAN) $(HIER_SCAN_WORK)/swap/scan_chains.txt --chain 5 --position $$position && \
		python3 tests/scan/bad_copy.py flip $(HIER_SCAN) $(HIER_SCAN_WORK)/flip/scan_chains.txt --chain 5 --position $$position
	for change in swap flip; do \
		if { $(call tap_scan_shift,$(HIER_SCAN_WORK)/$$change/scan_chains.txt,$(HIER_SCAN_WORK)/$$change); }; then \
			echo "FAIL  tap-scan-shift-bad: the $$change copy passed"; exit 1; fi; \
		grep -q 'scan chains differ from the description' $(HIER_SCAN_WORK)/$$change/netlist.log \
			|| { tail -20 $(HIER_SCAN_WORK)/$$change/netlist.log; echo "FAIL  tap-scan-shift-bad: the $$change copy stopped for another reason"; exit 1; }; \
		grep -H -m2 -E 'chain [0-9]+, shift|differ from' $(HIER_SCAN_WORK)/$$change/netlist.log; \
	done

# reset from X on the sources and on the flat netlist
# Both lane blocks' outputs and the tap's output data are judged by checks bound into the bench,
# because the top reads only lane 0's valid and last. Each run must print all three CHECK lines.
TAP_RESET_X_TB := tests/reset/reset_x_tb.sv tests/hier/reset_x_lanes.sv

# netlist run on a top netlist
define tap_reset_x_netlist
poppy sim $(HIER_MODELS) $(1) $(HIER_BLOCK_V) $(TAP_RESET_X_TB) --top reset_x_tb -nospecify --threads 4
endef

define tap_reset_x_judged
	@test "$$(grep -c -E '^CHECK reset_x_tb\.dut\.(lane\[[01]\]\.back\.reset_check|output_check) .* unknown 0$$' $(1))" = 3 \
		|| { grep '^CHECK' $(1); echo "FAIL  $(1): the lanes' and the tap's output checks did not all run clean"; exit 1; }
	@grep -H '^CHECK' $(1)
endef

tap-reset-x: $(HIER_MODELS)
	$(call hier_need,$(HIER_TOP_V) $(HIER_BLOCK_V) $(TWOLANE_RTL))
	$(call check,poppy sim $(TWOLANE_RTL) $(MACRO_MODELS) tb/models/icg_cell.sv $(TAP_RESET_X_TB) \
		--top reset_x_tb --threads 4,$(HIER)/reset/rtl.log)
	$(call tap_reset_x_judged,$(HIER)/reset/rtl.log)
	$(call check,$(call tap_reset_x_netlist,$(HIER_TOP_V)),$(HIER)/reset/netlist.log)
	$(call tap_reset_x_judged,$(HIER)/reset/netlist.log)

# the top's netlist with lane[0].back's reset tied low must fail
# The bench then waits for s_axis_tready without end, so the run is stopped after a minute; the
# good netlist takes about 10 s.
tap-reset-x-bad: $(HIER_MODELS)
	$(call hier_need,$(HIER_TOP_V) $(HIER_BLOCK_V))
	@mkdir -p $(HIER)/reset/bad
	python3 tests/hier/bad_netlist.py $(HIER_TOP_V) $(HIER)/reset/bad/top.v --instance 'lane[0].back' --pin rst
	if timeout 60 $(call tap_reset_x_netlist,$(HIER)/reset/bad/top.v) > $(HIER)/reset/bad/netlist.log 2>&1; then \
		echo "FAIL  tap-reset-x-bad: the netlist without the block's reset passed"; exit 1; fi
	grep -q -E 'after reset|output beats' $(HIER)/reset/bad/netlist.log \
		|| { tail -20 $(HIER)/reset/bad/netlist.log; echo "FAIL  tap-reset-x-bad: it stopped for another reason"; exit 1; }
	grep -m3 -E 'after reset|output beats|Error' $(HIER)/reset/bad/netlist.log

# the same with lane[1].back's reset tied low, which only the check on the block's own outputs sees
tap-reset-x-bad-lane1: $(HIER_MODELS)
	$(call hier_need,$(HIER_TOP_V) $(HIER_BLOCK_V))
	@mkdir -p $(HIER)/reset/bad_lane1
	python3 tests/hier/bad_netlist.py $(HIER_TOP_V) $(HIER)/reset/bad_lane1/top.v --instance 'lane[1].back' --pin rst
	if timeout 60 $(call tap_reset_x_netlist,$(HIER)/reset/bad_lane1/top.v) > $(HIER)/reset/bad_lane1/netlist.log 2>&1; then \
		echo "FAIL  tap-reset-x-bad-lane1: the netlist without lane 1's reset passed"; exit 1; fi
	grep -q 'lane\[1\]\.back\.reset_check: cycle [0-9]* after reset' $(HIER)/reset/bad_lane1/netlist.log \
		|| { tail -20 $(HIER)/reset/bad_lane1/netlist.log; echo "FAIL  tap-reset-x-bad-lane1: it stopped for another reason"; exit 1; }
	grep -m2 'reset_check: cycle' $(HIER)/reset/bad_lane1/netlist.log
	grep '^CHECK' $(HIER)/reset/bad_lane1/netlist.log

.DEFAULT_GOAL := $(twolane_hier_outer_goal)
