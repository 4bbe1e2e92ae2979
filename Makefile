# ==============================================================================
# Makefile    builds, checks and signs off the interleave bridge
# ==============================================================================

BUILD   ?= build
SIGNOFF ?= signoff
CONFIG  := signoff/miastko_ilb.toml

.PHONY: all model function early ci check-tools signoff clean

all: place

# ------------------------------------------------------------------------------
# Tool steps: synthesis, layout, simulation and equivalence
# ------------------------------------------------------------------------------

include $(sort $(wildcard tools/*.mk))

# ------------------------------------------------------------------------------
# Protocol models, outside CI
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early build/layout/placed.def --out $(BUILD)/signoff/early

# ------------------------------------------------------------------------------
# CI: function, the flow through placement, equivalence, early sign-off and
# the floorplan check, each counted
# ------------------------------------------------------------------------------

CI_STEPS = function place eqcheck-placed early check-floorplan check-floorplan-fails

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step: FAIL"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*
