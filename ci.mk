# ============================================================================
# ci.mk
# Continuous-integration checks of Pennant-RBC
# ============================================================================

CI_DIR     := build/ci
SIGNOFF    := signoff run signoff/rbc_chip.toml
CI_CHECKS  := ci-signoff ci-flow ci-early ci-floorplan ci-floorplan-cases ci-power-sources ci-switch \
              ci-antenna-cases

.PHONY: ci $(CI_CHECKS)

# Every check runs, so that one failure does not hide the next. The summary
# line counts them.
ci:
	@mkdir -p $(CI_DIR); \
	passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "=== $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bench, design and lock
# ----------------------------------------------------------------------------

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff

# ----------------------------------------------------------------------------
# Flow, constraints and floorplan targets
# ----------------------------------------------------------------------------

ci-flow:
	$(MAKE) --no-print-directory place

ci-early:
	$(SIGNOFF) --early $(FLOW_DIR)/place.odb --out $(CI_DIR)/early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

ci-floorplan-cases:
	$(MAKE) --no-print-directory check-floorplan-cases

ci-power-sources:
	$(MAKE) --no-print-directory check-power-sources

ci-switch:
	$(MAKE) --no-print-directory check-switch check-switch-case

ci-antenna-cases:
	$(MAKE) --no-print-directory check-antenna-strict-case
