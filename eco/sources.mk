# release 1.1 sources: a copy of the release 1.0 sources with the patches below applied

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

$(ECO)/sources.sums: $(ECO_PATCHES) eco/sources.mk $(RTL) $(wildcard model/*.py tb/*.sv tb/models/*.sv tests/cases/*.py tests/bench/*) FORCE
	@mkdir -p $(ECO)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO)/sources.sums
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched
