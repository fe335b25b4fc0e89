# SIGN-OFF
# `make signoff` builds both levels from the checkout to GDS, runs the signoff command on the slice
# and then the top, and the project's own checks, flat timing among them. Each sign-off run writes its
# figures to runs/signoff.csv.
SIGNOFF_RUNS := $(BUILD)/signoff
FLAT_MODES := func shift bist
FLAT_CORNERS := slow fast

VERDICTS := $(BUILD)/verdicts

.PHONY: signoff signoff-slice signoff-top flat-timing power-sources

# A level whose sign-off fails still gives the next step what it reads, so each run's exit status is kept
# in $(VERDICTS) and judged at the end; flat timing and the project's checks read the sign-off runs'
# parasitics, so they follow them. The make fails if any sign-off run, flat timing or a check failed.
signoff: signoff-top
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	for level in esu_slice esu; do \
	  verdict=$$(cat $(VERDICTS)/$$level 2>/dev/null || echo missing); \
	  echo "signoff $$level: exit status $$verdict"; test "$$verdict" = 0 || status=1; \
	done; \
	exit $$status

signoff-slice: route-slice views-slice
	@mkdir -p $(VERDICTS)
	@rm -f $(VERDICTS)/esu_slice
	signoff run -j $(THREADS) --record signoff/esu_slice.toml; echo $$? > $(VERDICTS)/esu_slice

# After the slice's run, so that the two never share the machine's memory.
signoff-top: signoff-slice route-top
	@mkdir -p $(VERDICTS)
	@rm -f $(VERDICTS)/esu
	signoff run -j $(THREADS) --record signoff/esu.toml; echo $$? > $(VERDICTS)/esu

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(BUILD)/flat/$(mode)_$(corner).rpt))
	@cat $^ | grep '^FLAT'

$(BUILD)/flat/%.rpt: flow/sta/flat_timing.tcl $(wildcard constraints/esu_*.sdc) $(SIGNOFF_RUNS)/esu/report.json \
  $(SIGNOFF_RUNS)/esu_slice/report.json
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
