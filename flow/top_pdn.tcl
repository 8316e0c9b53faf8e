# ----------------------------------------------------------------------------
# top_pdn.tcl : top power grid, M7 landing on the lanes, M8 and M9 mesh
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Rails on M1 and M2 and the M5 and M6 straps serve the strips, channels and
# band, and stop at the macros' halos. The M8 and M9 mesh spans the die and
# carries the supply pins at the bump layer. It is dense because the
# kit's M8 and M9 are thin: at a 21.6 um pitch the drop from the bumps
# reached 3.6% of the supply at the SRAMs.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.320 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid top -layer M8 -width 1.800 -spacing 1.200 -pitch 6.000 -offset 1.000
add_pdn_stripe -grid top -layer M9 -width 1.800 -spacing 1.200 -pitch 6.000 -offset 1.000
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches keep the vias to the deck's spacing between M6 and M7 and
# between M8 and M9.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Lanes
# ============================================================================
# M7 straps over each lane land on its M6 supply pins.
define_pdn_grid -name lanes -macro -cells lttpr_lane -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.320 -pitch 5.400 -offset 1.000
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# ============================================================================
# Deskew SRAMs
# ============================================================================
# The SRAM rails run on M4 across the macro. Upright M5 straps pick them up
# and join the band's M6 straps. The halo ends at the rows in the gaps
# above and below each SRAM, whose rails must reach them.
define_pdn_grid -name srams -macro -cells fakeram_32x46 -voltage_domains CORE \
  -halo [list $::env(SRAM_HALO) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.300
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
