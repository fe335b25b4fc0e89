BUILD := build
THREADS ?= 8
export THREADS

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# A signature file changes only when the content of its inputs changes, so a stage reruns
# after an edit but not after a fresh checkout that renews every file date.
# $(call signature,NAME,FILES) makes $(BUILD)/sig/NAME.sha
define signature
$(BUILD)/sig/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:
