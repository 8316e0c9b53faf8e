# ----------------------------------------------------------------------------
# port_buffers.tcl : restore input buffers lost in placement
# ----------------------------------------------------------------------------
# Timing-driven global placement can take out a buffer that buffer_ports
# put behind an input, which leaves logic on the port's net. Such a port
# gets a buffer in front of that logic again. Clock ports and ports under
# case analysis are left as the flow leaves them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set restored 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT" || $name in $clock_ports} {
    continue
  }
  if {[sta::pin_case_logic_value [sta::find_pin $name]] ne "X"} {
    continue
  }
  set loads {}
  set buffered 0
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      set buffered 1
    } else {
      lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  if {![llength $loads]} {
    continue
  }
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name port_${label} -net_name port_${label}
  incr restored
  puts "port_buffers: $name, [llength $loads] loads behind a new buffer, [expr {$buffered ? {beside} : {with no}}] other buffer"
}
puts "port_buffers: $restored inputs given a buffer"
