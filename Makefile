# ==============================================================================
# Makefile    builds, checks and signs off the interleave bridge
# ==============================================================================

BUILD      ?= build
SIGNOFF    ?= signoff
CONFIG     := signoff/miastko_ilb.toml
CONFIG_950 := signoff/miastko_ilb_950.toml

# The core period of the speed grade, in ps, that the constraints read
# (clocks_func.sdc). Layout r6 is synthesized, placed and repaired against the
# 950 MHz grade, and signed off at both.
export CORE_PERIOD_PS ?= 1052.63

.PHONY: all model function bench-950 early ci check-tools signoff full-signoff full-signoff-950 \
        scan-flush-final xcheck-final idle-power idle-power-950 idle-power-fails clean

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

# The bench at the 950 MHz grade's core period
bench-950:
	$(SIGNOFF) run $(CONFIG_950) --only bench --out $(BUILD)/signoff/bench_950

early: place
	$(SIGNOFF) run $(CONFIG_950) --early build/layout/placed.def --out $(BUILD)/signoff/early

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
# CI: function at 850 MHz, the bench at 950 MHz, the flow through placement
# at 950 MHz, equivalence, early sign-off and the floorplan check, each counted
# ------------------------------------------------------------------------------

# The function steps need no layout, so they run beside the layout lane, each
# lane's log kept apart and printed when both have ended. The project's own
# bench runs add the checks that sign-off's bench can't hold, such as the
# order-queue index bounds, each protocol-model counterexample as a run of its
# own, and the planted faults that each must fail. The last two run the
# binary that the bench step builds, so they follow it in the same lane.
CI_FUNCTION_STEPS = function bench-950 bench bench-named bench-faults two-links-950 two-links-fails
CI_LAYOUT_STEPS   = place equivalence-placed early check-floorplan check-floorplan-fails supply-vias-floorplan m7-straps-case
CI_LOGS           = $(BUILD)/ci

.PHONY: ci-function ci-layout bench-faults bench-named m7-straps-case two-links-950 two-links-fails status-idle \
        status-idle-950

bench-faults:
	sh tb/run_faults.sh bench

bench-named:
	sh tb/run_named.sh bench

# Reads spread over two links at 950 MHz, which carry 2.0 of the 2.14 flits
# per ns that one read beat a cycle needs, and the case that must fail
two-links-950:
	$(MAKE) --no-print-directory bench-two-links BENCH_DESIGN=designs/miastko_ilb_950.json BENCH_DIR=$(BUILD)/bench_950

two-links-fails:
	$(MAKE) --no-print-directory bench-two-links-fails BENCH_DESIGN=designs/miastko_ilb_950.json BENCH_DIR=$(BUILD)/bench_950

# STATUS over the ring after the core gate has closed, at each grade, and its
# case with the ring node's core side behind the gate
status-idle:
	$(MAKE) --no-print-directory bench-status-idle bench-status-idle-fails BENCH_DIR=$(BUILD)/bench

status-idle-950:
	$(MAKE) --no-print-directory bench-status-idle bench-status-idle-fails BENCH_DESIGN=designs/miastko_ilb_950.json \
	    BENCH_DIR=$(BUILD)/bench_950

# The strap check's case, on release 1.2's straps alone, since CI routes nothing
m7-straps-case:
	$(MAKE) --no-print-directory m7-straps-fails M7_STRAPS_DEF=$(M7_STRAPS_REFERENCE)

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

# Everything from a clean checkout to GDS, the whole sign-off at each speed
# grade and the project's own checks of the targets that sign-off does not
# measure. The layout checks, the scan flush and the four-state check read the
# one database that both grades share, and none of their figures depends on
# the core period; idle power is taken at each grade. A whole sign-off holds up
# to 20 GB in its own process and up to 2 GB in each timing job, so two side by
# side would run out of the machine's 48 GB: the whole sign-offs and their
# idle runs run one after another.
SIGNOFF_STEPS = synth place final backend-reports backend-checks-fail clock-mean-fails supply-vias m7-straps m7-straps-fails \
                clock-targets-fails scan-flush-final xcheck-final status-idle status-idle-950 full-signoff-950 idle-power-950 \
                full-signoff idle-power release-targets release-targets-fails

# The scan flush and the four-state check on the routed database
FINAL_DB     = build/backend/results/asap7/miastko_ilb/eco/6_final.odb
FINAL_CHAINS = build/layout/results/asap7/miastko_ilb/base/scan_chains.txt

scan-flush-final xcheck-final: %-final:
	$(MAKE) --no-print-directory $* SCAN_SIM_DB=$(FINAL_DB) SCAN_SIM_CHAINS=$(FINAL_CHAINS) \
	    SCAN_SIM_DIR=build/scansim_final

# The M7 supply straps are the block's supply pins, so they must stand where
# release 1.2 has them. Each case writes an edited copy of the layout's DEF, on
# which the check must fail with the text on the case's first line.
M7_STRAPS_REFERENCE = signoff/interface_r5c.def
M7_STRAPS_DEF      ?= build/backend/miastko_ilb.def
M7_STRAPS_DIR       = $(BUILD)/m7_straps
M7_STRAPS_CASES     = $(wildcard tests/cases/m7_straps_*.py)

.PHONY: m7-straps m7-straps-fails

m7-straps: $(M7_STRAPS_DEF) $(M7_STRAPS_REFERENCE) flow/reports/m7_straps.py
	$(PYTHON_EXE) flow/reports/m7_straps.py $(M7_STRAPS_REFERENCE) $(M7_STRAPS_DEF)

m7-straps-fails: $(M7_STRAPS_DEF) $(M7_STRAPS_REFERENCE) flow/reports/m7_straps.py
	@test -n "$(M7_STRAPS_CASES)" || { echo "no strap case"; exit 1; }
	@mkdir -p $(M7_STRAPS_DIR)
	@for case in $(M7_STRAPS_CASES); do \
	    expected=$$(sed -n '1s/^# expect: //p' $$case); \
	    copy=$(M7_STRAPS_DIR)/$$(basename $$case .py); \
	    $(PYTHON_EXE) $$case $(M7_STRAPS_DEF) $$copy.def || { echo "$$case: the edit failed"; exit 1; }; \
	    if $(PYTHON_EXE) flow/reports/m7_straps.py $(M7_STRAPS_REFERENCE) $$copy.def > $$copy.log 2>&1; then \
	        echo "$$case: the check passed"; exit 1; \
	    fi; \
	    grep -q -- "$$expected" $$copy.log || { echo "$$case: failed without '$$expected'"; exit 1; }; \
	    echo "$$case: failed as expected ($$expected)"; \
	done

# RECORD=1 writes the run's main figures into runs/signoff.csv, and RELEASE=1
# makes each whole run a release run, which needs the locked limits beside
# the checkout and compares its figures with the committed record, so the
# two are never given together. Each run takes a fixed number of cores.
ifneq ($(and $(RECORD),$(RELEASE)),)
$(error RECORD and RELEASE go in runs of their own: a release run compares its figures with the committed record)
endif
SIGNOFF_JOBS  = 14
SIGNOFF_FLAGS = -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release)

full-signoff:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)

full-signoff-950:
	$(SIGNOFF) run $(CONFIG_950) $(SIGNOFF_FLAGS)

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------------------
# Idle power against full load
# ------------------------------------------------------------------------------

# The whole sign-off gives full load from the workload; a power run of its own
# gives the idle run's quiet window, at the same grade.
# $(call idle_power,CONFIG,NAME): the idle run of one configuration
define idle_power
	$(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) --only power -D workload=test=idle -D power_from=idle_start_ns \
	    -D power_to=idle_end_ns --out $(BUILD)/signoff/idle_$(2)
	tclsh flow/reports/idle_power.tcl $(BUILD)/signoff/$(2)/report.json $(BUILD)/signoff/idle_$(2)/report.json
endef

idle-power:
	$(call idle_power,$(CONFIG),miastko_ilb)

idle-power-950:
	$(call idle_power,$(CONFIG_950),miastko_ilb_950)

# An idle window busier than 15% of full load must fail, and by its figure
idle-power-fails:
	@if tclsh flow/reports/idle_power.tcl tests/cases/idle_power_full.json tests/cases/idle_power_busy.json \
	    > $(BUILD)/idle_power_fails.log 2>&1; then echo "passed a busy idle window"; exit 1; fi
	@grep 'idle power: FAIL (20.0%' $(BUILD)/idle_power_fails.log

# ------------------------------------------------------------------------------
# Power split of a sign-off run
# ------------------------------------------------------------------------------

# Standard-cell power of one sign-off power run by class, unit and clock
# domain. Each case writes an edited copy of the run's instances.tsv beside
# links to its report and layout, on which the split must fail with the text
# on the case's first line. A copy without instances.tsv must fail as well.
POWER_RUN         ?= $(BUILD)/signoff/miastko_ilb_950
POWER_SPLIT        = $(PYTHON_EXE) flow/reports/power_split.py
POWER_SPLIT_DIR    = $(BUILD)/power_split/cases
POWER_SPLIT_CASES  = $(wildcard tests/cases/power_split_*.py)

.PHONY: power-split power-split-fails

power-split: flow/reports/power_split.py
	$(POWER_SPLIT) $(POWER_RUN) $(POWER_RUN)/power_split.txt $(POWER_RUN)/power_split.json $(HANDOFF_LEFS)

power-split-fails: flow/reports/power_split.py
	@test -n "$(POWER_SPLIT_CASES)" || { echo "no power split case"; exit 1; }
	@for case in $(POWER_SPLIT_CASES) missing_file; do \
	    copy=$(POWER_SPLIT_DIR)/$$(basename $$case .py); \
	    rm -rf $$copy; mkdir -p $$copy/power $$copy/layout; \
	    ln -s $(abspath $(POWER_RUN))/report.json $$copy/report.json; \
	    ln -s $(abspath $(POWER_RUN))/layout/final.def $$copy/layout/final.def; \
	    mkdir -p $$copy/activity; ln -s $(abspath $(POWER_RUN))/activity/activity.tcl $$copy/activity/activity.tcl; \
	    if [ $$case = missing_file ]; then \
	        expected="cannot open $$copy/power/instances.tsv"; \
	    else \
	        expected=$$(sed -n '1s/^# expect: //p' $$case); \
	        $(PYTHON_EXE) $$case $(POWER_RUN)/power/instances.tsv $$copy/power/instances.tsv || \
	            { echo "$$case: the edit failed"; exit 1; }; \
	    fi; \
	    if $(POWER_SPLIT) $$copy $$copy/split.txt $$copy/split.json $(HANDOFF_LEFS) > $$copy.log 2>&1; then \
	        echo "$$case: the split passed"; exit 1; \
	    fi; \
	    grep -qF -- "$$expected" $$copy.log || { echo "$$case: failed without '$$expected'"; exit 1; }; \
	    echo "$$case: failed as expected ($$(grep -m1 'power-split FAIL' $$copy.log))"; \
	done

# ------------------------------------------------------------------------------
# Release targets
# ------------------------------------------------------------------------------

# Release 2.1's own targets at both speed grades against layout r6's figures:
# standard-cell power at full load and idle, port registers and shift hold
# from the whole sign-offs and their idle runs, and the clock tree from its
# report on the routed layout. The cases work on links to those inputs, of
# which each replaces one or two with edited copies, and the check must fail
# with the text on the case's first line. Links without one idle report must
# fail as well.
RELEASE_RUN_950      ?= $(BUILD)/signoff/miastko_ilb_950
RELEASE_RUN_850      ?= $(BUILD)/signoff/miastko_ilb
RELEASE_IDLE_950     ?= $(BUILD)/signoff/idle_miastko_ilb_950
RELEASE_IDLE_850     ?= $(BUILD)/signoff/idle_miastko_ilb
RELEASE_CLOCK_REPORT ?= $(ECO_REPORTS)/clock_tree_6_final.rpt
RELEASE_TARGETS       = $(PYTHON_EXE) flow/reports/release_targets.py
RELEASE_TARGETS_DIR   = $(BUILD)/release_targets/cases
RELEASE_TARGETS_CASES = $(wildcard tests/cases/release_targets_*.py)

.PHONY: release-targets release-targets-fails

release-targets: flow/reports/release_targets.py flow/reports/release_targets.txt
	$(RELEASE_TARGETS) $(RELEASE_RUN_950) $(RELEASE_RUN_850) $(RELEASE_IDLE_950) $(RELEASE_IDLE_850) $(RELEASE_CLOCK_REPORT)

release-targets-fails: flow/reports/release_targets.py flow/reports/release_targets.txt
	@test -n "$(RELEASE_TARGETS_CASES)" || { echo "no release target case"; exit 1; }
	@for case in $(RELEASE_TARGETS_CASES) missing_file; do \
	    copy=$(RELEASE_TARGETS_DIR)/$$(basename $$case .py); \
	    rm -rf $$copy; \
	    for run in run_950=$(abspath $(RELEASE_RUN_950)) run_850=$(abspath $(RELEASE_RUN_850)) \
	               idle_950=$(abspath $(RELEASE_IDLE_950)) idle_850=$(abspath $(RELEASE_IDLE_850)); do \
	        mkdir -p $$copy/$${run%%=*}; ln -s $${run#*=}/report.json $$copy/$${run%%=*}/report.json; \
	    done; \
	    ln -s $(abspath $(RELEASE_CLOCK_REPORT)) $$copy/clock_tree.rpt; \
	    if [ $$case = missing_file ]; then \
	        rm $$copy/idle_850/report.json; \
	        expected="cannot open $$copy/idle_850/report.json"; \
	    else \
	        expected=$$(sed -n '1s/^# expect: //p' $$case); \
	        $(PYTHON_EXE) $$case $$copy || { echo "$$case: the edit failed"; exit 1; }; \
	    fi; \
	    if $(RELEASE_TARGETS) $$copy/run_950 $$copy/run_850 $$copy/idle_950 $$copy/idle_850 $$copy/clock_tree.rpt \
	           > $$copy.log 2>&1; then \
	        echo "$$case: the check passed"; exit 1; \
	    fi; \
	    grep -qF -- "$$expected" $$copy.log || { echo "$$case: failed without '$$expected'"; exit 1; }; \
	    echo "$$case: failed as expected ($$expected)"; \
	done

# ------------------------------------------------------------------------------
# Hand-off views and their integration read
# ------------------------------------------------------------------------------

include flow/handoff/views.mk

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
