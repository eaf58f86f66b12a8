# release 1.1 netlist against the patched RTL by an open combinational check, registers paired by name

ECO_CEC := $(ECO)/cec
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
