# ==============================================================================
# layout.mk    floorplan and placement with laypnr
# ==============================================================================

# laypnr runs every stage of the flow. It draws no picture and OpenROAD can't
# read its databases, so the picture is drawn by openroad from the placed DEF.
LAYOUT_TOOL     ?= $(shell command -v laypnr)
PICTURE_TOOL    ?= $(shell command -v openroad)
LAYOUT_NETLIST  ?= build/synth/miastko_ilb.v
LAYOUT_SDC      ?= constraints/func.sdc
LAYOUT_DIR      ?= build/layout

LAYOUT_RESULTS   = $(LAYOUT_DIR)/results/asap7/miastko_ilb/base
LAYOUT_REPORTS   = $(LAYOUT_DIR)/reports/asap7/miastko_ilb/base
LAYOUT_LOGS      = $(LAYOUT_DIR)/logs/asap7/miastko_ilb/base
PLACED_DEF       = $(LAYOUT_DIR)/placed.def

LAYOUT_MAKE      = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(abspath flow/config.mk) \
                   WORK_HOME=$(abspath $(LAYOUT_DIR)) \
                   OPENROAD_EXE=$(LAYOUT_TOOL) \
                   SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
                   SDC_FILE=$(abspath $(LAYOUT_SDC))

# Warnings of reading the constraints that mean a constraint matches nothing
# or the wrong kind of object
UNMATCHED_CODES  = 0101|0349|0351|0353|0361|0363|0366|0440|0471

# The flow's run target pipes its tool through tee: keep the tool's status.
LAYOUT_RUN       = $(LAYOUT_MAKE) SHELL=/bin/bash '.SHELLFLAGS=-o pipefail -c' run

.PHONY: floorplan place check-floorplan check-floorplan-fails equivalence-placed layout-clean

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_RESULTS)
	cp $< $@

# The constraints read the core period from the environment, so a change of
# period counts as a change of the constraints.
.PHONY: layout-period
$(LAYOUT_DIR)/period.txt: layout-period
	@mkdir -p $(@D)
	@echo "$(CORE_PERIOD_PS)" | cmp -s - $@ || echo "$(CORE_PERIOD_PS)" > $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) $(LAYOUT_DIR)/period.txt
	mkdir -p $(LAYOUT_RESULTS)
	cp $< $@

$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc flow/check_setup.tcl flow/config.mk
	$(LAYOUT_MAKE) do-1_synth
	@test -f $(LAYOUT_LOGS)/1_synth.json || { rm -f $@; echo "no message counts in $(LAYOUT_LOGS)"; exit 1; }
	@if grep -E '__warnings__count:STA-($(UNMATCHED_CODES))"' $(LAYOUT_LOGS)/1_synth.json; then \
	    rm -f $@; echo "constraints name what the netlist lacks, see $(LAYOUT_LOGS)/1_synth.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

$(LAYOUT_RESULTS)/2_1_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb flow/floorplan.tcl flow/scan_insert.tcl
	$(LAYOUT_MAKE) do-2_1_floorplan

$(LAYOUT_RESULTS)/2_2_floorplan_macro.odb: $(LAYOUT_RESULTS)/2_1_floorplan.odb
	$(LAYOUT_MAKE) do-2_2_floorplan_macro

$(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb: $(LAYOUT_RESULTS)/2_2_floorplan_macro.odb
	$(LAYOUT_MAKE) do-2_3_floorplan_tapcell

$(LAYOUT_RESULTS)/2_4_floorplan_pdn.odb: $(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(LAYOUT_MAKE) do-2_4_floorplan_pdn

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/2_4_floorplan_pdn.odb
	$(LAYOUT_MAKE) do-2_floorplan do-2_floorplan.sdc

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

$(LAYOUT_RESULTS)/3_2_place_iop.odb: $(LAYOUT_RESULTS)/2_floorplan.odb
	$(LAYOUT_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop

$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/3_2_place_iop.odb flow/scan_stitch.tcl flow/domains.tcl
	$(LAYOUT_MAKE) do-3_3_place_gp

$(LAYOUT_RESULTS)/3_4_place_resized.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(LAYOUT_MAKE) do-3_4_place_resized

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_4_place_resized.odb
	$(LAYOUT_MAKE) do-3_5_place_dp do-3_place do-3_place.sdc

# DEF for the early sign-off run and the picture
$(PLACED_DEF): $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_MAKE) 3_place.odb.def
	cp $(LAYOUT_RESULTS)/3_place.odb.def $@
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt

# Netlist of the placed design, scan chains stitched, for the equivalence check
PLACED_NETLIST   = $(LAYOUT_DIR)/placed.v

$(PLACED_NETLIST): $(LAYOUT_RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(LAYOUT_DIR)/write_netlist.tcl
	$(LAYOUT_TOOL) -exit -no_init -threads 4 -no_splash $(LAYOUT_DIR)/write_netlist.tcl

equivalence-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory eqcheck EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_DIR=build/eqcheck_placed

# Checks, congestion and timing at SS
$(LAYOUT_DIR)/placed_timing.rpt: $(LAYOUT_RESULTS)/3_place.odb flow/place_report.tcl flow/check_setup.tcl
	$(LAYOUT_RUN) CORNERS=slow RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_report
	cp $(LAYOUT_REPORTS)/placed_timing.rpt $@

$(LAYOUT_DIR)/placed.png: $(PLACED_DEF) flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_RUN) OPENROAD_EXE=$(PICTURE_TOOL) \
	    RUN_SCRIPT=$(abspath flow/save_image.tcl) RUN_LOG_NAME_STEM=3_image
	cp $(LAYOUT_REPORTS)/placed.png $(LAYOUT_REPORTS)/placed_rudy.png $(LAYOUT_DIR)

place: $(PLACED_DEF) $(LAYOUT_DIR)/placed_timing.rpt $(LAYOUT_DIR)/placed.png

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

# The grid alone must join every macro bar and the rails beside the macros,
# so the supply-via check runs on the floorplan before anything is routed.
.PHONY: supply-vias-floorplan
supply-vias-floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb flow/reports/supply_vias.tcl flow/reports/common.tcl
	$(LAYOUT_RUN) RUN_SCRIPT=$(abspath flow/reports/supply_vias.tcl) RUN_LOG_NAME_STEM=supply_vias_2_floorplan \
	    REPORT_STAGE=2_floorplan

check-floorplan: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_RUN) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# Each case edits a copy of the placed design in memory and must fail the
# check with the finding that it names on its first line.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-fails: $(LAYOUT_RESULTS)/3_place.odb
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan case"; exit 1; }
	@for case in $(FLOORPLAN_CASES); do \
	    expected=$$(sed -n '1s/^# expect: //p' $$case); \
	    test -n "$$expected" || { echo "$$case: no expected finding on its first line"; exit 1; }; \
	    log=$(LAYOUT_LOGS)/check_floorplan_$$(basename $$case .tcl).log; \
	    if CHECK_FLOORPLAN_EDIT=$(abspath .)/$$case $(LAYOUT_RUN) RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) \
	           RUN_LOG_NAME_STEM=check_floorplan_$$(basename $$case .tcl) > /dev/null 2>&1; then \
	        echo "$$case: the check passed"; exit 1; \
	    fi; \
	    grep -q -- "$$expected" $$log || { echo "$$case: failed without '$$expected'"; exit 1; }; \
	    echo "$$case: failed as expected ($$expected)"; \
	done

layout-clean:
	rm -rf $(LAYOUT_DIR)
