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

# ============================================================================
# Clock tree
# ============================================================================
# Every register, whatever its clock, is balanced to one insertion target
# (ps at SS) within the skew bound, and timing is repaired behind the tree
# against the SDC read again there. LANE_CTS_BUFFERS, where given, names
# the cells that the tree is built from.
export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/lane_cts_wires.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/lane_cts.tcl
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS) \
  $(if $(LANE_CTS_BUFFERS),-buf_list {$(LANE_CTS_BUFFERS)})

export CTS_MAX_SKEW         = 40
export CTS_INSERTION_TARGET = 300
export CTS_PAD_BUFFER       = BUFx4_ASAP7_75t_R

# Most of the lane's hold buffers sit on the chains' shift inputs. With
# spare groups among the registers, 15 ps put them at 8.2% of the cell area
# in release 1.3, against the specification's 8%, so release 1.3 sets
# LANE_HOLD_MARGIN. Repair aims at no margin for setup unless
# LANE_SETUP_MARGIN gives one; release 1.6 gives the sign-off goal of 30 ps,
# because its status outputs took hold buffers and landed under it.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = $(or $(LANE_SETUP_MARGIN),0)
export HOLD_SLACK_MARGIN      = $(or $(LANE_HOLD_MARGIN),15)

# ============================================================================
# Routing
# ============================================================================
# M1 to M6, with the supply pins on M6. The global route is judged before
# detailed routing: setup at SS and hold at FF within these margins (ps).
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lane_grt_gate.tcl
export ROUTE_GATE_SETUP      = -20
export ROUTE_GATE_HOLD       = -5

# ============================================================================
# Final
# ============================================================================
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/lane_final_report.tcl
