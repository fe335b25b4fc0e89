# PROTOCOL MODELS
MODEL_DIR := build/model
MODEL_NAMES := esu_messages esu_slice_pipeline
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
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
