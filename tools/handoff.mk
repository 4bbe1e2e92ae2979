# ==============================================================================
# handoff.mk    hand-off views written by laypnr
# ==============================================================================

# The routed layout that the views come from, and their folder. The variant
# is set for each release to the final variant of its layout.
HANDOFF_SOURCE   ?= build/backend
HANDOFF_VARIANT  ?= eco
HANDOFF_DIR      ?= build/handoff
HANDOFF_WORK      = $(HANDOFF_DIR)/work

# The layout is taken as it stands. Absolute paths keep make from rebuilding
# it by the layout flow's own rules, which name the same files relatively.
HANDOFF_RESULTS   = $(abspath $(HANDOFF_SOURCE))/results/asap7/miastko_ilb/$(HANDOFF_VARIANT)
HANDOFF_DB        = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_LAYOUT    = $(HANDOFF_RESULTS)/6_final.def
HANDOFF_GDS       = $(HANDOFF_RESULTS)/6_final.gds

# Speed grades of the one layout: the core period in ps and the sign-off
# report of each. Timing models and constraints are written per grade.
HANDOFF_GRADES        = 850 950
HANDOFF_PERIOD_850    = 1176.47
HANDOFF_PERIOD_950    = 1052.63
HANDOFF_SIGNOFF_850  ?= build/signoff/miastko_ilb/report.json
HANDOFF_SIGNOFF_950  ?= build/signoff/miastko_ilb_950/report.json

HANDOFF_ROUTER   ?= laypnr
HANDOFF_JOBS     := 4
HANDOFF_MODES     = func shift
HANDOFF_CORNERS   = SS TT FF

# Liberty of one corner: the kit's views, with run-time copies of the
# sequential ones, and the register files' typical view
HANDOFF_PLATFORM  = $(FLOW_HOME)/platforms/asap7
HANDOFF_NLDM      = $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_MACROS    = fakeregfile_64x64 fakeregfile_128x64
handoff_libs      = $(foreach vt,RVT LVT SLVT, \
                        $(HANDOFF_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                        $(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                        $(HANDOFF_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                        $(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                        $(HANDOFF_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
                    $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_NLDM)/$(macro).lib)

# $(1): script of flow/handoff, $(2): log name; the variables go before it.
handoff_router    = $(HANDOFF_ROUTER) -no_init -no_splash -threads 1 -exit flow/handoff/$(1).tcl \
                    > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(2).log; exit 1; }

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/lef/miastko_ilb.lef: $(HANDOFF_DB) flow/handoff/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$@ $(call handoff_router,abstract,abstract)

$(HANDOFF_DIR)/netlist/miastko_ilb.v: $(HANDOFF_DB) flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_NETLIST=$@ HANDOFF_PHYSICAL_NETLIST=$(@D)/miastko_ilb_physical.v \
	    $(call handoff_router,netlist,netlist)

# ------------------------------------------------------------------------------
# Timing models, one session a grade, mode and corner
# ------------------------------------------------------------------------------

# $(1): grade, $(2): mode, $(3): corner
define handoff_model_rule
$(HANDOFF_DIR)/grade_$(1)/lib/miastko_ilb_$(2)_$(3).lib: $(HANDOFF_DB) $(HANDOFF_DIR)/spef/miastko_ilb_$(3).spef \
        $(HANDOFF_WORK)/grade_$(1)/$(2)_$(3)_model.sdc $(call handoff_libs,$(3)) \
        flow/handoff/timing_model.tcl flow/handoff/common.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/grade_$(1)
	HANDOFF_GRADE=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DB=$(HANDOFF_DB) \
	    HANDOFF_LIBS='$(call handoff_libs,$(3))' HANDOFF_SPEF=$(HANDOFF_DIR)/spef/miastko_ilb_$(3).spef \
	    HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/grade_$(1)/$(2)_$(3)_model.sdc HANDOFF_LIBERTY=$$@ \
	    HANDOFF_MACRO_ARCS=$(HANDOFF_WORK)/grade_$(1)/macro_arcs_$(2)_$(3).tsv \
	    $$(call handoff_router,timing_model,grade_$(1)/model_$(2)_$(3))
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_model_rule,$(grade),$(mode),$(corner))))))

# ------------------------------------------------------------------------------
# Scan chains, ready loads and feed points
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/scan/miastko_ilb.scandef: $(HANDOFF_DB) flow/handoff/scan_chains.tcl flow/domains.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SCANDEF=$@ HANDOFF_SCAN_TABLE=$(@D)/scan_chains.txt \
	    $(call handoff_router,scan_chains,scan_chains)

# The loads follow the netlist alone, so any grade's constraints serve.
HANDOFF_LOADS_SDC = $(HANDOFF_WORK)/grade_$(firstword $(HANDOFF_GRADES))/func_SS_model.sdc

$(HANDOFF_DIR)/port_loads.tsv: $(HANDOFF_DB) $(HANDOFF_DIR)/spef/miastko_ilb_SS.spef $(HANDOFF_LOADS_SDC) \
                                $(call handoff_libs,SS) flow/handoff/port_loads.tcl flow/handoff/common.tcl
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LIBS='$(call handoff_libs,SS)' HANDOFF_SPEF=$(HANDOFF_DIR)/spef/miastko_ilb_SS.spef \
	    HANDOFF_MODEL_SDC=$(HANDOFF_LOADS_SDC) HANDOFF_PORT_LOADS=$@ \
	    $(call handoff_router,port_loads,port_loads)

# The points taken from the routed grid, which views.mk holds to the sign-off
# configuration's list before they become a view
$(HANDOFF_WORK)/power/feed_points.toml: $(HANDOFF_DB) flow/handoff/feed_points.tcl flow/power_sources.tcl
	@mkdir -p $(@D)
	HANDOFF_DB=$(HANDOFF_DB) FEED_PITCH_UM=$(FEED_PITCH_UM) FEED_OUTPUT=$@ $(call handoff_router,feed_points,feed_points)
