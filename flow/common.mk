# ----------------------------------------------------------------------------
# common.mk : flow settings shared by both levels
# ----------------------------------------------------------------------------

# ============================================================================
# Libraries and corners
# ============================================================================
# The first threshold gives the flops and the clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# ============================================================================
# Synthesis
# ============================================================================
export SDC_FILE = $(FLOW_SDC)


# ============================================================================
# Scan
# ============================================================================
# Chains end on no synchronizer first stage (sync_bit and reset_sync).
export SCAN_MAX_LENGTH = 600
export SCAN_BAND_ROWS  = 4
export SCAN_NO_END     = *stage1_q* *hold1_q*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# ============================================================================
# Placement
# ============================================================================
# The gate after global placement stops CI on a fault; the full flow
# records the faults in 3_3_place_gate.rpt and goes on.
export PLACE_GATE = record
