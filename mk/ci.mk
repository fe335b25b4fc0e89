CI_OUT := $(BUILD)/ci

# Each step runs even when an earlier one failed, and one that runs past an hour fails; the summary
# line counts them.
CI_STEPS := ci-bench ci-bench-slice ci-flow ci-early-slice ci-early-top ci-floorplan

.PHONY: ci $(CI_STEPS)
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if timeout 3600 $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "step $$step: PASS"; \
	  else failed=$$((failed+1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run signoff/esu.toml --only lock,design,bench,mutants --out $(CI_OUT)/esu

ci-bench-slice:
	signoff run signoff/esu_slice.toml --only lock,design,bench,mutants --out $(CI_OUT)/esu_slice

ci-flow: place-slice

ci-early-slice: place-slice
	signoff run signoff/esu_slice.toml --early $(BUILD)/esu_slice/4_place.odb --out $(CI_OUT)/early_slice

ci-early-top: synth-top
	signoff run signoff/esu.toml --early $(BUILD)/esu/synth/esu.v --out $(CI_OUT)/early_top

ci-floorplan: place-slice
	$(MAKE) --no-print-directory check-floorplan
