# release 1.1 bench runs with the FLOOR-of-0 cases, on the released and the patched design

eco_outer_goal := $(.DEFAULT_GOAL)

ECO_BENCH = build/eco/bench
ECO_TB = $(ECO_SRC)/tb/sutlej_mdr_tb.sv
ECO_CASES = $(ECO_SRC)/tests/cases
ECO_SIM = --top sutlej_mdr_tb --timescale 1ns/1ps --threads 4 +period_ns=0.7407

.PHONY: eco-bench eco-bench-netlist eco-floor-case

# the config run, and its floor segment alone as floor_zero
ECO_RUNS = config floor_zero
ECO_RUN_config = +test=config +cases=$(ECO_CASES)
ECO_RUN_floor_zero = +test=floor_zero +cases=$(ECO_BENCH)/cases
ECO_EXPECT_config = $(ECO_CASES)/config.in.hex $(ECO_CASES)/config.out.hex
ECO_EXPECT_floor_zero = $(ECO_BENCH)/cases/floor_zero.in.hex $(ECO_BENCH)/cases/floor_zero.out.hex

eco-floor-case: eco-sources
	python3 tests/eco/floor_zero_case.py $(ECO_CASES) $(ECO_BENCH)/cases

# one run: sources and options, run, log name
# A run of the released design ends in a mismatch and a failing exit, so only its log is judged,
# which must hold the mismatch at the first result that the released rule changes.
define eco_fail
	@mkdir -p $(ECO_BENCH)
	poppy sim $(1) $(ECO_TB) $(ECO_SIM) $(ECO_RUN_$(2)) > $(ECO_BENCH)/$(3).log 2>&1 || true
	python3 tests/eco/bench_outcome.py $(ECO_BENCH)/$(3).log fail $(ECO_EXPECT_$(2))

endef

define eco_pass
	@mkdir -p $(ECO_BENCH)
	poppy sim $(1) $(ECO_TB) $(ECO_SIM) $(ECO_RUN_$(2)) > $(ECO_BENCH)/$(3).log 2>&1 || (tail -20 $(ECO_BENCH)/$(3).log; exit 1)
	python3 tests/eco/bench_outcome.py $(ECO_BENCH)/$(3).log pass

endef

ECO_RTL_SIM = $(MACRO_MODELS) tb/models/icg_cell.sv
ECO_GATE_SIM = $(NETLIST_MODELS) -nospecify

eco-bench: eco-floor-case $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
	$(foreach run,$(ECO_RUNS),$(call eco_fail,$(RTL) $(ECO_RTL_SIM),$(run),rtl_1.0_$(run)))
	$(foreach run,$(ECO_RUNS),$(call eco_fail,$(ECO_GATE_SIM) $(FLOW)/final.v,$(run),netlist_1.0_$(run)))
	$(foreach run,$(ECO_RUNS),$(call eco_pass,$(ECO_RTL) $(ECO_RTL_SIM),$(run),rtl_1.1_$(run)))

# the release 1.1 netlist, named by NETLIST
eco-bench-netlist: eco-floor-case $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
	@test -f $(NETLIST) || (echo "no netlist $(NETLIST)"; exit 1)
	$(foreach run,$(ECO_RUNS),$(call eco_pass,$(ECO_GATE_SIM) $(NETLIST),$(run),netlist_$(subst /,_,$(basename $(NETLIST)))_$(run)))

.DEFAULT_GOAL := $(eco_outer_goal)
