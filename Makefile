include mk/common.mk
-include mk/model.mk
-include mk/synth.mk
-include mk/pnr.mk
-include mk/check.mk
-include mk/checks.mk
-include mk/signoff.mk
-include mk/bench_seeds.mk
-include mk/handoff.mk
include mk/ci.mk

.PHONY: all
all: place
