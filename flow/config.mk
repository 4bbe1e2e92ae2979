# ==============================================================================
# config.mk    layout settings of miastko_ilb
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME         = miastko_ilb
export DESIGN_NICKNAME     = miastko_ilb
export PLATFORM            = asap7
export ASAP7_USE_VT        = RVT LVT SLVT

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/miastko_ilb.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/func.sdc
export POST_SYNTH_TCL      = $(PROJECT_ROOT)/flow/check_setup.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

MACRO_NAMES                = fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS                 = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS     = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS     = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY     = fake.*

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform sets its own list after this file is read, so it is overridden.
# DFFHQx4 has no scan twin. Scan flops and clock gates stay free for sizing.
override DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC* DFFHQx4_* DFFLQx4_* SDFL*
export DONT_USE_CELLS

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline at RTL freeze: 2297 sites by 735 rows of core (124.038 x 198.450 um),
# 54% utilization of the synthesized cells with scan flops and the macros at
# ORDER_QUEUE_DEPTH 96, with 4 rows of margin.
export DIE_AREA            = 0 0 126.198 200.610
export CORE_AREA           = 1.080 1.080 125.118 199.530

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan_insert.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl

export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Signals stay on M1 to M7. The router starts at M2 because M1 holds the
# cells' pins and the rails, as the platform sets it.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Cells spread evenly: the target density stays just above the netlist's own,
# so it follows the netlist until the outline is frozen. A target of 0.71
# left 126 gcell edges over capacity at global route, against none at 0.63.
export PLACE_DENSITY_LB_ADDON = 0
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
export NUM_CORES           = 8

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------

-include $(PROJECT_ROOT)/flow/backend.mk
