# ==============================================================================
# backend.mk    clock tree, routing and finishing settings
# ==============================================================================

# The constraints are sourced again behind the tree, when the flow has already
# dropped SDC_FILE.
export FLOW_SDC_FILE          ?= $(PROJECT_ROOT)/constraints/func.sdc

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL             = $(PROJECT_ROOT)/flow/cts.tcl
export POST_CTS_TCL            = $(PROJECT_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1

export CTS_BUF_LIST            = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE        = 24

# Behind a clock gate that serves a whole bank the sinks spread over their
# unit. Clusters up to 40 um across took 1,224 core tree buffers where 20 um
# took 1,717, for the same netlist and placement.
export CTS_CLUSTER_DIAMETER    = 40

# core_clk's mean register arrival at SS that the tree is brought back to,
# in ps: release 1.2's 308.1 ps with room for routing and the last repair's
# spread step, which move it by a few ps
export CTS_MEAN_TARGET         = 314

# Macro clock pins run this far ahead of the registers that drive them (ps)
export MACRO_CLOCK_LEAD        = 40
export MACRO_CLOCK_BUFFERS     = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Tree nets tried for each macro clock buffer. Three left the PHY write ports
# of r5 leading their registers by 15 to 25 ps.
export MACRO_CLOCK_TRIES       = 8

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

# ps, as in the constraints. The flow repairs hold at SS and FF only, so the
# margin also covers TT.
export SETUP_SLACK_MARGIN      = 0
export HOLD_SLACK_MARGIN       = 10

export SHIFT_HOLD_MARGIN       = 10

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# Antennas are repaired after global and detailed routing at the flow's
# defaults. The kit's LEF has no antenna rules, so both passes find nothing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

export PRE_DETAIL_ROUTE_TCL    = $(PROJECT_ROOT)/flow/detail_route.tcl
export POST_DETAIL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/post_detail_route.tcl

# ------------------------------------------------------------------------------
# Last repair on the routed layout
# ------------------------------------------------------------------------------

# Hold on the extracted wires, in ps. Shift hold is repaired first on the
# tree's placement estimate, which lost up to 8 ps to extraction on r5c
# (+10 ps repaired, +2.2 ps signed off at FF on a request data input). A
# margin of 25 ps there instead took 10,152 buffers on scan paths and put
# utilization over its limit.
export ECO_HOLD_MARGIN         = 10
export ECO_SHIFT_HOLD_MARGIN   = 15

# Core register spread that the last repair keeps, in ps, below the release's
# 32 ps target
export ECO_CLOCK_SPREAD        = 30

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# The kit has no metal density rules for the flow's fill step.
export USE_FILL                = 0
export POST_FINAL_REPORT_TCL   = $(PROJECT_ROOT)/flow/final_report.tcl

# Typical corner for the reports that check hold at TT
export TYP_LIB_FILES           = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
