# equivalence and gate-level simulation of the flow's netlists

NETLIST ?= $(FLOW)/final.v
CHECKS := build/vtools
outer_goal := $(.DEFAULT_GOAL)

.PHONY: equiv reset-x scan-shift

define check
	@mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
	@grep -H ': pass' $(2)
endef

# equivalence with the RTL, scan held off
EQUIV ?= $(CHECKS)/equiv
EQUIV_RTL ?= $(RTL)
EQUIV_LIBRARIES := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

$(EQUIV)/in/hints/hints.lec: $(if $(filter command line,$(origin EQUIV_RTL)),$(EQUIV_RTL),$(wildcard rtl/*.sv)) design.json tools/synth.tcl tools/equiv_hints.tcl constraints/flow.sdc constraints/functional.sdc
	@mkdir -p $(EQUIV)/synth $(EQUIV)/in
	rm -rf $(EQUIV)/in/hints
	gatesyn tools/equiv_hints.tcl $(EQUIV)/in/hints $(EQUIV)/synth/synth.v $(EQUIV)/synth $(EQUIV_RTL) \
		> $(EQUIV)/synth/hints.log 2>&1 || (tail -20 $(EQUIV)/synth/hints.log; exit 1)

# eqcheck refuses inputs in its working folder and paths through a link, so it runs in the
# real folder with its inputs in in/
# proven.sums holds the hashes of the netlist and RTL of a run that ended equivalent, and is
# removed first, so that later checks can tell whether a proof stands for the present files.
equiv: $(EQUIV)/in/hints/hints.lec
	rm -f $(EQUIV)/proven.sums
	gatesyn ref --top sutlej_mdr $(EQUIV_LIBRARIES:%=--lib %) --remove-port scan_out --threads 4 \
		--findings $(EQUIV)/in/ref.v.found -o $(EQUIV)/in/ref.v $(EQUIV_RTL) > $(EQUIV)/ref.log 2>&1 \
		|| (tail -20 $(EQUIV)/ref.log; exit 1)
	sha256sum $(NETLIST) $(EQUIV_RTL) > $(EQUIV)/proven.sums.new
	python3 tools/equiv_job.py $(if $(EQUIV_RENAMES),--rename $(EQUIV_RENAMES)) $(NETLIST) $(EQUIV) $(EQUIV_LIBRARIES)
	cd "$$(realpath $(EQUIV))" && eqcheck --config job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	@grep -h Verdict $(EQUIV)/run.log
	mv $(EQUIV)/proven.sums.new $(EQUIV)/proven.sums

# kit cell models for netlists
# The kit models only the RVT cells, so the LVT and SLVT names get renamed copies, without
# the primitives that the RVT files define already.
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
NETLIST_MODELS := $(KIT_MODELS) $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v $(MACRO_MODELS)

$(CHECKS)/cells/asap7_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	for model in $(KIT_MODELS); do \
		sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^primitive/,/^endprimitive/d' $$model; \
	done > $@

# reset from x, on the RTL and on the netlist
reset-x: $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
	$(call check,poppy sim $(RTL) $(MACRO_MODELS) tb/models/icg_cell.sv tests/reset/reset_x_tb.sv \
		--top reset_x_tb --threads 4,$(CHECKS)/reset/rtl.log)
	$(call check,poppy sim $(NETLIST_MODELS) $(NETLIST) tests/reset/reset_x_tb.sv \
		--top reset_x_tb -nospecify --threads 4,$(CHECKS)/reset/netlist.log)

# scan chains of the netlist: their description, the full-scan check and scan shift
# A description given on the command line is checked as it is, and any other is written first
# into the checks' folder.
SCAN_CHAINS ?= $(CHECKS)/scan/scan_chains.txt
SCAN_WORK = $(CHECKS)/scan
scan_description = $(if $(filter command line,$(origin SCAN_CHAINS)),,scan-chains)

.PHONY: scan-chains full-scan full-scan-bad scan-shift-bad

scan-chains:
	@mkdir -p $(dir $(SCAN_CHAINS))
	python3 scripts/scan_chains.py describe $(NETLIST) $(SCAN_CHAINS)

# every scan flop that drives a net, read from the instances, must be listed once
full-scan: $(scan_description)
	python3 scripts/scan_chains.py full-scan $(NETLIST) $(SCAN_CHAINS)

# a copy of the description without one flop must fail, naming that flop
full-scan-bad: $(scan_description)
	@mkdir -p $(SCAN_WORK)/drop
	python3 tests/scan/bad_copy.py drop $(SCAN_CHAINS) $(SCAN_WORK)/drop/scan_chains.txt | tee $(SCAN_WORK)/drop/change.txt
	dropped=$$(sed -n 's/^chain [0-9]*: \(.*\) left out from position [0-9]*$$/\1/p' $(SCAN_WORK)/drop/change.txt); \
		python3 scripts/scan_chains.py full-scan $(NETLIST) $(SCAN_WORK)/drop/scan_chains.txt > $(SCAN_WORK)/drop/full_scan.log; \
		status=$$?; cat $(SCAN_WORK)/drop/full_scan.log; \
		if [ $$status != 1 ] || [ -z "$$dropped" ] || ! grep -q -F -x "missing  $$dropped" $(SCAN_WORK)/drop/full_scan.log; then \
			echo "FAIL  full-scan-bad: the flop left out was not found missing (exit $$status)"; exit 1; fi

# scan shift on a description: $(1) description, $(2) folder
define scan_shift
rm -f $(2)/netlist.log && python3 tests/scan/scan_include.py $(1) $(2)/scan_chains.svh && \
	poppy sim $(NETLIST_MODELS) $(NETLIST) tests/scan/scan_shift_tb.sv --top scan_shift_tb -nospecify --threads 4 \
		+incdir+$(2) > $(2)/netlist.log 2>&1
endef

scan-shift: $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v $(scan_description)
	@mkdir -p $(SCAN_WORK)
	$(call scan_shift,$(SCAN_CHAINS),$(SCAN_WORK)) || (tail -20 $(SCAN_WORK)/netlist.log; exit 1)
	@grep -H ': pass' $(SCAN_WORK)/netlist.log

# copies of the description with two neighbours swapped and with one stage's polarity flipped
# must both fail, on the flops or the scan outputs and not for another reason
scan-shift-bad: $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v $(scan_description)
	@mkdir -p $(SCAN_WORK)/swap $(SCAN_WORK)/flip
	python3 tests/scan/bad_copy.py swap $(SCAN_CHAINS) $(SCAN_WORK)/swap/scan_chains.txt
	python3 tests/scan/bad_copy.py flip $(SCAN_CHAINS) $(SCAN_WORK)/flip/scan_chains.txt
	for change in swap flip; do \
		if { $(call scan_shift,$(SCAN_WORK)/$$change/scan_chains.txt,$(SCAN_WORK)/$$change); }; then \
			echo "FAIL  scan-shift-bad: the $$change copy passed"; exit 1; fi; \
		grep -q 'scan chains differ from the description' $(SCAN_WORK)/$$change/netlist.log \
			|| { tail -20 $(SCAN_WORK)/$$change/netlist.log; echo "FAIL  scan-shift-bad: the $$change copy stopped for another reason"; exit 1; }; \
		grep -H -m2 -E 'chain [0-9]+, shift|differ from' $(SCAN_WORK)/$$change/netlist.log; \
	done

# release 1.1's netlist with each flag put into a chain behind one inverter, in the form planned
# for release 1.3, must pass
.PHONY: scan-flag-trial
scan-flag-trial:
	@mkdir -p $(SCAN_WORK)/flag_trial
	python3 tests/scan/flag_stages.py $(NETLIST) $(SCAN_WORK)/flag_trial/final.v
	$(MAKE) --no-print-directory full-scan scan-shift scan-shift-bad full-scan-bad NETLIST=$(SCAN_WORK)/flag_trial/final.v \
		CHECKS=$(SCAN_WORK)/flag_trial

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(outer_goal)

# unit tests of the reciprocal, the noise rounding, the lane back end and the noise estimator
UNIT := build/unit
UNIT_MODELS := tb/models/icg_cell.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
BACK_RTL := rtl/mdr_clock_gate.sv rtl/mdr_recip.sv rtl/mdr_weight_unit.sv rtl/mdr_combiner.sv rtl/mdr_residual.sv \
	rtl/mdr_lane_back.sv
ESTIMATOR_RTL := rtl/mdr_clock_gate.sv rtl/mdr_sram_256x128.sv rtl/mdr_sram_256x64.sv rtl/mdr_gradient.sv \
	rtl/mdr_column_sums.sv rtl/mdr_box_window.sv rtl/mdr_noise_calc.sv rtl/mdr_noise_estimator.sv

# reciprocal after a reset with advance low: source, IN_BITS, OUT_BITS, log name, expected word
define recip_reset
	poppy sim $(UNIT_MODELS) rtl/mdr_clock_gate.sv $(1) tests/unit/recip_reset_tb.sv --top recip_reset_tb \
		-G IN_BITS=$(2) -G OUT_BITS=$(3) > $(UNIT)/$(4).log 2>&1 || (tail -20 $(UNIT)/$(4).log; exit 1)
	@grep -E "PASS|FAIL" $(UNIT)/$(4).log && grep -q "^$(5) " $(UNIT)/$(4).log
endef

# noise rounding over every low pair on a mutated copy: source, log name, expected word
define noise_round
	poppy sim $(UNIT_MODELS) rtl/mdr_clock_gate.sv $(1) tests/unit/noise_round_tb.sv --top noise_round_tb \
		> $(UNIT)/$(2).log 2>&1 || (tail -20 $(UNIT)/$(2).log; exit 1)
	@grep -E "PASS|FAIL" $(UNIT)/$(2).log && grep -q "^$(3) " $(UNIT)/$(2).log
endef

# the mutated copies of tests/unit/mutants.toml, each run by its test, which must give the listed word
MUTANTS := $(UNIT)/mutants

.PHONY: unit-test
unit-test:
	@mkdir -p $(UNIT)/recip $(UNIT)/back $(UNIT)/estimator
	python3 tests/unit/gen_recip_vectors.py $(UNIT)/recip
	poppy sim $(UNIT_MODELS) rtl/mdr_clock_gate.sv rtl/mdr_recip.sv tests/unit/recip_tb.sv --top recip_tb \
		+vectors=$(UNIT)/recip > $(UNIT)/recip.log 2>&1 || (tail -20 $(UNIT)/recip.log; exit 1)
	@grep -E "PASS|FAIL" $(UNIT)/recip.log && grep -q "^PASS" $(UNIT)/recip.log
	poppy sim $(UNIT_MODELS) rtl/mdr_clock_gate.sv rtl/mdr_noise_calc.sv tests/unit/noise_round_tb.sv --top noise_round_tb \
		> $(UNIT)/noise_round.log 2>&1 || (tail -20 $(UNIT)/noise_round.log; exit 1)
	@grep -E "PASS|FAIL" $(UNIT)/noise_round.log && grep -q "^PASS" $(UNIT)/noise_round.log
	$(call recip_reset,rtl/mdr_recip.sv,16,11,recip_reset_16,PASS)
	$(call recip_reset,rtl/mdr_recip.sv,19,20,recip_reset_19,PASS)
	python3 tests/unit/gen_back_vectors.py --count 40000 --seed 11 $(UNIT)/back
	poppy sim $(UNIT_MODELS) $(BACK_RTL) tests/unit/back_tb.sv --top back_tb \
		+vectors=$(UNIT)/back > $(UNIT)/back.log 2>&1 || (tail -20 $(UNIT)/back.log; exit 1)
	@grep -E "PASS|FAIL" $(UNIT)/back.log && grep -q "^PASS" $(UNIT)/back.log
	python3 tests/unit/gen_estimator_vectors.py --seed 3 --lines 40 --gap-rate 0.1 --lanes 1 --out $(UNIT)/estimator
	poppy sim $(UNIT_MODELS) $(ESTIMATOR_RTL) tests/unit/estimator_tb.sv --top estimator_tb -G LANES=1 \
		+in=$(UNIT)/estimator/estimator_in.hex +out=$(UNIT)/estimator/estimator_out.hex +stall=3 +seed=3 \
		> $(UNIT)/estimator.log 2>&1 || (tail -20 $(UNIT)/estimator.log; exit 1)
	@grep -E "PASS|FAIL" $(UNIT)/estimator.log && grep -q "^PASS" $(UNIT)/estimator.log
	python3 tests/unit/mutate.py recip_gate_3_reset $(MUTANTS)/recip_gate_3_reset
	$(call recip_reset,$(MUTANTS)/recip_gate_3_reset/mdr_recip.sv,16,11,recip_gate_3_reset_16,FAIL)
	$(call recip_reset,$(MUTANTS)/recip_gate_3_reset/mdr_recip.sv,19,20,recip_gate_3_reset_19,FAIL)
	python3 tests/unit/mutate.py noise_odd_spread_bit_4 $(MUTANTS)/noise_odd_spread_bit_4
	$(call noise_round,$(MUTANTS)/noise_odd_spread_bit_4/mdr_noise_calc.sv,noise_odd_spread_bit_4,PASS)
	python3 tests/unit/mutate.py noise_odd_spread_bit_5 $(MUTANTS)/noise_odd_spread_bit_5
	$(call noise_round,$(MUTANTS)/noise_odd_spread_bit_5/mdr_noise_calc.sv,noise_odd_spread_bit_5,FAIL)

# bench runs with the bound checks, on the RTL and on the listed mutated copies
BENCH_MUTANTS := column_read_after_write column_pending_address input_gain_every_beat column_pending_read_stuck \
	estimator_line_gain_inverted box_window_from_stage_1 box_gain_every_pair output_advance_at_two

.PHONY: bench-checks
bench-checks:
	@mkdir -p $(UNIT)/bench
	python3 tests/bench/run_bench.py $(UNIT)/bench/rtl > $(UNIT)/bench/rtl.log 2>&1 || (tail -30 $(UNIT)/bench/rtl.log; exit 1)
	@tail -1 $(UNIT)/bench/rtl.log
	@for mutant in $(BENCH_MUTANTS); do \
		echo "python3 tests/bench/run_bench.py $(UNIT)/bench/$$mutant --mutant $$mutant"; \
		python3 tests/bench/run_bench.py $(UNIT)/bench/$$mutant --mutant $$mutant > $(UNIT)/bench/$$mutant.log 2>&1 \
			|| { tail -30 $(UNIT)/bench/$$mutant.log; exit 1; }; \
		tail -1 $(UNIT)/bench/$$mutant.log; \
	done

unit-test: bench-checks
