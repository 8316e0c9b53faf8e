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
# up to whole rows and sites. Each column of two SRAMs leaves three gaps in
# the band, through which the band's wiring between the deskew logic and
# its east end passes. At a band of 26 um the gaps were about 1.3 um and
# the global route ran 448 tracks over its reserve there, at 30 um 39, and
# at 33 and 35 um one or two, always in the gap between SRAM 1 and lane
# 1's band-side pins. The SRAMs of a column therefore stand closer
# together than the gaps beside the lanes.
export TOP_NORTH_STRIP  = 5.0
export TOP_CHANNEL      = 7.0
export TOP_BAND         = 35.0
export TOP_SOUTH_MARGIN = 2.0
export TOP_SIDE_STRIP   = 5.0

# Band: deskew logic in the middle between the SRAM columns
export TOP_DESKEW_WIDTH = 36.0
export TOP_SRAM_GAP     = 2.7
export TOP_TX_START_GAP = 10.0
export SRAM_HALO        = 1.0

# Rows stop this far from every macro, and the placer keeps the same halo
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO  = 2.0 0.54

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
# Clock tree
# ============================================================================
# From the tree on, the lane views are the routed lane's. The root muxes
# stay at their ports, the SRAM clock pins and the divider come off the
# tree and are hung on it afterwards, and timing is repaired behind the
# tree against the SDC read again there.
export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/top_cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/top_cts.tcl
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)

# At 40 ps the tree builder left the band's clk_core registers 49 ps ahead
# of the lanes' registers at SS in one run; at 20 ps they stayed within the
# plan's 20 ps.
export CTS_MAX_SKEW    = 20
export CTS_PAD_BUFFER  = BUFx4_ASAP7_75t_R

# Most of the top's hold repair is on scan segments in the band, where
# routing changes little, so the top keeps a smaller margin than the lane.
# In release 1.0's trials 15 ps gave hold buffers 8.7 to 13.2% of the cell
# area. At 8 ps a clk_cfg to clk_core transfer ended at 3.0 ps after routing
# in release 1.2, so release 1.3 sets TOP_HOLD_MARGIN to 16 ps, where its
# hold buffers took 3.9% of the cell area. Counted with the RX delay chains,
# that margin gave 7.9% in release 1.4's trial t1 (runs/repair_01.rst), so
# release 1.4 sets 12 ps (7.6% in trial t2).
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = $(or $(TOP_HOLD_MARGIN),8)

# Shift is repaired at the tree step on estimates, where it keeps wider
# margins than the flow's, and its last hold misses by the ECO on the
# routed top. A reset input's bound in shift missed setup by 0.6 ps with
# no setup margin.
export TOP_SHIFT_HOLD_MARGIN  = 15
export TOP_SHIFT_SETUP_MARGIN = 20

# RX data delay cells: the lane's minimum and maximum rx_data budgets (ps)
export TOP_RX_DELAY_CELL = HB4xp67_ASAP7_75t_R
export TOP_RX_MIN_PS     = 350
export TOP_RX_MAX_PS     = 2060

# Divider and SRAM taps: the earliest nets tried for the divider and the
# buffer it stands behind, reach of an SRAM tap (um), and the stronger
# divider cells
export TOP_DIVIDER_TAPS     = 6
export TOP_TAP_BUFFER       = BUFx12f_ASAP7_75t_R
export TOP_TAP_REACH        = 60
export TOP_DIVIDER_CELL     = SDFHx4_ASAP7_75t_R
export TOP_DIVIDER_INVERTER = INVx4_ASAP7_75t_R

# Test clock: the buffer at the clk_test port that drives one buffer beside
# each root mux
export TOP_TEST_ROOT_BUFFER = BUFx16f_ASAP7_75t_R

# ============================================================================
# Routing
# ============================================================================
# Top signals route on M2 to M7, and on M7 alone over the lanes, whose
# abstracts block M1 to M6. The floorplan already reads the global
# router's layer reserves. The global route is judged before detailed
# routing: tracks over the router's reserve, setup at SS and hold at FF
# (ps).
export FASTROUTE_TCL         = $(PROJECT_DIR)/flow/top_fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/top_hold_cells.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/top_grt_gate.tcl
export ROUTE_GATE_OVERFLOW  ?= 0
export ROUTE_GATE_SETUP      = -20
export ROUTE_GATE_HOLD       = -5

# ============================================================================
# Final report and GDS
# ============================================================================
# LANE_GDS names the routed lane's GDS, which the merge takes in.
export PRE_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/top_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/top_final_report.tcl
export ADDITIONAL_GDS        = $(LANE_GDS)

# ============================================================================
# ECO on the routed top
# ============================================================================
# Cells tried at each root mux's clk_test input and for each SRAM's clock
# buffer. Hold margin of the shift repair (ps), which sign-off's own
# extraction read up to 6 ps lower than the flow's.
export ECO_TRIM_CELL_LIST = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R \
                            BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
# Cells tried ahead of clk_cfg's functional input, and the offset from the
# band's clk_core registers (ps) within which the routed tree is kept
export ECO_CFG_CELL_LIST  = $(ECO_TRIM_CELL_LIST)
export ECO_CFG_KEEP       = 12
# Latest clk_core lane pin at SS that a clk_cfg trim may leave (ps): the
# plan's 250 ps from the top's port, less 5 ps for the ECO's routing
export ECO_CFG_PIN_LIMIT  = 245
export ECO_SRAM_CELL_LIST = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R \
                            BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L \
                            BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_R BUFx5_ASAP7_75t_L \
                            BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L
# Clock gates tried for an SRAM whose buffer leaves its lead within this
# margin (ps) of the window's ends
export ECO_SRAM_GATE_MARGIN = 3
export ECO_SRAM_GATE_LIST   = ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R \
                              ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
export ECO_HOLD_MARGIN    = 10

# A root's lane clock pins that arrive this much (ps) before the latest
# root's at SS take whole pads ahead of the trim.
export ECO_TRIM_SS_PS     = 18
