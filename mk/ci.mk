CI_OUT := $(BUILD)/ci

# Each step runs even when an earlier one failed, and one that runs past an hour fails; the summary
# line counts them.
CI_STEPS := ci-bench ci-bench-slice ci-coverage ci-coverage-slice ci-flow ci-early-slice ci-early-top ci-floorplan ci-checks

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

ci-coverage:
	signoff run signoff/esu.toml --only coverage --out $(CI_OUT)/coverage_esu

ci-coverage-slice:
	signoff run signoff/esu_slice.toml --only coverage --out $(CI_OUT)/coverage_esu_slice

ci-flow: place-slice

ci-early-slice: place-slice
	signoff run signoff/esu_slice.toml --early $(BUILD)/esu_slice/4_place.odb --out $(CI_OUT)/early_slice

ci-early-top: synth-top
	signoff run signoff/esu.toml --early $(BUILD)/esu/synth/esu.v --out $(CI_OUT)/early_top

ci-floorplan: place-slice
	$(MAKE) --no-print-directory check-floorplan

# The project's checks on the placed slice and the RTL, and each one's spoiled input. The top is not
# placed in CI, so its checks run with `make checks`.
CI_CHECKS := checks-scan-slice checks-four-state checks-slvt-slice checks-utilization
CI_SELFTESTS := selftest-scan-tie selftest-scan-enable selftest-unknown-output selftest-slvt selftest-utilization \
  selftest-skew-no-tree selftest-ir-high selftest-ir-missing selftest-flat-negative

ci-checks: place-slice
	@mkdir -p $(BUILD)/checks/selftest
	$(MAKE) --no-print-directory CHECK_STAGE=4_place $(CI_CHECKS) $(CI_SELFTESTS)
