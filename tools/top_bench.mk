# reset history bench of the top, on the release 1.1 sources and on mutated copies

top_bench_outer_goal := $(.DEFAULT_GOAL)

TOP_BENCH := build/topbench/make
TOP_BENCH_SIM = $(MACRO_MODELS) tb/models/icg_cell.sv tests/top/reset_history_tb.sv --top reset_history_tb \
	--timescale 1ns/1ps --threads 4 +period_ns=0.7407
TOP_BENCH_SEEDS := 1 2

.PHONY: top-bench top-bench-mutants top-bench-bad

# one run: sources, log name, seed, expected word, log whose port trace it must repeat
# The bench ends on $$finish either way, so the verdict is its last line, and a run that
# ends on anything else fails.
define top_bench_run
	@mkdir -p $(TOP_BENCH)
	poppy sim $(1) $(TOP_BENCH_SIM) +seed=$(3) > $(TOP_BENCH)/$(2).log 2>&1; status=$$?; \
		last="$$(tail -1 $(TOP_BENCH)/$(2).log)"; echo "$(2): $$last"; \
		case "$$status:$$last" in \
			"0:BENCH $(4)") ;; \
			*) tail -20 $(TOP_BENCH)/$(2).log; echo "$(2): expected BENCH $(4), exit $$status"; exit 1;; \
		esac
	$(if $(5),grep '^round' $(TOP_BENCH)/$(2).log > $(TOP_BENCH)/$(2).trace)
	$(if $(5),grep '^round' $(TOP_BENCH)/$(5).log | cmp - $(TOP_BENCH)/$(2).trace)

endef

# a copy with one mutant of tests/unit/mutants.toml: name, file, expected word
define top_bench_mutant
	python3 tests/unit/mutate.py $(1) $(TOP_BENCH)/mutants/$(1)
	cmp rtl/$(2) $(ECO_SRC)/rtl/$(2)
	$(foreach seed,$(TOP_BENCH_SEEDS),$(call top_bench_run,$(patsubst %/$(2),$(TOP_BENCH)/mutants/$(1)/$(2),$(ECO_RTL)),$(1)_seed$(seed),$(seed),$(3),$(if $(filter PASS,$(3)),rtl_seed$(seed))))
endef

top-bench:
	@test -f $(ECO_SRC)/patched || (echo "no release 1.1 sources in $(ECO_SRC)"; exit 1)
	$(foreach seed,$(TOP_BENCH_SEEDS),$(call top_bench_run,$(ECO_RTL),rtl_seed$(seed),$(seed),PASS,))

# the reciprocal copies pass with the port trace of the sources, cycle for cycle, and the lane copy fails
top-bench-mutants: top-bench
	$(call top_bench_mutant,recip_gate_3_reset,mdr_recip.sv,PASS)
	$(call top_bench_mutant,recip_gate_no_reset,mdr_recip.sv,PASS)
	$(call top_bench_mutant,lane_gate_no_reset,mdr_lane_back.sv,FAIL)

# must fail: the lane copy keeps old beats through a reset
top-bench-bad: top-bench
	@test -f $(ECO_SRC)/patched || (echo "no release 1.1 sources in $(ECO_SRC)"; exit 1)
	$(call top_bench_mutant,lane_gate_no_reset,mdr_lane_back.sv,PASS)

.DEFAULT_GOAL := $(top_bench_outer_goal)
