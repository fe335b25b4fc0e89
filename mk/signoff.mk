# SIGN-OFF
# `make signoff` builds both levels from the checkout to GDS, runs the signoff command on the slice
# and then the top, and the project's own checks, flat timing among them.
SIGNOFF_RUNS := $(BUILD)/signoff
FLAT_MODES := func shift bist
FLAT_CORNERS := slow fast

.PHONY: signoff signoff-slice signoff-top flat-timing power-sources

signoff: signoff-top flat-timing checks

signoff-slice: route-slice views-slice
	signoff run signoff/esu_slice.toml

signoff-top: signoff-slice route-top
	signoff run signoff/esu.toml

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(BUILD)/flat/$(mode)_$(corner).rpt))
	@cat $^ | grep '^FLAT'

$(BUILD)/flat/%.rpt: flow/sta/flat_timing.tcl $(wildcard constraints/esu_*.sdc)
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) TOP_RUN=$(SIGNOFF_RUNS)/esu \
	SLICE_RUN=$(SIGNOFF_RUNS)/esu_slice sta -no_init -exit -threads $(THREADS) flow/sta/flat_timing.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep -q '^FLAT' $@.log
	mv $@.log $@

# BUMPS
# The top's supply sources for sign-off, one set of points for each bump over the L. Generated from the
# power grid database and committed.
power-sources: $(BUILD)/esu/3_pdn.odb flow/py/power_sources.py
	LEVEL=esu BUILD=$(BUILD) openroad -python -exit flow/py/power_sources.py signoff/esu_power_sources.toml
