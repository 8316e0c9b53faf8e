# ----------------------------------------------------------------------------
# top_final_report.tcl : timing and clock levels of the routed top
# ----------------------------------------------------------------------------
# The stock report reads the extracted parasitics once for all corners,
# which leaves hold at FF a few ps off. Each corner reads them again here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report_stage 6_final
source [file join [file dirname [info script]] stage_report.tcl]

source [file join [file dirname [info script]] top_clock_levels.tcl]
clock_levels_report $::env(REPORTS_DIR)/6_final_levels.rpt {slow fast} [sram_registers]
