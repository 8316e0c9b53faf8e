# ----------------------------------------------------------------------------
# lttpr.mk : flow settings of the top with four lane partitions
# ----------------------------------------------------------------------------
export DESIGN_NAME     = lttpr
export DESIGN_NICKNAME = lttpr
export PLATFORM        = asap7

include $(PROJECT_DIR)/flow/common.mk

# ============================================================================
# Macros
# ============================================================================
# LANE_VIEW_DIR holds the views written from the placed lane.
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(LANE_VIEW_DIR)/lttpr_lane.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib $(LANE_VIEW_DIR)/lttpr_lane_SS.lib
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib $(LANE_VIEW_DIR)/lttpr_lane_SS.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib $(LANE_VIEW_DIR)/lttpr_lane_FF.lib

# ============================================================================
# Floorplan
# ============================================================================
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/top_outline.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/top_macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/top_pdn.tcl

# Regions from north to south and the side strips, in um before rounding
# up to whole rows and sites
export TOP_NORTH_STRIP  = 5.0
export TOP_CHANNEL      = 6.0
export TOP_BAND         = 26.0
export TOP_SOUTH_MARGIN = 2.0
export TOP_SIDE_STRIP   = 5.0

# Band: deskew logic in the middle between the SRAM columns
export TOP_DESKEW_WIDTH = 36.0
export SRAM_HALO        = 1.0

# Rows stop this far from every macro, and the placer keeps the same halo
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO  = 1.0 0.54

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Placement
# ============================================================================
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(PROJECT_DIR)/flow/top_pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_DIR)/flow/place_gate.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_DIR)/flow/place_report.tcl

export IO_PLACER_H   = M4
export IO_PLACER_V   = M5
export PLACE_DENSITY = 0.60

# ============================================================================
# Final report
# ============================================================================
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/top_layer_rc.tcl
