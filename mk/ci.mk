# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
CI_CHECKS       := ci-model ci-function ci-flow-placed ci-floorplan ci-early

.PHONY: ci $(CI_CHECKS)

# Each check runs even when an earlier one fails, and the summary line
# counts them.
ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAILED: $$check"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/ink_model.py --selftest

ci-function:
	signoff run signoff/ink_renderer.toml --only $(CI_SIGNOFF_ONLY)

ci-flow-placed:
	$(MAKE) --no-print-directory ci-flow THREADS=$(THREADS)

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

ci-early:
	signoff run signoff/ink_renderer.toml --early build/flow/3_place.odb
