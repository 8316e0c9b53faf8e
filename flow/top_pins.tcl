# ----------------------------------------------------------------------------
# top_pins.tcl : top pins by edge and lane
# ----------------------------------------------------------------------------
# Each lane's RX pins lie on the west edge beside it and its TX data on the
# east edge beside it, so lane order runs north to south on both edges.
# clk_tx and tx_rst_n enter the east edge at the band, and all other pins
# the north edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if {$names eq ""} {
    error "top_pins: no port matches {$patterns}"
  }
  return $names
}

proc span {low high} {
  format "%.3f-%.3f" $low $high
}

set edged {}
foreach index {0 1 2 3} {
  set box [[$block findInst u_lane$index] getBBox]
  set low  [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  set west [port_names [list clk_rx$index rx${index}_rst_n rx${index}_data*]]
  set east [port_names [list tx${index}_data*]]
  set_io_pin_constraint -region left:[span $low $high]  -pin_names $west
  set_io_pin_constraint -region right:[span $low $high] -pin_names $east
  lappend edged {*}$west {*}$east
  dict set lane_edge $index [list $low $high]
}

set band [list [lindex [dict get $lane_edge 2] 1] [lindex [dict get $lane_edge 1] 0]]
set tx_band [port_names {clk_tx tx_rst_n}]
set_io_pin_constraint -region right:[span {*}$band] -pin_names $tx_band
lappend edged {*}$tx_band

set north {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name ni $edged} {
    lappend north $name
  }
}
set_io_pin_constraint -region top:* -pin_names $north

# A later release keeps a released level's pins: they are placed here, and
# the pin placer leaves them where they are.
if {[info exists ::env(TOP_PIN_PLACES)] && $::env(TOP_PIN_PLACES) ne ""} {
  source $::env(TOP_PIN_PLACES)
}
