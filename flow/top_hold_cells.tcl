# ----------------------------------------------------------------------------
# top_hold_cells.tcl : delay cells for the top's hold repair
# ----------------------------------------------------------------------------
# The platform bars every *xp* cell, the kit's delay cells among them.
# Hold repair at the top buffers about a thousand scan segments, and a
# delay cell gives each its delay in less area than a buffer, so the
# delay cells are freed for the repairs of the tree and global-route steps.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
if {![llength $delay_cells]} {
  error "top_hold_cells: no delay cell in the libraries"
}
unset_dont_use $delay_cells
puts "top_hold_cells: [llength $delay_cells] delay cells free for hold repair"

# Hold repair pads ends that already meet the margin, by hundreds of
# buffers at the top. Ends that meet it keep what they have.
proc ::repair_timing_helper {args} {
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -hold_missed_only {*}$args -verbose
}
