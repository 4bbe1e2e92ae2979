# ==============================================================================
# Makefile    builds, checks and signs off the interleave bridge
# ==============================================================================

BUILD   ?= build
SIGNOFF ?= signoff
CONFIG  := signoff/miastko_ilb.toml

.PHONY: all model function early ci check-tools signoff full-signoff scan-flush-final xcheck-final idle-power idle-power-fails clean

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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early build/layout/placed.def --out $(BUILD)/signoff/early

# Each step runs to its end whatever the others did, and counts. A step that
# fails counts as a failure always; the run fails unless every failing step is
# a miss listed in signoff/pending under the step's name, with its figure.
define run_steps
	@passed=0; failed=0; listed=0; \
	for step in $(1); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step: pass"; \
	    elif grep -q "^$$step " signoff/pending 2>/dev/null; then \
	        failed=$$((failed + 1)); listed=$$((listed + 1)); \
	        echo "=== $$step: FAIL, a listed miss: $$(grep "^$$step " signoff/pending)"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step: FAIL"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq $$listed
endef

# ------------------------------------------------------------------------------
# CI: function, the flow through placement, equivalence, early sign-off and
# the floorplan check, each counted
# ------------------------------------------------------------------------------

CI_STEPS = function place eqcheck-placed early check-floorplan check-floorplan-fails

ci:
	$(call run_steps,$(CI_STEPS))

# Everything from a clean checkout to GDS, the whole sign-off and the
# project's own checks of the targets that sign-off does not measure.
SIGNOFF_STEPS = synth place final backend-reports scan-flush-final xcheck-final full-signoff idle-power

# The scan flush and the four-state check on the routed database
FINAL_DB     = build/backend/results/asap7/miastko_ilb/base/6_final.odb
FINAL_CHAINS = build/layout/results/asap7/miastko_ilb/base/scan_chains.txt

scan-flush-final xcheck-final: %-final:
	$(MAKE) --no-print-directory $* SCAN_SIM_DB=$(FINAL_DB) SCAN_SIM_CHAINS=$(FINAL_CHAINS) \
	    SCAN_SIM_DIR=build/scansim_final

full-signoff:
	$(SIGNOFF) run $(CONFIG)

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------------------
# Idle power against full load
# ------------------------------------------------------------------------------

# The whole sign-off gives full load from the workload; a power run of its own
# gives the idle run's quiet window.
IDLE_OUT = $(BUILD)/signoff/idle

idle-power:
	$(SIGNOFF) run $(CONFIG) --only power -D workload=test=idle -D power_from=idle_start_ns \
	    -D power_to=idle_end_ns --out $(IDLE_OUT)
	tclsh flow/reports/idle_power.tcl $(BUILD)/signoff/miastko_ilb/report.json $(IDLE_OUT)/report.json

# An idle window busier than 15% of full load must fail, and by its figure
idle-power-fails:
	@if tclsh flow/reports/idle_power.tcl tests/cases/idle_power_full.json tests/cases/idle_power_busy.json \
	    > $(BUILD)/idle_power_fails.log 2>&1; then echo "passed a busy idle window"; exit 1; fi
	@grep 'idle power: FAIL (20.0%' $(BUILD)/idle_power_fails.log
