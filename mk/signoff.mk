# SIGN-OFF
# `make signoff` builds both levels from the checkout to GDS, runs the signoff command on the slice
# and then the top, the hand-off views, and the project's own checks, flat timing among them. Each
# sign-off run writes its figures to runs/signoff.csv.
SIGNOFF_RUNS := $(BUILD)/signoff
FLAT_MODES := func shift bist
FLAT_CORNERS := slow fast
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(BUILD)/flat/$(mode)_$(corner).rpt))

VERDICTS := $(BUILD)/verdicts

# SCHEDULE
# Three phases on the machine's 15 cores and 47 GB (record "Schedule of make signoff"). The top is placed
# and globally routed on the early views of the slice's clock-tree database, beside the slice's route, and
# routed on the slice's final views beside the slice's sign-off. The top's sign-off then runs beside the
# hand-off views and the checks that read no sign-off of the top, and flat timing beside the remaining
# checks. The top's detailed route and its sign-off never
# run together, since the route takes 28 GB and the sign-off about 24.
SIGNOFF_FLOW_THREADS ?= 15
SIGNOFF_SLICE_CORES ?= 10
SIGNOFF_TOP_CORES ?= 15
SIGNOFF_FLAT_THREADS ?= 2

.PHONY: signoff signoff-slice signoff-top signoff-beside signoff-flat signoff-checks-after flat-timing power-sources

# A level whose sign-off fails still gives the next step what it reads, so each step's exit status is
# kept in $(VERDICTS) and judged at the end. The make fails if any of them failed.
signoff:
	@rm -rf $(VERDICTS) && mkdir -p $(VERDICTS)
	@date -u +"%H:%M:%S flow of both levels, slice sign-off"
	$(MAKE) --no-print-directory -j 2 THREADS=$(SIGNOFF_FLOW_THREADS) SIGNOFF_PHASE=1 route-top signoff-slice
	@date -u +"%H:%M:%S top sign-off, hand-off views, checks"
	$(MAKE) --no-print-directory -j 2 SIGNOFF_PHASE=2 signoff-top signoff-beside
	@date -u +"%H:%M:%S flat timing, checks on the top's sign-off"
	$(MAKE) --no-print-directory -j $(words $(FLAT_REPORTS) x) THREADS=$(SIGNOFF_FLAT_THREADS) SIGNOFF_PHASE=3 \
	  signoff-flat signoff-checks-after
	@date -u +"%H:%M:%S end"
	@status=0; \
	for step in esu_slice esu handoff checks-beside flat checks-after; do \
	  verdict=$$(cat $(VERDICTS)/$$step 2>/dev/null || echo missing); \
	  echo "signoff $$step: exit status $$verdict"; test "$$verdict" = 0 || status=1; \
	done; \
	exit $$status

signoff-slice: route-slice views-slice
	@mkdir -p $(VERDICTS)
	@rm -f $(VERDICTS)/esu_slice
	signoff run -j $(SIGNOFF_SLICE_CORES) --record signoff/esu_slice.toml; echo $$? > $(VERDICTS)/esu_slice

# After the slice's run, so that the two never share the machine's memory. In the schedule's second
# phase the slice's run has ended in the first, and is not asked for again.
signoff-top: $(if $(filter 2,$(SIGNOFF_PHASE)),,signoff-slice) route-top
	@mkdir -p $(VERDICTS)
	@rm -f $(VERDICTS)/esu
	signoff run -j $(SIGNOFF_TOP_CORES) --record signoff/esu.toml; echo $$? > $(VERDICTS)/esu

# The slice's sign-off runs beside the top's placement, clock tree and global route, and the top's
# detailed route waits for it to end: the route alone takes 28 GB and all 15 cores.
ifeq ($(SIGNOFF_PHASE),1)
$(TOP_DIR)/5_3_droute.odb: | signoff-slice
endif

# Hand-off views and the checks that read the final databases and the slice's sign-off. One after the
# other, beside the top's sign-off, which leaves most cores idle: its tool runs OpenROAD one job at a
# time on the top's database. Every other check waits for the top's sign-off.
CHECKS_BESIDE := checks-scan-slice checks-scan-top checks-four-state checks-slvt-slice checks-slvt-top checks-utilization \
  checks-channels checks-skew-slice checks-ir-slice
CHECKS_AFTER = $(filter-out $(CHECKS_BESIDE),$(CHECK_STEPS))

signoff-beside: route-top views-slice
	mkdir -p $(VERDICTS); $(MAKE) --no-print-directory handoff; echo $$? > $(VERDICTS)/handoff
	$(MAKE) --no-print-directory checks CHECK_STEPS="$(CHECKS_BESIDE)"; echo $$? > $(VERDICTS)/checks-beside

signoff-flat:
	mkdir -p $(VERDICTS); $(MAKE) --no-print-directory flat-timing; echo $$? > $(VERDICTS)/flat

signoff-checks-after:
	mkdir -p $(VERDICTS); $(MAKE) --no-print-directory checks CHECK_STEPS="$(CHECKS_AFTER)"; echo $$? > $(VERDICTS)/checks-after

# A report is kept whatever its slack; the check then fails on any negative setup or hold slack.
flat-timing: $(FLAT_REPORTS)
	python3 checks/flat_timing.py $^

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
