# PROTOCOL MODELS
MODEL_DIR := build/model
MODEL_THREADS := 3
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off

# Runs of the pipeline model with other settings of its options. The streams run follows the slice as
# built with the read and bank timing, the register runs follow the proposed old-line register.
MODEL_SETTINGS_streams := LOOKUPS=0 PAGES=1 REFILLS=1 MERGE_BEATS=2 DRAIN=1 READ_LATENCY=1 REGISTERED_FLAGS=1
MODEL_SETTINGS_register := $(MODEL_SETTINGS_streams) OLD_LINE_REGISTER=1
MODEL_SETTINGS_register_traffic := $(MODEL_SETTINGS_register) SLOTS=1 OTHER_TRAFFIC=1

# The register as first proposed, which the runs must find wrong
MODEL_SETTINGS_first_select := $(MODEL_SETTINGS_register) FIRST_SELECT=1
MODEL_SETTINGS_first_load := $(MODEL_SETTINGS_register_traffic) FIRST_LOAD=1

MODEL_NAMES := esu_messages esu_slice_pipeline $(addprefix esu_slice_pipeline_,streams register register_traffic)
MODEL_MISSES := $(addprefix esu_slice_pipeline_,first_select first_load)

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log) $(MODEL_MISSES:%=$(MODEL_DIR)/%.miss)

$(MODEL_DIR)/esu_slice_pipeline_%.m: model/esu_slice_pipeline.m
	mkdir -p $(MODEL_DIR)
	cp $< $@.tmp
	for setting in $(MODEL_SETTINGS_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name: \)[0-9]*;/\1$$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "no option $$name in $<"; exit 1; }; \
	done
	mv $@.tmp $@

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# A run that finds an error, exceeds the time limit or prints no clean summary fails.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp || { tail -n 40 $@.tmp; exit 1; }
	grep -A 2 "State Space Explored" $@.tmp
	mv $@.tmp $@

# A run of the register as first proposed passes only when the model finds a read of stale data.
$(MODEL_DIR)/%.miss: $(MODEL_DIR)/%
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1; status=$$?; \
	  grep -q "read returned data other than the newest accepted" $@.tmp || { tail -n 40 $@.tmp; exit 1; }; \
	  test $$status -ne 124 || exit 1
	grep -A 2 "State Space Explored" $@.tmp
	mv $@.tmp $@
