# PROJECT CHECKS
# The checks judge the final databases and netlists, or those of an earlier stage with CHECK_STAGE=4_place.
CHECKS_OUT := $(BUILD)/checks
CHECK_STAGE ?= 6_final
CHECK_THREADS ?= 4
CHECK_OPENROAD := openroad -no_init -exit
CHECK_OPENROAD_PYTHON := openroad -python -exit
CHECK_RTL = $(wildcard rtl/*.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)
CHECK_SRAM_MODELS := $(addprefix --macro-model tb/models/,fakeram_256x128.sv fakeram_256x64.sv)
SIGNOFF_OUT := $(BUILD)/signoff

CHECK_SLICE_DB = $(BUILD)/esu_slice/$(CHECK_STAGE).odb
CHECK_TOP_DB = $(BUILD)/esu/$(CHECK_STAGE).odb
ifeq ($(CHECK_STAGE),6_final)
CHECK_SLICE_NETLIST ?= $(BUILD)/esu_slice/6_final.v
CHECK_TOP_NETLIST ?= $(BUILD)/esu/6_final.v
else
CHECK_SLICE_NETLIST ?= $(CHECKS_OUT)/$(CHECK_STAGE)/esu_slice.v
CHECK_TOP_NETLIST ?= $(CHECKS_OUT)/$(CHECK_STAGE)/esu.v
endif

# The slice's outline was set from its synthesized cells at the floorplan, so utilization is judged there.
CHECK_FLOORPLAN_DB ?= $(BUILD)/esu_slice/2_floorplan.odb

CHECK_STEPS := checks-scan-slice checks-scan-top checks-four-state checks-slvt-slice checks-slvt-top \
  checks-utilization checks-channels checks-over-slices checks-skew-slice checks-skew-top checks-ir-slice checks-ir-top checks-ir-levels

.PHONY: checks checks-selftest $(CHECK_STEPS)

# Every step runs even when an earlier one failed. A step that stops without its CHECK line, or runs
# past an hour, still counts as failed.
checks:
	@mkdir -p $(CHECKS_OUT)/logs
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  log=$(CHECKS_OUT)/logs/$$step.log; \
	  if timeout 3600 $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$step > $$log 2>&1; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); fi; \
	  grep '^CHECK ' $$log || echo "CHECK $$step FAIL - - (stopped, see $$log)"; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# NETLISTS OF EARLIER STAGES
# Written afresh from the stage's database at each run. The database is no prerequisite, so that a check
# never starts the flow.
define check_netlist
	$(if $(filter 6_final,$(CHECK_STAGE)),,@mkdir -p $(CHECKS_OUT)/$(CHECK_STAGE)
	CHECK_DATABASE=$(BUILD)/$(1)/$(CHECK_STAGE).odb CHECK_NETLIST=$(CHECKS_OUT)/$(CHECK_STAGE)/$(1).v \
	  $(CHECK_OPENROAD) checks/write_netlist.tcl > $(CHECKS_OUT)/$(CHECK_STAGE)/$(1)_netlist.log 2>&1)
endef

# SCAN SHIFT
checks-scan-slice:
	$(call check_netlist,esu_slice)
	python3 checks/scan_shift.py --level esu_slice --chains 8 --netlist $(CHECK_SLICE_NETLIST) \
	  --report $(BUILD)/esu_slice/reports/scan.rpt $(CHECK_SRAM_MODELS) \
	  --threads $(CHECK_THREADS) --work $(CHECKS_OUT)/scan_shift/esu_slice

checks-scan-top:
	$(call check_netlist,esu_slice)
	$(call check_netlist,esu)
	python3 checks/scan_shift.py --level esu --chains 41 --netlist $(CHECK_TOP_NETLIST) \
	  --block $(CHECK_SLICE_NETLIST) --report $(BUILD)/esu/reports/scan.rpt \
	  --block-report esu_slice=$(BUILD)/esu_slice/reports/scan.rpt $(CHECK_SRAM_MODELS) \
	  --threads $(CHECK_THREADS) --work $(CHECKS_OUT)/scan_shift/esu

# FOUR-STATE RUN AFTER RESET
checks-four-state:
	python3 checks/four_state_reset.py --rtl $(CHECK_RTL) $(CHECK_SRAM_MODELS) --work $(CHECKS_OUT)/four_state

# SLVT SHARE
checks-slvt-slice:
	$(CHECK_OPENROAD_PYTHON) checks/slvt_share.py --level esu_slice $(CHECK_SLICE_DB)

checks-slvt-top:
	$(CHECK_OPENROAD_PYTHON) checks/slvt_share.py --level esu $(CHECK_TOP_DB)

# SLICE UTILIZATION AND CHANNELS
checks-utilization:
	$(CHECK_OPENROAD_PYTHON) checks/utilization.py --level esu_slice $(CHECK_FLOORPLAN_DB)

checks-channels:
	$(CHECK_OPENROAD_PYTHON) checks/channels.py --level esu $(CHECK_TOP_DB)

# TOP WIRES OVER THE SLICES
# The slices keep M1 to M6 for themselves, pins aside.
checks-over-slices:
	$(CHECK_OPENROAD_PYTHON) checks/over_slices.py --level esu $(CHECK_TOP_DB)

# CLOCK ARRIVAL AT PORT REGISTERS
# Parasitics come from sign-off's extraction where it has run, and from placement otherwise.
# Sign-off names its parasitics by the kit's corners (SS, TT, FF).
check_spef = $(foreach pair,slow:SS typical:TT fast:FF,$(if $(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/$(lastword $(subst :, ,$(pair))).spef),\
  --spef $(firstword $(subst :, ,$(pair)))=$(SIGNOFF_OUT)/$(1)/parasitics/$(lastword $(subst :, ,$(pair))).spef))

checks-skew-slice:
	python3 checks/port_skew.py --level esu_slice --sdc constraints/esu_slice_func.sdc --clocks clk \
	  --exclude clk "scan_*" test_mode bist_mode $(call check_spef,esu_slice) \
	  --work $(CHECKS_OUT)/port_skew/esu_slice $(CHECK_SLICE_DB)

checks-skew-top:
	python3 checks/port_skew.py --level esu --sdc constraints/esu_func.sdc --clocks clk hclk \
	  --exclude clk hclk rst_n hresetn "scan_*" test_mode $(call check_spef,esu) \
	  --block-liberty "$(BUILD)/esu_slice/views/esu_slice_{corner}.lib" \
	  --work $(CHECKS_OUT)/port_skew/esu $(CHECK_TOP_DB)

# IR DROP AT 1.25 TIMES PEAK POWER
checks-ir-slice:
	python3 checks/ir_125x.py --level esu_slice $(SIGNOFF_OUT)/esu_slice/report.json

checks-ir-top:
	python3 checks/ir_125x.py --level esu $(SIGNOFF_OUT)/esu/report.json

checks-ir-levels:
	python3 checks/ir_125x.py --level levels $(SIGNOFF_OUT)/esu_slice/report.json $(SIGNOFF_OUT)/esu/report.json

# SELF-TEST
# Each check is fed a spoiled input and must fail on the fault that was planted.
SELFTEST_OUT := $(CHECKS_OUT)/selftest
SELFTEST_CASES := selftest-scan-tie selftest-scan-enable selftest-unknown-output selftest-slvt selftest-utilization \
  selftest-channels selftest-over-slices selftest-skew-no-tree selftest-skew-late selftest-ir-high selftest-ir-missing selftest-flat-negative

.PHONY: $(SELFTEST_CASES)

checks-selftest:
	@mkdir -p $(SELFTEST_OUT)
	@caught=0; missed=0; \
	for case in $(SELFTEST_CASES); do \
	  if timeout 3600 $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$case > $(SELFTEST_OUT)/$$case.log 2>&1; then \
	    caught=$$((caught+1)); echo "$$case: $$(grep '^CHECK ' $(SELFTEST_OUT)/$$case.log | tail -1)"; \
	  else missed=$$((missed+1)); echo "$$case: NOT CAUGHT"; tail -5 $(SELFTEST_OUT)/$$case.log; fi; \
	done; \
	echo "checks-selftest: $$caught passed, $$missed failed"; \
	test $$missed -eq 0

# $(call expect_failure,NAME,PATTERN,COMMAND): COMMAND must fail, and its output hold PATTERN
define expect_failure
	@if $(3) > $(SELFTEST_OUT)/$(1).out 2>&1; then cat $(SELFTEST_OUT)/$(1).out; echo "$(1): the check passed a spoiled input"; exit 1; fi
	@cat $(SELFTEST_OUT)/$(1).out
	@grep -q '^CHECK .* FAIL' $(SELFTEST_OUT)/$(1).out || { echo "$(1): no CHECK line"; exit 1; }
	@grep -q -e "$(2)" $(SELFTEST_OUT)/$(1).out || { echo "$(1): failed, but not on the fault ($(2) not seen)"; exit 1; }
endef

selftest-scan-tie:
	$(call check_netlist,esu_slice)
	python3 checks/spoil.py scan-tie $(CHECK_SLICE_NETLIST) $(SELFTEST_OUT)/scan_tie.v
	$(call expect_failure,scan_tie,is tied to 1'b0,python3 checks/scan_shift.py --level esu_slice --chains 8 \
	  --netlist $(SELFTEST_OUT)/scan_tie.v --report $(BUILD)/esu_slice/reports/scan.rpt $(CHECK_SRAM_MODELS) \
	  --threads $(CHECK_THREADS) --work $(SELFTEST_OUT)/scan_tie)

selftest-scan-enable:
	$(call check_netlist,esu_slice)
	python3 checks/spoil.py scan-enable $(CHECK_SLICE_NETLIST) $(SELFTEST_OUT)/scan_enable.v
	$(call expect_failure,scan_enable,WRONG,python3 checks/scan_shift.py --level esu_slice --chains 8 \
	  --netlist $(SELFTEST_OUT)/scan_enable.v --report $(BUILD)/esu_slice/reports/scan.rpt $(CHECK_SRAM_MODELS) \
	  --threads $(CHECK_THREADS) --work $(SELFTEST_OUT)/scan_enable)

# The good conversion is made first, whatever its run gives, and irq is then driven with X.
selftest-unknown-output:
	-python3 checks/four_state_reset.py --rtl $(CHECK_RTL) $(CHECK_SRAM_MODELS) --work $(SELFTEST_OUT)/four_state_good
	python3 checks/spoil.py unknown-output $(SELFTEST_OUT)/four_state_good/esu_rtl.v $(SELFTEST_OUT)/unknown_output.v
	$(call expect_failure,unknown_output,UNKNOWN irq,python3 checks/four_state_reset.py \
	  --converted $(SELFTEST_OUT)/unknown_output.v $(CHECK_SRAM_MODELS) --work $(SELFTEST_OUT)/unknown_output)

selftest-slvt:
	$(CHECK_OPENROAD_PYTHON) checks/spoil.py slvt $(CHECK_SLICE_DB) $(SELFTEST_OUT)/slvt.odb
	$(call expect_failure,slvt,FAIL [0-9],$(CHECK_OPENROAD_PYTHON) checks/slvt_share.py --level esu_slice $(SELFTEST_OUT)/slvt.odb)

selftest-utilization:
	$(CHECK_OPENROAD_PYTHON) checks/spoil.py blockage $(CHECK_FLOORPLAN_DB) $(SELFTEST_OUT)/blockage.odb
	$(call expect_failure,utilization,FAIL [0-9],$(CHECK_OPENROAD_PYTHON) checks/utilization.py --level esu_slice \
	  $(SELFTEST_OUT)/blockage.odb)

selftest-channels:
	$(CHECK_OPENROAD_PYTHON) checks/spoil.py wide-channel $(CHECK_TOP_DB) $(SELFTEST_OUT)/wide_channel.odb
	$(call expect_failure,channels,FAIL [0-9],$(CHECK_OPENROAD_PYTHON) checks/channels.py --level esu \
	  $(SELFTEST_OUT)/wide_channel.odb)

selftest-over-slices:
	$(CHECK_OPENROAD_PYTHON) checks/spoil.py wire-over-slice --instance u_slice2 $(CHECK_TOP_DB) $(SELFTEST_OUT)/over_slice.odb
	$(call expect_failure,over_slices,spoiled_over_slice on M6 over u_slice2,$(CHECK_OPENROAD_PYTHON) checks/over_slices.py \
	  --level esu $(SELFTEST_OUT)/over_slice.odb)

selftest-skew-no-tree:
	$(call expect_failure,skew_no_tree,no clock tree,python3 checks/port_skew.py --level esu_slice \
	  --sdc constraints/esu_slice_func.sdc --exclude clk "scan_*" test_mode bist_mode \
	  --work $(SELFTEST_OUT)/skew_no_tree $(BUILD)/esu_slice/4_place.odb)

# Four buffers on the clock of one port register. On a database without a tree this fails as the case above.
selftest-skew-late:
	$(CHECK_OPENROAD_PYTHON) checks/spoil.py late-clock $(CHECK_SLICE_DB) $(SELFTEST_OUT)/late_clock.odb
	$(call expect_failure,skew_late,CHECK port_skew/esu_slice FAIL,python3 checks/port_skew.py --level esu_slice \
	  --sdc constraints/esu_slice_func.sdc --exclude clk "scan_*" test_mode bist_mode \
	  --work $(SELFTEST_OUT)/skew_late $(SELFTEST_OUT)/late_clock.odb)

selftest-ir-high:
	python3 checks/spoil.py ir-report $(SELFTEST_OUT)/ir_high.json
	$(call expect_failure,ir_high,FAIL 3.250,python3 checks/ir_125x.py --level esu_slice $(SELFTEST_OUT)/ir_high.json)

selftest-ir-missing:
	$(call expect_failure,ir_missing,is missing,python3 checks/ir_125x.py --level esu_slice $(SELFTEST_OUT)/no_report.json)

selftest-flat-negative:
	python3 checks/spoil.py flat-reports $(SELFTEST_OUT)/flat_negative
	$(call expect_failure,flat_negative,func slow setup -12.5,python3 checks/flat_timing.py $(SELFTEST_OUT)/flat_negative/*.rpt)
