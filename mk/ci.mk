# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
CI_CHECKS       := ci-model ci-function ci-flow-placed ci-floorplan ci-early ci-antenna-case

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

# The GDS antenna check on tests/cases/own/antenna_gates.py: it must fail
# on the gate without a diode and on the gate whose diode only Metal2
# joins, each at 400 on Metal1, and pass the gate with its diode on Metal1
ANTENNA_CASE := build/own/antenna_case
ci-antenna-case:
	@mkdir -p $(ANTENNA_CASE)
	klayout -zz -r tests/cases/own/antenna_gates.py -rd gds=$(ANTENNA_CASE)/antenna_gates.gds
	@if THREADS=2 scripts/antenna_gds.sh $(ANTENNA_CASE)/antenna_gates.gds antenna_gates $(ANTENNA_CASE)/run \
	    > $(ANTENNA_CASE)/result.txt; then \
	  cat $(ANTENNA_CASE)/result.txt; echo "ci-antenna-case: the check passed a layout with two faults"; exit 1; \
	fi
	@cat $(ANTENNA_CASE)/result.txt
	@grep -q 'FAIL .* 400.0 on Metal1 .* at top level (1.00, 0.25)' $(ANTENNA_CASE)/result.txt \
	  && grep -q 'FAIL .* 400.0 on Metal1 .* at top level (101.00, 0.25)' $(ANTENNA_CASE)/result.txt \
	  && ! grep -q '(51.00, 0.25)' $(ANTENNA_CASE)/result.txt \
	  && grep -q '^FAIL antenna_gds: 2 groups' $(ANTENNA_CASE)/result.txt \
	  || { echo "ci-antenna-case: the check did not name exactly the two faulty gates"; exit 1; }
	@echo "ci-antenna-case: pass"
