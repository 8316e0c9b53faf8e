# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------
set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# Libraries
read_liberty {*}$::env(SYNTH_LIBS)
if {[info exists ::env(SYNTH_MACRO_LIBS)] && $::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(NUM_CORES)

# Register rules
# Registers keep the polarity and the names of the RTL, and equal or constant
# ones stay, so that the sign-off register checks and eqcheck can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hierarchy kept for per-unit counts only; logic is optimized across it
set_keep_hierarchy -all -across

# Design
read_rtl -top $top {*}$::env(SYNTH_RTL)
# The SDC may source helpers from one folder besides its own
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Results
report_results             > $out_dir/results.txt
report_estimate            > $out_dir/estimate.txt
report_cell_usage          > $out_dir/cell_usage.txt
write_register_record      $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
