# BENCH AT MORE SEEDS
# The bench is built as sign-off builds it, except that the kit's own Verilog model of the clock-gate
# cell is read in place, where sign-off writes a model of its own.
BENCH_SEEDS_OUT ?= $(BUILD)/bench_seeds
BENCH_SEEDS ?= 11 12 13 14 15 16 17 18 19 20

# Runs beyond design.json's, one word each (commas join the plusargs of one run)
BENCH_SEEDS_EXTRA ?=
BENCH_SEEDS_THREADS ?= 4
BENCH_SEEDS_SECONDS ?= 120
BENCH_SEEDS_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SEEDS_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

bench_seeds_json = $(shell python3 -c 'import json; bench = json.load(open("design.json")); $(1)')
BENCH_SEEDS_SOURCES = $(call bench_seeds_json,print(" ".join(bench["files"] + bench["bench"]["files"])))
BENCH_SEEDS_TOP = $(call bench_seeds_json,print(bench["bench"]["top"]))
BENCH_SEEDS_PERIOD = $(call bench_seeds_json,print(bench["clocks"][0]["period_ns"]))

BENCH_SEEDS_BINARY := $(BENCH_SEEDS_OUT)/obj/bench
BENCH_SEEDS_RUNS := $(BENCH_SEEDS_OUT)/runs.txt

.PHONY: bench-seeds

# Rebuilt when the content of a source changes
$(eval $(call signature,bench_seeds,mk/bench_seeds.mk design.json $(BENCH_SEEDS_MODELS) $(BENCH_SEEDS_CELLS) \
  $(BENCH_SEEDS_SOURCES)))

$(BENCH_SEEDS_BINARY): $(BUILD)/sig/bench_seeds.sha
	@mkdir -p $(BENCH_SEEDS_OUT)
	@test -f $(BENCH_SEEDS_CELLS) || { echo "bench-seeds: kit cell model $(BENCH_SEEDS_CELLS) not found"; exit 1; }
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BENCH_SEEDS_OUT)/obj --cc --main --exe \
	  --prefix Vbench --top-module $(BENCH_SEEDS_TOP) -o bench --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 \
	  $(BENCH_SEEDS_MODELS) $(BENCH_SEEDS_CELLS) $(BENCH_SEEDS_SOURCES) > $(BENCH_SEEDS_OUT)/build.log 2>&1 \
	  || { tail -20 $(BENCH_SEEDS_OUT)/build.log; exit 1; }
	$(MAKE) -s -C $(BENCH_SEEDS_OUT)/obj -f Vbench.mk -j $(BENCH_SEEDS_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(BENCH_SEEDS_OUT)/compile.log 2>&1 || { tail -20 $(BENCH_SEEDS_OUT)/compile.log; exit 1; }
	@touch $@

# A run passes as in sign-off: its last line before the simulator's report is BENCH PASS, with no
# BENCH FAIL, $error, failed assertion, crash or time-out. Runs go BENCH_SEEDS_THREADS at a time.
bench-seeds: $(BENCH_SEEDS_BINARY)
	@rm -rf $(BENCH_SEEDS_OUT)/logs && mkdir -p $(BENCH_SEEDS_OUT)/logs
	@python3 -c 'import json, re; bench = json.load(open("design.json")); \
	  print("\n".join(re.sub(r"\s*\+seed=\d+", "", run).strip() for run in bench["bench"]["plusargs"]))' \
	  > $(BENCH_SEEDS_RUNS)
	@for run in $(BENCH_SEEDS_EXTRA); do echo "$$run" | tr "," " "; done >> $(BENCH_SEEDS_RUNS)
	@for seed in $(BENCH_SEEDS); do \
	  while read -r run; do echo "$$seed $$run"; done < $(BENCH_SEEDS_RUNS); \
	done | xargs -P $(BENCH_SEEDS_THREADS) -L 1 sh -c ' \
	  seed=$$0; name=$$(echo "$$* seed=$$seed" | tr -d "+" | tr " " ","); \
	  log=$(BENCH_SEEDS_OUT)/logs/$$name.log; \
	  echo "$(BENCH_SEEDS_OUT)/obj/bench +verilator+seed+1 $$* +seed=$$seed +period_ns=$(BENCH_SEEDS_PERIOD)" > $$log.cmd; \
	  timeout $(BENCH_SEEDS_SECONDS) $(BENCH_SEEDS_OUT)/obj/bench +verilator+seed+1 "$$@" +seed=$$seed \
	    +period_ns=$(BENCH_SEEDS_PERIOD) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep -v -e "^- " -e "^$$" $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then verdict=PASS; \
	  else verdict=FAIL; fi; \
	  first=$$(grep -m 1 -e "CHECK FAILED" -e "%Error" -e "Assertion failed" $$log | cut -c 1-160); \
	  echo "$$verdict $$name $$first" > $$log.verdict; \
	  echo "$$verdict $$name $$first"'
	@passed=$$(cat $(BENCH_SEEDS_OUT)/logs/*.verdict | grep -c "^PASS"); \
	failed=$$(cat $(BENCH_SEEDS_OUT)/logs/*.verdict | grep -c -v "^PASS"); \
	expected=$$(( $(words $(BENCH_SEEDS)) * $$(wc -l < $(BENCH_SEEDS_RUNS)) )); \
	missing=$$(( expected - passed - failed )); \
	echo "bench-seeds: $$passed passed, $$((failed + missing)) failed"; \
	test $$expected -gt 0 && test $$passed -eq $$expected
