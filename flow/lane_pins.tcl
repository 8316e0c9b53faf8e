# ----------------------------------------------------------------------------
# lane_pins.tcl : lane pins by edge
# ----------------------------------------------------------------------------
# RX pins face the RX PHY on the west and TX pins the TX PHY on the east.
# Every band-side pin, the core clock and the test pins lie on the south
# edge, grouped at its middle, so that they face the band in lanes 0 and 1
# and, mirrored, in lanes 2 and 3.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if {$names eq ""} {
    error "lane_pins: no port matches {$patterns}"
  }
  return $names
}

set west  [port_names {clk_rx rx_rst_n rx_data*}]
set east  [port_names {clk_tx tx_rst_n tx_data*}]
set south [port_names {ctl_* sts_* dsk_wr_* dsk_rd_* tx_start clk_core test_mode scan_en scan_in* scan_out*}]

set placed [llength [concat $west $east $south]]
set ports  [llength [all_inputs]]
incr ports [llength [all_outputs]]
if {$placed != $ports} {
  error "lane_pins: $placed of $ports ports have an edge"
}

# South group: four M5 tracks a pin, centred on the edge
set die    [[ord::get_db_block] getDieArea]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set span   [expr {[llength $south] * $::env(SOUTH_PIN_PITCH)}]
set left   [expr {($width - $span) / 2.0}]
set right  [expr {($width + $span) / 2.0}]

set_io_pin_constraint -region left:*  -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $left $right] -pin_names $south

# A later release keeps a released level's pins: they are placed here, and
# the pin placer leaves them where they are.
if {[info exists ::env(LANE_PIN_PLACES)] && $::env(LANE_PIN_PLACES) ne ""} {
  source $::env(LANE_PIN_PLACES)
}
