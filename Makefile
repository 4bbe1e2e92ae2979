# ==============================================================================
# Makefile    builds, checks and signs off the interleave bridge
# ==============================================================================

BUILD      ?= build
SIGNOFF    ?= signoff
CONFIG       := signoff/miastko_ilb.toml
ECO_CONFIG   := signoff/miastko_ilb_eco.toml
CLEAR_CONFIG := signoff/miastko_ilb_clear.toml

# Release 1.2's RTL and testbench: a copy of rtl/, tb/ and design.json with
# the patches of eco/ applied
CLEAR_SRC     ?= build/clear/src
CLEAR_PATCHES  = $(sort $(wildcard eco/*.patch))

.PHONY: all model function function-clear early ci check-tools signoff full-signoff full-signoff-eco full-signoff-clear \
        scan-flush-final xcheck-final scan-flush-eco xcheck-eco scan-flush-clear xcheck-clear \
        idle-power idle-power-eco idle-power-clear idle-power-fails clean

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

# The same checks of release 1.2's patched RTL and testbench
function-clear: $(CLEAR_SRC)/design.json
	$(SIGNOFF) run $(CLEAR_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_clear

early: place
	$(SIGNOFF) run $(CONFIG) --early build/layout/placed.def --out $(BUILD)/signoff/early

# Each step runs to its end whatever the others did, and counts. A step that
# fails counts as a failure always; the run fails unless every failing step is
# a miss listed in signoff/pending under the step's name, with its figure.
# Each step's wall time is printed beside its result.
define run_steps
	@passed=0; failed=0; listed=0; \
	for step in $(1); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step: pass in $$(($$(date +%s) - start)) s"; \
	    elif grep -q "^$$step " signoff/pending 2>/dev/null; then \
	        failed=$$((failed + 1)); listed=$$((listed + 1)); \
	        echo "=== $$step: FAIL in $$(($$(date +%s) - start)) s, a listed miss: $$(grep "^$$step " signoff/pending)"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step: FAIL in $$(($$(date +%s) - start)) s"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq $$listed
endef

# ------------------------------------------------------------------------------
# CI: function, the flow through placement, equivalence, early sign-off and
# the floorplan check, each counted
# ------------------------------------------------------------------------------

# The function steps need no layout, so they run beside the layout lane, each
# lane's log kept apart and printed when both have ended. The project's own
# bench runs add the checks that sign-off's bench can't hold, such as the
# order-queue index bounds, each protocol-model counterexample as a run of its
# own, and the planted faults that each must fail, which end the layout lane
# to even out the two lanes' times.
CI_FUNCTION_STEPS = function function-clear bench bench-named
CI_LAYOUT_STEPS   = place equivalence-placed early check-floorplan check-floorplan-fails bench-faults
CI_LOGS           = $(BUILD)/ci

.PHONY: ci-function ci-layout bench-faults bench-named

bench-faults:
	sh tb/run_faults.sh bench

bench-named:
	sh tb/run_named.sh bench

ci-function:
	$(call run_steps,$(CI_FUNCTION_STEPS))

ci-layout:
	$(call run_steps,$(CI_LAYOUT_STEPS))

ci:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-function > $(CI_LOGS)/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-layout > $(CI_LOGS)/layout.log 2>&1; layout_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat $(CI_LOGS)/function.log $(CI_LOGS)/layout.log; \
	grep -h '^=== .*: \(pass\|FAIL\)' $(CI_LOGS)/function.log $(CI_LOGS)/layout.log; \
	echo "CI took $$(($$(date +%s) - start)) s"; \
	for log in $(CI_LOGS)/function.log $(CI_LOGS)/layout.log; do grep '^[0-9]* passed, [0-9]* failed$$' $$log | tail -1; done | \
	    awk '{ passed += $$1; failed += $$3 } END { print passed + 0 " passed, " failed + 0 " failed" }'; \
	test $$function_status -eq 0 -a $$layout_status -eq 0

# Everything from a clean checkout to GDS, the whole sign-off and the
# project's own checks of the targets that sign-off does not measure, on
# layout r5, release 1.1's metal-only change of it (r5e) and release 1.2's
# protocol-error clear on r5e. The supply-via check fails on r5, whose gaps
# the change mends, and that miss is listed. A whole sign-off holds about
# 15.5 GB in its own process and up to 2 GB in each timing job, so two side
# by side ran out of the machine's 48 GB and the kernel stopped one; the
# whole sign-offs and their idle runs therefore run one after another.
SIGNOFF_STEPS = synth place final eco clear synth-clear backend-reports eco-reports clear-reports \
                supply-vias-r5 supply-vias supply-vias-clear scan-flush-final scan-flush-eco scan-flush-clear \
                xcheck-final xcheck-eco xcheck-clear full-signoff full-signoff-eco full-signoff-clear \
                idle-power idle-power-eco idle-power-clear

# The scan flush and the four-state check on each routed database
FINAL_DB     = build/backend/results/asap7/miastko_ilb/base/6_final.odb
ECO_DB       = build/backend/results/asap7/miastko_ilb/eco/6_final.odb
FINAL_CHAINS = build/layout/results/asap7/miastko_ilb/base/scan_chains.txt

scan-flush-final xcheck-final: %-final:
	$(MAKE) --no-print-directory $* SCAN_SIM_DB=$(FINAL_DB) SCAN_SIM_CHAINS=$(FINAL_CHAINS) \
	    SCAN_SIM_DIR=build/scansim_final

scan-flush-eco xcheck-eco: %-eco:
	$(MAKE) --no-print-directory $* SCAN_SIM_DB=$(ECO_DB) SCAN_SIM_CHAINS=$(FINAL_CHAINS) \
	    SCAN_SIM_DIR=build/scansim_eco

# Release 1.2's layout has chains of its own, and its four-state check takes
# the patched testbench, whose resets follow the power-up order of the change.
CLEAR_DB     = build/backend/results/asap7/miastko_ilb/clear/6_final.odb
CLEAR_CHAINS = build/backend/results/asap7/miastko_ilb/clear/scan_chains.txt

scan-flush-clear xcheck-clear: %-clear: $(CLEAR_SRC)/design.json
	$(MAKE) --no-print-directory $* SCAN_SIM_DB=$(CLEAR_DB) SCAN_SIM_CHAINS=$(CLEAR_CHAINS) \
	    SCAN_SIM_DIR=build/scansim_clear XCHECK_TB=$(CLEAR_SRC)/tb/xcheck/reset_xcheck_tb.sv

# RECORD=1 writes the run's main figures into runs/signoff.csv, and RELEASE=1
# makes each whole run a release run, which needs the locked limits beside
# the checkout. Each run takes a fixed number of cores.
SIGNOFF_JOBS  = 14
SIGNOFF_FLAGS = -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release)

full-signoff:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)

full-signoff-eco:
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

full-signoff-clear: $(CLEAR_SRC)/design.json
	$(SIGNOFF) run $(CLEAR_CONFIG) $(SIGNOFF_FLAGS)

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------------------
# Protocol-error clear of release 1.2
# ------------------------------------------------------------------------------

# The change is a patch to a copy of the RTL and testbench, so that rtl/ and
# tb/ still build release 1.1. Paths in the copy's design.json and file list
# point into the copy.
CLEAR_INPUTS  = design.json $(wildcard rtl/*.v tb/*.sv tb/*.f tb/models/*.v tb/xcheck/*.sv tb/scan/*) $(CLEAR_PATCHES)

.PHONY: clear-sources

$(CLEAR_SRC)/design.json: $(CLEAR_INPUTS)
	rm -rf $(CLEAR_SRC)
	mkdir -p $(CLEAR_SRC)
	cp -r rtl tb design.json $(CLEAR_SRC)/
	@for patch in $(CLEAR_PATCHES); do echo "patch $$patch"; patch -s -p1 -d $(CLEAR_SRC) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(CLEAR_SRC)/rtl/|' -e 's|"tb/|"$(CLEAR_SRC)/tb/|' $(CLEAR_SRC)/design.json
	sed -i -e 's|^tb/|$(CLEAR_SRC)/tb/|' $(CLEAR_SRC)/tb/miastko_ilb_tb.f

clear-sources: $(CLEAR_SRC)/design.json

# ------------------------------------------------------------------------------
# Idle power against full load
# ------------------------------------------------------------------------------

# The whole sign-off gives full load from the workload; a power run of its own
# gives the idle run's quiet window.
# $(call idle_power,CONFIG,NAME): the idle run of one configuration
define idle_power
	$(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) --only power -D workload=test=idle -D power_from=idle_start_ns \
	    -D power_to=idle_end_ns --out $(BUILD)/signoff/idle_$(2)
	tclsh flow/reports/idle_power.tcl $(BUILD)/signoff/$(2)/report.json $(BUILD)/signoff/idle_$(2)/report.json
endef

idle-power:
	$(call idle_power,$(CONFIG),miastko_ilb)

idle-power-eco:
	$(call idle_power,$(ECO_CONFIG),miastko_ilb_eco)

idle-power-clear: $(CLEAR_SRC)/design.json
	$(call idle_power,$(CLEAR_CONFIG),miastko_ilb_clear)


# An idle window busier than 15% of full load must fail, and by its figure
idle-power-fails:
	@if tclsh flow/reports/idle_power.tcl tests/cases/idle_power_full.json tests/cases/idle_power_busy.json \
	    > $(BUILD)/idle_power_fails.log 2>&1; then echo "passed a busy idle window"; exit 1; fi
	@grep 'idle power: FAIL (20.0%' $(BUILD)/idle_power_fails.log

# ------------------------------------------------------------------------------
# Hand-off views and their integration read
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-views integration-read integration-read-fails

HANDOFF_TIMER     ?= openroad
HANDOFF_LEFS       = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_PLATFORM)/lef/$(macro).lef)
HANDOFF_SPEFS      = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/miastko_ilb_$(corner).spef)
HANDOFF_SESSIONS   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_VIEWS      = $(HANDOFF_DIR)/gds/miastko_ilb.gds $(HANDOFF_DIR)/lef/miastko_ilb.lef \
                     $(HANDOFF_DIR)/netlist/miastko_ilb.v $(HANDOFF_SPEFS) \
                     $(HANDOFF_SESSIONS:%=$(HANDOFF_DIR)/sdc/miastko_ilb_%.sdc) \
                     $(HANDOFF_SESSIONS:%=$(HANDOFF_DIR)/lib/miastko_ilb_%.lib) \
                     $(HANDOFF_DIR)/scan/miastko_ilb.scandef $(HANDOFF_DIR)/port_loads.tsv \
                     $(HANDOFF_DIR)/power/feed_points.toml

# The kit's sequential views make each clock gate's output arc conditional on
# ENA or SE, which the timer reads as no edge while either is held at 1, as
# every root gate is in shift. The copies drop the condition.
$(HANDOFF_WORK)/lib/%.lib: $(HANDOFF_NLDM)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Parasitics come from the extractor that sign-off uses. The router's own read
# 8.8% more wire capacitance on r4 (94.9 against 87.2 pF) and 14 ps less setup
# slack, so views written from it would not match the sign-off figures.
$(HANDOFF_SPEFS) &: $(HANDOFF_LAYOUT) $(call handoff_libs,SS) flow/handoff/extract.tcl flow/handoff/common.tcl
	@mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_WORK)
	HANDOFF_LIBS='$(call handoff_libs,SS)' HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_DEF=$(HANDOFF_LAYOUT) \
	    HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_SPEFS='$(HANDOFF_SPEFS)' \
	    $(HANDOFF_TIMER) -no_init -no_splash -threads 1 -exit flow/handoff/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/extract.log; exit 1; }

# Stand-alone constraints, one session a mode and corner, in the timer of
# sign-off, which chooses the reference registers of the port budgets.
# Release 1.2's layout adds the bound of its new crossing to func.
HANDOFF_EXTRA_SDC_func  = $(if $(filter clear,$(HANDOFF_VARIANT)),constraints/error_clear.sdc)
HANDOFF_EXTRA_SDC_shift =

define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/miastko_ilb_$(1)_$(2).sdc $(HANDOFF_DIR)/sdc/margins_$(1)_$(2).tsv $(HANDOFF_WORK)/$(1)_$(2)_model.sdc &: \
        $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/spef/miastko_ilb_$(2).spef $(call handoff_libs,$(2)) $(wildcard constraints/*.sdc) \
        flow/handoff/resolve_sdc.tcl flow/handoff/common.tcl
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS='$(call handoff_libs,$(2))' HANDOFF_LEFS='$(HANDOFF_LEFS)' \
	    HANDOFF_DEF=$(HANDOFF_LAYOUT) HANDOFF_SPEF=$(HANDOFF_DIR)/spef/miastko_ilb_$(2).spef HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/sdc/miastko_ilb_$(1)_$(2).sdc HANDOFF_MARGINS=$(HANDOFF_DIR)/sdc/margins_$(1)_$(2).tsv \
	    HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(1)_$(2)_model.sdc HANDOFF_EXTRA_SDC='$(HANDOFF_EXTRA_SDC_$(1))' \
	    $(HANDOFF_TIMER) -no_init -no_splash -threads 1 -exit flow/handoff/resolve_sdc.tcl \
	    > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# The flow's final GDS already holds the standard cells; the notes check it.
$(HANDOFF_DIR)/gds/miastko_ilb.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) $(wildcard $(HANDOFF_SIGNOFF)) flow/handoff/notes.py flow/handoff/views.py
	$(PYTHON_EXE) flow/handoff/notes.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK) --layout $(HANDOFF_LAYOUT) \
	    --signoff $(HANDOFF_SIGNOFF) --technology $(HANDOFF_PLATFORM)/KLayout/asap7.lyt

handoff-views: $(HANDOFF_DIR)/README.txt

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views && \
	echo "hand-off views in $(HANDOFF_DIR), $$(( $$(date +%s) - start )) s"

# The read takes only the views and the platform, as the parent's team would.
INTEGRATION_DIR ?= build/handoff_work/integration_read
INTEGRATION_READ = $(PYTHON_EXE) flow/handoff/integration_read.py --platform $(HANDOFF_PLATFORM) --jobs $(HANDOFF_JOBS)

integration-read:
	@start=$$(date +%s); \
	$(INTEGRATION_READ) --handoff $(HANDOFF_DIR) --work $(INTEGRATION_DIR) && \
	echo "integration read took $$(( $$(date +%s) - start )) s"

# Each case edits a copy of the views, made of links to the originals, and
# the read must fail with the text on the case's first line.
INTEGRATION_CASES = $(wildcard tests/cases/integration_*.py)

integration-read-fails:
	@test -n "$(INTEGRATION_CASES)" || { echo "no integration case"; exit 1; }
	@for case in $(INTEGRATION_CASES); do \
	    expected=$$(sed -n '1s/^# expect: //p' $$case); \
	    copy=$(INTEGRATION_DIR)_$$(basename $$case .py); \
	    rm -rf $$copy && mkdir -p $$copy && cp -rs $(abspath $(HANDOFF_DIR))/. $$copy/views; \
	    $(PYTHON_EXE) $$case $$copy/views || { echo "$$case: the edit failed"; exit 1; }; \
	    if $(INTEGRATION_READ) --handoff $$copy/views --work $$copy/read > $$copy/read.log 2>&1; then \
	        echo "$$case: the read passed"; exit 1; \
	    fi; \
	    grep -q -- "$$expected" $$copy/read.log || { echo "$$case: failed without '$$expected'"; exit 1; }; \
	    echo "$$case: failed as expected ($$expected)"; \
	done

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

.PHONY: floorplan-picture unit-placement

# doc/floorplan.png is generated here and committed for the README. The DEF is
# not a prerequisite, because a newer script upstream would rerun the whole
# flow for a picture.
FLOORPLAN_DEF = $(BACKEND_RESULTS)/6_final.def

floorplan-picture: flow/reports/floorplan_image.py
	@test -f $(FLOORPLAN_DEF) || { echo "no routed layout at $(FLOORPLAN_DEF), run make final"; exit 1; }
	$(PYTHON_EXE) flow/reports/floorplan_image.py $(FLOORPLAN_DEF) doc/floorplan.png $(HANDOFF_LEFS)

# Where the placer put each unit, and the nets that pulled it there, as the
# Specification's floorplan section gives them
unit-placement: flow/reports/unit_placement.py flow/reports/floorplan_image.py
	@test -f $(FLOORPLAN_DEF) || { echo "no routed layout at $(FLOORPLAN_DEF), run make final"; exit 1; }
	$(PYTHON_EXE) flow/reports/unit_placement.py $(FLOORPLAN_DEF) $(HANDOFF_LEFS)
