# release 2.0: unit test of the lane block's input stage, and equivalence of both levels with their RTL

twolane_checks_outer_goal := $(.DEFAULT_GOAL)

.PHONY: twolane-unit-test twolane-lane-bench twolane-equiv-lane twolane-equiv-tap twolane-equiv-lane-bad twolane-equiv-tap-bad \
	twolane-equiv-lane-final twolane-equiv-tap-final twolane-equiv-final-bad

# input stage under stalls, resets and scan_en, on the patched block and its listed mutants
LANE_UNIT := $(TWOLANE)/verify/unit
LANE_UNIT_SIM = tb/models/icg_cell.sv $(addprefix $(TWOLANE_SRC)/rtl/,mdr_clock_gate.sv mdr_recip.sv mdr_weight_unit.sv \
	mdr_combiner.sv mdr_residual.sv)
LANE_INPUT_MUTANTS := lane_input_gate_no_reset lane_input_gate_no_test_enable lane_input_gate_scan_enable \
	lane_input_valid_no_reset lane_input_last_no_reset lane_input_last_from_valid lane_input_n25_bit_70 \
	lane_input_x_bit_12_low lane_input_data_reset lane_input_bypassed

# one run: block source, log name, expected word
# The bench ends on $finish either way, so its verdict line is judged, with a clean exit.
define lane_input_run
	poppy sim $(LANE_UNIT_SIM) $(1) tests/unit/lane_input_tb.sv --top lane_input_tb > $(LANE_UNIT)/$(2).log 2>&1 \
		|| { tail -20 $(LANE_UNIT)/$(2).log; exit 1; }; \
	verdict="$$(grep -E -m1 '^(PASS|FAIL) lane_input_tb' $(LANE_UNIT)/$(2).log)"; echo "$(2): $$verdict"; \
	case "$$verdict" in \
		"$(3) lane_input_tb"*) ;; \
		*) tail -20 $(LANE_UNIT)/$(2).log; echo "$(2): expected $(3)"; exit 1;; \
	esac
endef

twolane-unit-test: $(TWOLANE_SRC)/patched
	@mkdir -p $(LANE_UNIT)/mutants
	$(call lane_input_run,$(TWOLANE_SRC)/rtl/mdr_lane_back.sv,rtl,PASS)
	for mutant in $(LANE_INPUT_MUTANTS); do \
		copy="$$(python3 tests/unit/mutate.py $$mutant $(LANE_UNIT)/mutants/$$mutant)" || exit 1; \
		expected="$$(python3 tests/unit/mutate.py --expected $$mutant)" || exit 1; \
		$(call lane_input_run,$$copy,$$mutant,$$expected); \
	done

# the block's own bench, with the vectors checked against their generator, on the patched block
# and its listed mutants
# A mutant is caught when some run ends on BENCH FAIL with a failing exit, and passes when every
# run ends on BENCH PASS with a clean one.
LANE_BENCH := $(TWOLANE)/verify/lane_back
LANE_BLOCK_RTL = $(addprefix $(TWOLANE_SRC)/rtl/,mdr_clock_gate.sv mdr_recip.sv mdr_weight_unit.sv mdr_combiner.sv \
	mdr_residual.sv mdr_lane_back.sv)
# seed and stall percentage of each run, as in the block's sign-off configuration
LANE_BENCH_RUNS := 1:25 2:10
LANE_BENCH_MUTANTS := lane_recip_gate_no_reset lane_residual_shift_0_inverted lane_combiner_majority_bit_15 \
	lane_recip_check_bit_4 lane_weight_gate_always_open

# runs on one set of sources: sources, log prefix, expected word
define lane_bench_runs
	failed=0; passed=0; \
	for run in $(LANE_BENCH_RUNS); do \
		seed=$${run%:*}; log=$(LANE_BENCH)/$(2)_seed$$seed.log; \
		poppy sim tb/models/icg_cell.sv $(1) tests/twolane/lane_back_tb.sv --top lane_back_tb --timescale 1ns/1ps \
			+seed=$$seed +stall=$${run#*:} +period_ns=0.7407 > $$log 2>&1; status=$$?; \
		last="$$(tail -1 $$log)"; echo "$(2) seed $$seed: $$(grep -m1 "^BENCH" $$log), exit $$status"; \
		case "$$status:$$last" in \
			"0:BENCH PASS") passed=$$((passed + 1));; \
			[1-9]*) grep -q '^BENCH FAIL' $$log && failed=$$((failed + 1)) || { tail -20 $$log; exit 1; };; \
			*) tail -20 $$log; exit 1;; \
		esac; \
	done; \
	case "$(3):$$failed:$$passed" in \
		PASS:0:*|FAIL:[1-9]*) ;; \
		*) echo "$(2): expected $(3), $$failed runs failed"; exit 1;; \
	esac
endef

twolane-lane-bench: $(TWOLANE_SRC)/patched
	@mkdir -p $(LANE_BENCH)/mutants
	python3 tests/twolane/gen_lane_vectors.py $(LANE_BENCH)/vectors
	cmp $(LANE_BENCH)/vectors/back_in.hex tests/twolane/lane_back/back_in.hex
	cmp $(LANE_BENCH)/vectors/back_out.hex tests/twolane/lane_back/back_out.hex
	$(call lane_bench_runs,$(LANE_BLOCK_RTL),rtl,PASS)
	for mutant in $(LANE_BENCH_MUTANTS); do \
		copy="$$(python3 tests/unit/mutate.py $$mutant $(LANE_BENCH)/mutants/$$mutant)" || exit 1; \
		expected="$$(python3 tests/unit/mutate.py --expected $$mutant)" || exit 1; \
		sources=""; for file in $(LANE_BLOCK_RTL); do \
			if [ "$${file##*/}" = "$${copy##*/}" ]; then sources="$$sources $$copy"; else sources="$$sources $$file"; fi; \
		done; \
		$(call lane_bench_runs,$$sources,$$mutant,$$expected); \
	done

# the estimator at two lanes on vectors with large variances, and the tap's bench with the column
# spoil check bound in, each on the patched sources and on their listed mutants
TWOLANE_MUTANT := $(TWOLANE)/verify/mutants
TWOLANE_ESTIMATOR_RTL = $(addprefix $(TWOLANE_SRC)/rtl/,$(notdir $(ESTIMATOR_RTL)))
TWOLANE_ESTIMATOR_MUTANTS := box_variance_majority_bit_25
TAP_BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("twolane/design.json"))["files"]))')
TAP_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("twolane/design.json"))["bench"]["plusargs"]))')
TAP_SPOIL_MUTANTS := column_memory_write_on_read input_reset_no_restart

# file list with one file taken from a mutated copy: list, copy
with_copy = for file in $(1); do if [ "$${file\#\#*/}" = "$${copy\#\#*/}" ]; then echo $$copy; else echo $$file; fi; done

# one estimator run: sources, log name, expected word
define estimator_two_lane_run
	poppy sim $(UNIT_MODELS) $(1) tests/unit/estimator_tb.sv --top estimator_tb -G LANES=2 \
		+in=$(TWOLANE_MUTANT)/vectors/estimator_in.hex +out=$(TWOLANE_MUTANT)/vectors/estimator_out.hex \
		+stall=3 +seed=5 > $(TWOLANE_MUTANT)/$(2).log 2>&1 || { tail -20 $(TWOLANE_MUTANT)/$(2).log; exit 1; }; \
	verdict="$$(grep -E -m1 '^(PASS|FAIL)' $(TWOLANE_MUTANT)/$(2).log)"; echo "$(2): $$verdict"; \
	case "$$verdict" in \
		$(3)*) ;; \
		*) tail -20 $(TWOLANE_MUTANT)/$(2).log; echo "$(2): expected $(3)"; exit 1;; \
	esac
endef

# every bench run on one set of sources: sources, log folder, expected word
# A copy passes when every run ends on BENCH PASS with a clean exit and no check error, and fails
# only on the spoil check's own message.
define tap_spoil_runs
	mkdir -p $(2); passed=0; caught=0; \
	for run in $(TAP_BENCH_RUNS); do \
		args="$$(echo $$run | tr , ' ')"; log=$(2)/$$(echo $$run | tr -d + | tr , '\n' | grep -v '^cases=' | cut -d= -f2 | paste -sd_).log; \
		poppy sim tb/models/icg_cell.sv $(MACRO_MODELS) $(1) $(TWOLANE_TB) tests/twolane/column_spoil_check.sv \
			--top sutlej_mdr_tb --timescale 1ns/1ps $$args +period_ns=0.7407 > $$log 2>&1; status=$$?; \
		grep -q '^CHECK .*spoil_check reads' $$log || { tail -20 $$log; echo "$$log: no CHECK line"; exit 1; }; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then passed=$$((passed + 1)); \
		elif grep -q '^ERROR: tests/twolane/column_spoil_check.sv' $$log; then caught=$$((caught + 1)); fi; \
		echo "$$args: exit $$status, $$(grep -m1 '^BENCH' $$log), $$(grep -c '^ERROR: tests/twolane/column_spoil_check.sv' $$log) spoil errors"; \
	done; \
	echo "$(2): $$passed of $(words $(TAP_BENCH_RUNS)) runs pass, the spoil check fails in $$caught"; \
	case "$(3):$$passed:$$caught" in \
		PASS:$(words $(TAP_BENCH_RUNS)):0|FAIL:*:[1-9]*) ;; \
		*) echo "$(2): expected $(3)"; exit 1;; \
	esac
endef

.PHONY: twolane-mutant-tests
twolane-mutant-tests: $(TWOLANE_SRC)/patched
	@mkdir -p $(TWOLANE_MUTANT)/copies
	python3 tests/twolane/gen_variance_vectors.py --seed 5 --lines 48 --out $(TWOLANE_MUTANT)/vectors
	$(call estimator_two_lane_run,$(TWOLANE_ESTIMATOR_RTL),estimator_rtl,PASS)
	for mutant in $(TWOLANE_ESTIMATOR_MUTANTS); do \
		copy="$$(python3 tests/unit/mutate.py $$mutant $(TWOLANE_MUTANT)/copies/$$mutant)" || exit 1; \
		expected="$$(python3 tests/unit/mutate.py --expected $$mutant)" || exit 1; \
		sources="$$($(call with_copy,$(TWOLANE_ESTIMATOR_RTL)))"; \
		$(call estimator_two_lane_run,$$sources,estimator_$$mutant,$$expected); \
	done
	$(call tap_spoil_runs,$(TAP_BENCH_RTL),$(TWOLANE_MUTANT)/bench_rtl,PASS)
	for mutant in $(TAP_SPOIL_MUTANTS); do \
		copy="$$(python3 tests/unit/mutate.py $$mutant $(TWOLANE_MUTANT)/copies/$$mutant)" || exit 1; \
		expected="$$(python3 tests/unit/mutate.py --expected $$mutant)" || exit 1; \
		sources="$$($(call with_copy,$(TAP_BENCH_RTL)))"; \
		$(call tap_spoil_runs,$$sources,$(TWOLANE_MUTANT)/bench_$$mutant,$$expected); \
	done

# equivalence of a level's netlist with its RTL, scan_en held at 0 and the scan outputs taken off both
# Each netlist gets its own folder under the level's, named after the netlist's folder and file.
LANE_EQUIV_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(firstword $(wildcard build/lane/synth.v) build/lane/synth_trial/synth.v))
TAP_EQUIV_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(firstword $(wildcard $(TWOLANE)/flow/synth.v) $(TWOLANE)/synth_trial/synth.v))
equiv_name = $(notdir $(patsubst %/,%,$(dir $(1))))-$(notdir $(basename $(1)))
LANE_EQUIV := build/lane/equiv/$(call equiv_name,$(LANE_EQUIV_NETLIST))
TAP_EQUIV := $(TWOLANE)/equiv/$(call equiv_name,$(TAP_EQUIV_NETLIST))
LANE_EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("twolane/lane_design.json"))["files"]))')
TAP_EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("twolane/design.json"))["files"]))')

# reference: folder, top, RTL, more options
define level_reference
	@mkdir -p $(1)/in
	rm -f $(1)/proven.sums $(1)/in/ref.v $(1)/in/ref.v.boxes
	gatesyn ref --top $(2) $(EQUIV_LIBRARIES:%=--lib %) --remove-port scan_out --threads 4 $(4) \
		--findings $(1)/in/ref.v.found -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
endef

# check: netlist, folder, top, more job options, exit status that passes
# eqcheck refuses inputs in its working folder and paths through a link, so it runs in the
# real folder with its inputs in in/.
define level_equiv
	python3 tools/equiv_job.py --top $(3) --no-hints $(4) $(1) $(2) $(EQUIV_LIBRARIES)
	cd "$$(realpath $(2))" && { /usr/bin/time -f 'eqcheck: %e s, %M kB' eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h 'eqcheck:' run.log; echo "exit $$status, $(5) expected"; test $$status -eq $(5); } \
		|| (tail -20 run.log; exit 1)
	@grep -h Verdict $(2)/run.log
endef

twolane-equiv-lane: $(TWOLANE_SRC)/patched
	@test -f $(LANE_EQUIV_NETLIST) || (echo "no netlist $(LANE_EQUIV_NETLIST)"; exit 1)
	$(call level_reference,$(LANE_EQUIV),mdr_lane_back,$(LANE_EQUIV_RTL))
	sha256sum $(LANE_EQUIV_NETLIST) $(LANE_EQUIV_RTL) > $(LANE_EQUIV)/proven.sums.new
	$(call level_equiv,$(LANE_EQUIV_NETLIST),$(LANE_EQUIV),mdr_lane_back,,0)
	mv $(LANE_EQUIV)/proven.sums.new $(LANE_EQUIV)/proven.sums

# the top with the lane blocks as boxes, compared at their pins
twolane-equiv-tap: $(TWOLANE_SRC)/patched
	@test -f $(TAP_EQUIV_NETLIST) || (echo "no netlist $(TAP_EQUIV_NETLIST)"; exit 1)
	$(call level_reference,$(TAP_EQUIV),sutlej_mdr,$(TAP_EQUIV_RTL),--blackbox mdr_lane_back)
	sha256sum $(TAP_EQUIV_NETLIST) $(TAP_EQUIV_RTL) > $(TAP_EQUIV)/proven.sums.new
	$(call level_equiv,$(TAP_EQUIV_NETLIST),$(TAP_EQUIV),sutlej_mdr,--box-scan-in mdr_lane_back:8,0)
	mv $(TAP_EQUIV)/proven.sums.new $(TAP_EQUIV)/proven.sums

# copies with one NAND2 near the registers of a unit made a NOR2 must differ (exit 1)
LANE_BAD_UNIT ?= residual
TAP_BAD_UNIT ?= die[0].estimator.gradient

twolane-equiv-lane-bad: $(TWOLANE_SRC)/patched
	@test -f $(LANE_EQUIV_NETLIST) || (echo "no netlist $(LANE_EQUIV_NETLIST)"; exit 1)
	$(call level_reference,$(LANE_EQUIV)-bad,mdr_lane_back,$(LANE_EQUIV_RTL))
	python3 scripts/cec_mutants.py swap-gate $(LANE_EQUIV_NETLIST) '$(LANE_BAD_UNIT)' $(LANE_EQUIV)-bad/netlist/$(notdir $(LANE_EQUIV_NETLIST))
	$(call level_equiv,$(LANE_EQUIV)-bad/netlist/$(notdir $(LANE_EQUIV_NETLIST)),$(LANE_EQUIV)-bad,mdr_lane_back,,1)

twolane-equiv-tap-bad: $(TWOLANE_SRC)/patched
	@test -f $(TAP_EQUIV_NETLIST) || (echo "no netlist $(TAP_EQUIV_NETLIST)"; exit 1)
	$(call level_reference,$(TAP_EQUIV)-bad,sutlej_mdr,$(TAP_EQUIV_RTL),--blackbox mdr_lane_back)
	python3 scripts/cec_mutants.py swap-gate $(TAP_EQUIV_NETLIST) '$(TAP_BAD_UNIT)' $(TAP_EQUIV)-bad/netlist/$(notdir $(TAP_EQUIV_NETLIST))
	$(call level_equiv,$(TAP_EQUIV)-bad/netlist/$(notdir $(TAP_EQUIV_NETLIST)),$(TAP_EQUIV)-bad,sutlej_mdr,--box-scan-in mdr_lane_back:8,1)

# the final netlist of each level, in two steps: the synthesized netlist against the RTL, then the
# final netlist against the synthesized one, both with scan_en held at 0
# Against the RTL the final netlist ends without an answer (exit 2, no relation found between the
# registers), while the layout's netlist keeps the synthesized registers and their polarity, which
# the second step proves in about a minute at either level.
LANE_FINAL := build/lane/equiv/final-on-synth
TAP_FINAL := $(TWOLANE)/equiv/final-on-synth

# check: golden netlist, final netlist, folder, top, more job options, exit status that passes
define final_equiv
	@test -f $(1) && test -f $(2) || (echo "no netlist $(1) or $(2)"; exit 1)
	rm -rf $(3) && mkdir -p $(3)/golden/in $(3)/in
	cp $(4)/in/ref.v $(4)/in/ref.v.boxes $(4)/in/ref.v.found $(3)/golden/in/
	cp $(4)/in/ref.v $(4)/in/ref.v.boxes $(4)/in/ref.v.found $(3)/in/
	python3 tools/equiv_job.py --top $(5) --no-hints $(6) $(1) $(3)/golden $(EQUIV_LIBRARIES)
	python3 tools/equiv_job.py --top $(5) --no-hints $(6) $(2) $(3) $(EQUIV_LIBRARIES)
	cp $(3)/golden/in/net.v $(3)/in/golden.v
	sed -i "s|'in/ref.v',|'in/golden.v',|" $(3)/job.yaml
	grep -q "in/golden.v" $(3)/job.yaml
	cd "$$(realpath $(3))" && { /usr/bin/time -f 'eqcheck: %e s, %M kB' eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h 'eqcheck:' run.log; echo "exit $$status, $(7) expected"; test $$status -eq $(7); } \
		|| (tail -20 $(3)/run.log; exit 1)
	@grep -h Verdict $(3)/run.log
endef

twolane-equiv-lane-final: $(TWOLANE_SRC)/patched
	$(MAKE) --no-print-directory twolane-equiv-lane NETLIST=build/lane/synth.v
	$(call final_equiv,build/lane/synth.v,build/lane/final.v,$(LANE_FINAL),build/lane/equiv/lane-synth,mdr_lane_back,,0)

twolane-equiv-tap-final: $(TWOLANE_SRC)/patched
	$(MAKE) --no-print-directory twolane-equiv-tap NETLIST=$(TWOLANE)/flow/synth.v
	$(call final_equiv,$(TWOLANE)/flow/synth.v,$(TWOLANE)/flow/final.v,$(TAP_FINAL),$(TWOLANE)/equiv/flow-synth,sutlej_mdr,--box-scan-in mdr_lane_back:8,0)

# a final netlist with one gate changed must differ from the synthesized one (exit 1)
twolane-equiv-final-bad: $(TWOLANE_SRC)/patched
	@mkdir -p $(LANE_FINAL)-bad-netlist
	python3 scripts/cec_mutants.py swap-gate build/lane/final.v '$(LANE_BAD_UNIT)' $(LANE_FINAL)-bad-netlist/final.v
	$(call final_equiv,build/lane/synth.v,$(LANE_FINAL)-bad-netlist/final.v,$(LANE_FINAL)-bad,build/lane/equiv/lane-synth,mdr_lane_back,,1)

.DEFAULT_GOAL := $(twolane_checks_outer_goal)
