# ----------------------------------------------------------------------------
# clock_latency.tcl : register clock latencies of a routed block
# ----------------------------------------------------------------------------
foreach lef $::env(LATENCY_LEFS) {
  read_lef $lef
}
foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
read_def $::env(LATENCY_DEF)
read_spef $::env(LATENCY_SPEF)

# Port budgets in the SDC count from the tree once it is built.
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]

# One line a register: early and late arrival of its active edge at the
# clock pin, from the clock's edge at the block's pin.
set out [open $::env(LATENCY_OUT) w]
puts $out "corner\tclock\tpin\tearly_ps\tlate_ps"
set count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -edge_triggered -${edge}_clock $clock -clock_pins] {
      set early [get_property $pin arrival_min_$edge]
      set late  [get_property $pin arrival_max_$edge]
      puts $out [format "%s\t%s\t%s\t%.2f\t%.2f" $::env(LATENCY_CORNER) $name [get_full_name $pin] $early $late]
      incr count
    }
  }
}
puts $out "end\t$count"
close $out
