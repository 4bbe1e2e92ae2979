# ==============================================================================
# backend.mk    clock tree, routing and finishing with laypnr
# ==============================================================================

BACKEND_TOOL     ?= $(shell command -v laypnr)
BACKEND_PICTURE  ?= $(shell command -v openroad)
BACKEND_DIR      ?= build/backend
BACKEND_PLACED   ?= build/layout/results/asap7/miastko_ilb/base/3_place.odb
BACKEND_SDC      ?= constraints/func.sdc
BACKEND_CONFIG   ?= flow/config.mk
BACKEND_THREADS  := 8

BACKEND_RESULTS   = $(BACKEND_DIR)/results/asap7/miastko_ilb/base
BACKEND_REPORTS   = $(BACKEND_DIR)/reports/asap7/miastko_ilb/base
BACKEND_LOGS      = $(BACKEND_DIR)/logs/asap7/miastko_ilb/base
ECO_RESULTS       = $(BACKEND_DIR)/results/asap7/miastko_ilb/eco
ECO_REPORTS       = $(BACKEND_DIR)/reports/asap7/miastko_ilb/eco
BACKEND_SETTINGS  = $(BACKEND_CONFIG) flow/backend.mk tools/parasitics.tcl

# laypnr's tree builder trades skew for slack unless -max_skew bounds it, and
# copies clock gates unless told not to, which would split the root gates.
# The other flags repeat the flow's defaults, which CTS_ARGS replaces.
BACKEND_CTS_ARGS  = -sink_clustering_enable -repair_clock_nets -no_gate_clones -max_skew 30 \
                    -buf_list {$$(CTS_BUF_LIST)} -sink_clustering_size $$(CTS_CLUSTER_SIZE) \
                    -sink_clustering_max_diameter $$(CTS_CLUSTER_DIAMETER)

BACKEND_MAKE      = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) \
                    WORK_HOME=$(abspath $(BACKEND_DIR)) \
                    OPENROAD_EXE=$(BACKEND_TOOL) \
                    NUM_CORES=$(BACKEND_THREADS) \
                    SDC_FILE=$(abspath $(BACKEND_SDC)) \
                    FLOW_SDC_FILE=$(abspath $(BACKEND_SDC)) \
                    LAYER_PARASITICS_FILE=$(abspath tools/parasitics.tcl) \
                    CTS_ARGS='$(BACKEND_CTS_ARGS)'

BACKEND_RUN       = $(BACKEND_MAKE) SHELL=/bin/bash '.SHELLFLAGS=-o pipefail -c' run

.PHONY: cts route final clock-report backend-reports supply-vias backend-checks-fail backend-clean layout-picture

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

$(BACKEND_RESULTS)/3_place.odb: $(BACKEND_PLACED)
	mkdir -p $(@D)
	cp $< $@
	cp $(<:.odb=.sdc) $(@:.odb=.sdc)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb flow/cts.tcl flow/post_cts.tcl flow/tree_mean.tcl flow/shift_hold.tcl \
                              flow/reports/common.tcl \
                              flow/reports/slack.tcl $(BACKEND_SETTINGS)
	$(BACKEND_MAKE) do-4_1_cts do-4_cts
	$(BACKEND_RUN) RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold \
	    FLOW_SHIFT_SDC_FILE=$(abspath constraints/shift.sdc)

cts: $(BACKEND_RESULTS)/4_cts.odb clock-report

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb flow/global_route.tcl flow/post_global_route.tcl flow/reports/slack.tcl
	$(BACKEND_MAKE) do-5_1_grt

$(BACKEND_RESULTS)/5_2_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb flow/detail_route.tcl flow/post_detail_route.tcl
	$(BACKEND_MAKE) do-5_2_route

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_2_route.odb
	$(BACKEND_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(BACKEND_RESULTS)/5_route.odb

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

$(BACKEND_RESULTS)/6_final.def: $(BACKEND_RESULTS)/5_route.odb flow/final_report.tcl flow/reports/slack.tcl
	$(BACKEND_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_final.def
	$(BACKEND_MAKE) do-gds


# laypnr draws no picture, so openroad draws it from the final DEF, at
# 0.08 um a pixel for the build and 0.4 um for the README's small picture.
$(BACKEND_DIR)/routed.png: $(ECO_RESULTS)/6_final.def flow/reports/routed_image.tcl
	QT_QPA_PLATFORM=offscreen $(BACKEND_RUN) FLOW_VARIANT=eco OPENROAD_EXE=$(BACKEND_PICTURE) \
	    RUN_SCRIPT=$(abspath flow/reports/routed_image.tcl) RUN_LOG_NAME_STEM=6_image \
	    IMAGE_RESOLUTION=0.08 IMAGE_FILE=$(abspath $@)

layout-picture: $(ECO_RESULTS)/6_final.def flow/reports/routed_image.tcl
	QT_QPA_PLATFORM=offscreen $(BACKEND_RUN) FLOW_VARIANT=eco OPENROAD_EXE=$(BACKEND_PICTURE) \
	    RUN_SCRIPT=$(abspath flow/reports/routed_image.tcl) RUN_LOG_NAME_STEM=6_small_image \
	    IMAGE_RESOLUTION=0.18 IMAGE_FILE=$(abspath doc/layout.png)

final: $(BACKEND_DIR)/miastko_ilb.def $(BACKEND_DIR)/miastko_ilb.gds $(BACKEND_DIR)/routed.png backend-reports

# ------------------------------------------------------------------------------
# Last timing repair on the routed database
# ------------------------------------------------------------------------------

# The repair runs on the routed and extracted database of the base flow, in a
# flow variant of its own, and its result is layout r6. The flow's finishing
# steps take the SDC of the routed stage under the names that they expect.
ECO_MAKE          = $(BACKEND_MAKE) FLOW_VARIANT=eco

$(ECO_RESULTS)/6_eco_start.odb: $(BACKEND_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $(BACKEND_RESULTS)/6_final.odb $@
	cp $(BACKEND_RESULTS)/6_final.sdc $(@:.odb=.sdc)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_eco_start.odb flow/timing_eco.tcl flow/reports/slack.tcl constraints/shift.sdc \
                             $(BACKEND_SETTINGS)
	$(BACKEND_RUN) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/timing_eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	    ECO_START=6_eco_start ECO_SHIFT_SDC=$(abspath constraints/shift.sdc)
	cp $(ECO_RESULTS)/6_eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_eco_start.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb flow/final_report.tcl flow/reports/slack.tcl
	$(ECO_MAKE) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) do-gds

$(BACKEND_DIR)/miastko_ilb.def: $(ECO_RESULTS)/6_final.def
	cp $< $@

$(BACKEND_DIR)/miastko_ilb.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# $(call backend_report,SCRIPT,STAGE[,VARIANT]): one report of flow/reports on
# a stage's database, of the base layout or a variant. The clock and slack
# reports also load TT beside SS and FF.
BACKEND_CHECKS    = clock_tree hold_buffers vt_share utilization
BACKEND_SCRIPTS   = $(foreach check,$(BACKEND_CHECKS),flow/reports/$(check).tcl) flow/reports/common.tcl \
                    flow/reports/slack_corners.tcl flow/reports/slack.tcl
backend_report    = $(BACKEND_RUN) RUN_SCRIPT=$(abspath flow/reports/$(1).tcl) RUN_LOG_NAME_STEM=$(1)_$(2) \
                    REPORT_STAGE=$(2) $(if $(filter clock_tree slack_corners,$(1)),CORNERS='slow typ fast') \
                    $(if $(3),FLOW_VARIANT=$(3))

clock-report: $(BACKEND_RESULTS)/4_cts.odb $(BACKEND_SCRIPTS)
	$(call backend_report,clock_tree,4_cts)

# $(call final_reports,REPORTS,VARIANT): every report of the routed database
define final_reports
	@failed=0; \
	$(foreach check,$(BACKEND_CHECKS), \
	    rm -f $(1)/$(check)_6_final.rpt; \
	    $(call backend_report,$(check),6_final,$(2)) > /dev/null 2>&1 || failed=1; \
	    cat $(1)/$(check)_6_final.rpt || failed=1; \
	    echo;) \
	$(call backend_report,slack_corners,6_final,$(2)) > /dev/null 2>&1 || failed=1; \
	cat $(1)/slack_corners_6_final.rpt || failed=1; \
	exit $$failed
endef

backend-reports: $(ECO_RESULTS)/6_final.def $(BACKEND_SCRIPTS)
	$(call final_reports,$(ECO_REPORTS),eco)

# The supply-via check of layout r6
supply-vias: $(ECO_RESULTS)/6_final.def flow/reports/supply_vias.tcl flow/reports/common.tcl
	@rm -f $(ECO_REPORTS)/supply_vias_6_final.rpt
	@$(call backend_report,supply_vias,6_final,eco) > /dev/null 2>&1; status=$$?; \
	    cat $(ECO_REPORTS)/supply_vias_6_final.rpt && exit $$status

# Each case edits the database in memory and must fail the check named on
# its second line, with the text on its first.
BACKEND_CASES = $(filter-out $(CLOCK_TARGETS_CASE),$(wildcard $(foreach check,$(BACKEND_CHECKS) supply_vias,tests/cases/$(check)_*.tcl)))

backend-checks-fail: $(BACKEND_RESULTS)/4_cts.odb $(BACKEND_SCRIPTS)
	@test -n "$(BACKEND_CASES)" || { echo "no back-end case"; exit 1; }
	@for case in $(BACKEND_CASES); do \
	    expected=$$(sed -n '1s/^# expect: //p' $$case); \
	    check=$$(sed -n '2s/^# check: //p' $$case); \
	    stem=case_$$(basename $$case .tcl); \
	    if $(call backend_report,$$check,4_cts) REPORT_EDIT=$(abspath .)/$$case RUN_LOG_NAME_STEM=$$stem \
	           > /dev/null 2>&1; then \
	        echo "$$case: $$check passed"; exit 1; \
	    fi; \
	    grep -q -- "$$expected" $(BACKEND_LOGS)/$$stem.log || { echo "$$case: failed without '$$expected'"; exit 1; }; \
	    echo "$$case: $$check failed as expected ($$expected)"; \
	done

# $(call clock_tree_case,CASE,NOT,VERDICT): the clock-tree report on the routed
# layout with CASE's edit, which must fail VERDICT with the text on CASE's
# first line. NOT is ! where the report itself must still pass, for a verdict
# that is no limit.
define clock_tree_case
	@expected=$$(sed -n '1s/^# expect: //p' $(1)); stem=case_$$(basename $(1) .tcl); \
	if $(2) $(call backend_report,clock_tree,6_final,eco) REPORT_EDIT=$(abspath $(1)) \
	       RUN_LOG_NAME_STEM=$$stem > /dev/null 2>&1; then \
	    echo "$(1): clock_tree $(if $(2),failed its limits,passed)"; exit 1; \
	fi; \
	grep -qF -- "$$expected" $(BACKEND_DIR)/logs/asap7/miastko_ilb/eco/$$stem.log || \
	    { echo "$(1): $(3) failed without '$$expected'"; exit 1; }; \
	echo "$(1): $(3) failed as expected ($$expected)"
endef

# The mean-arrival part of the clock-tree check reads a routed layout, so its
# case edits the routed layout and must fail on the core's mean arrival.
.PHONY: clock-mean-fails
CLOCK_MEAN_CASE = tests/cases/clock_mean_late_root.tcl

clock-mean-fails: $(ECO_RESULTS)/6_final.def $(BACKEND_SCRIPTS) $(CLOCK_MEAN_CASE)
	$(call clock_tree_case,$(CLOCK_MEAN_CASE),,clock_tree)

# The release targets of the tree are no limits, so their case must leave the
# clock-tree check passing on the routed layout and fail its release verdict.
.PHONY: clock-targets-fails
CLOCK_TARGETS_CASE = tests/cases/clock_tree_spread_late_register.tcl

clock-targets-fails: $(ECO_RESULTS)/6_final.def $(BACKEND_SCRIPTS) flow/reports/release_targets.txt $(CLOCK_TARGETS_CASE)
	$(call clock_tree_case,$(CLOCK_TARGETS_CASE),!,release targets)

backend-clean:
	rm -rf $(BACKEND_DIR)/results $(BACKEND_DIR)/reports $(BACKEND_DIR)/logs $(BACKEND_DIR)/objects

