# ----------------------------------------------------------------------------
# lttpr_lane.mk : flow settings of the lane partition
# ----------------------------------------------------------------------------
export DESIGN_NAME     = lttpr_lane
export DESIGN_NICKNAME = lttpr_lane
export PLATFORM        = asap7

include $(PROJECT_DIR)/flow/common.mk

# ============================================================================
# Floorplan
# ============================================================================
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/lane_outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL            = $(PROJECT_DIR)/flow/lane_pdn.tcl

# Outline: placed cell area over OUTLINE_UTILIZATION, at OUTLINE_ASPECT
# (width over height), in whole rows. Cell area grows by OUTLINE_GROWTH
# from the scan netlist to placement.
export OUTLINE_UTILIZATION = 0.58
export OUTLINE_ASPECT      = 4.0
export OUTLINE_GROWTH      = 0.03

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Placement
# ============================================================================
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(PROJECT_DIR)/flow/lane_pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_DIR)/flow/place_gate.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_DIR)/flow/place_report.tcl

export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.65

# South pins: one every four M5 tracks
export SOUTH_PIN_PITCH = 0.192
