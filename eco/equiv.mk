# release 1.1 netlist against the patched RTL by an open combinational check, registers paired by name

ECO_CEC := build/compose/cec
ECO_CEC_LIBRARIES := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
ECO_CEC_MACROS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# netlist, folder, seconds a unit, threads, more options
define eco_cec
	python3 scripts/register_cec.py $(1) eco/design.json $(ECO_CEC)/$(2) --liberty $(ECO_CEC_LIBRARIES) \
		--macro-liberty $(ECO_CEC_MACROS) --rename $(ECO)/registers.txt --constant scan_en=0 --drop-output scan_out \
		--budget $(3) --threads $(4) $(5)
endef

.PHONY: eco-cec eco-cec-bad
eco-cec: $(ECO)/final.v $(ECO_SRC)/patched
	$(call eco_cec,$(ECO)/final.v,proof,300,4)

# a copy whose floor write decode is an OR5 in place of its AND5 must differ (exit 1)
# Only the input stage's units are solved, because they hold the decode and the floor registers.
eco-cec-bad: $(ECO)/final.v $(ECO_SRC)/patched
	@mkdir -p $(ECO_CEC)/bad
	sed -E 's/^( *)AND5x1_ASAP7_75t_SL _109255_ /\1OR5x1_ASAP7_75t_SL _109255_ /' $(ECO)/final.v > $(ECO_CEC)/bad/final.v
	test "$$(grep -c 'OR5x1_ASAP7_75t_SL _109255_ ' $(ECO_CEC)/bad/final.v)" = 1
	$(call eco_cec,$(ECO_CEC)/bad/final.v,bad,60,1,--units input_stage) > $(ECO_CEC)/bad/verdict.txt; \
		status=$$?; cat $(ECO_CEC)/bad/verdict.txt; test $$status -eq 1

# release 1.1 or 1.3 netlist, composed: the units that the patch reaches against the patched RTL,
# the reciprocal units against release 1.0's netlist by structure, with release 1.0's proof
# taken only while its record matches the present netlist and RTL
COMPOSE_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(ECO)/final.v)
COMPOSE_DIR ?= build/compose/$(notdir $(patsubst %/,%,$(dir $(COMPOSE_NETLIST))))
# release 1.3 keeps release 1.1's flag instances, so both take release 1.1's list of them
COMPOSE_RENAME ?= $(ECO)/registers.txt
COMPOSE_PROOF := $(CHECKS)/equiv/proven.sums
RECIPROCAL_UNITS := lane[0].back.combiner.recip $(foreach weight,0 1 2 3,lane[0].back.g_weight[$(weight)].weight_unit.recip)

# netlist, folder, rename list, seconds a unit, exit status that passes, more options
define eco_compose
	@mkdir -p $(2)
	python3 scripts/register_cec.py $(1) eco/design.json $(2) --liberty $(ECO_CEC_LIBRARIES) \
		--macro-liberty $(ECO_CEC_MACROS) --rename $(3) --constant scan_en=0 --drop-output scan_out \
		--reference-netlist $(FLOW)/final.v --original-design design.json --reference-proof $(COMPOSE_PROOF) \
		$(RECIPROCAL_UNITS:%=--structural '%') --budget $(4) --threads 4 $(6) > $(2)/verdict.txt; \
		status=$$?; cat $(2)/verdict.txt; test $$status -eq $(5)
endef

.PHONY: eco-compose eco-compose-bad-gate eco-compose-bad-pair
eco-compose: $(COMPOSE_NETLIST) $(ECO_SRC)/patched
	$(call eco_compose,$(COMPOSE_NETLIST),$(COMPOSE_DIR)/proof,$(COMPOSE_RENAME),300,0)

# copies that must differ from release 1.0 in the first reciprocal unit (exit 1): one with the
# first NAND2 before its registers made a NOR2, one with two of its registers named as each other
# Only the reciprocal units are compared, because the copies change nothing else.
eco-compose-bad-gate: $(COMPOSE_NETLIST) $(ECO_SRC)/patched
	python3 scripts/cec_mutants.py swap-gate $(COMPOSE_NETLIST) '$(firstword $(RECIPROCAL_UNITS))' $(COMPOSE_DIR)/bad_gate/final.v
	$(call eco_compose,$(COMPOSE_DIR)/bad_gate/final.v,$(COMPOSE_DIR)/bad_gate,$(COMPOSE_RENAME),60,1,--units recip)

eco-compose-bad-pair: $(COMPOSE_NETLIST) $(ECO_SRC)/patched
	python3 scripts/cec_mutants.py exchange-registers $(COMPOSE_NETLIST) '$(firstword $(RECIPROCAL_UNITS))' \
		$(COMPOSE_DIR)/bad_pair/registers.txt --rename $(COMPOSE_RENAME)
	$(call eco_compose,$(COMPOSE_NETLIST),$(COMPOSE_DIR)/bad_pair,$(COMPOSE_DIR)/bad_pair/registers.txt,60,1,--units recip)
