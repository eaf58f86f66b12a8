# release 2.0 sources: a copy of release 1.1's patched sources with the two-lane patches applied

TWOLANE := build/twolane
TWOLANE_SRC := $(TWOLANE)/src
TWOLANE_PATCHES := twolane/rtl.patch twolane/bench.patch
TWOLANE_RTL := $(addprefix $(TWOLANE_SRC)/,$(RTL))
TWOLANE_TB := $(TWOLANE_SRC)/tb/sutlej_mdr_tb.sv

$(TWOLANE)/sources.sums: $(ECO)/sources.sums $(TWOLANE_PATCHES) twolane/sources.mk FORCE
	$(stamp)

$(TWOLANE_SRC)/patched: $(TWOLANE)/sources.sums $(ECO_SRC)/patched
	rm -rf $(TWOLANE_SRC)
	mkdir -p $(TWOLANE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(TWOLANE_SRC)/
	for patch in $(TWOLANE_PATCHES); do patch -p1 -s -d $(TWOLANE_SRC) < $$patch || exit 1; done
	touch $@

$(TWOLANE_RTL) $(TWOLANE_TB): $(TWOLANE_SRC)/patched

.PHONY: twolane-sources
twolane-sources: $(TWOLANE_SRC)/patched
