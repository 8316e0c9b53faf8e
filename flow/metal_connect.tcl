# ----------------------------------------------------------------------------
# metal_connect.tcl : spares and ties reconnected from a change file
# ----------------------------------------------------------------------------
# Only the connections of spare gates, of the spare ties and of the pins that
# the change file moves are edited. Every instance keeps its master, place
# and orientation, which is checked before the database is written.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] metal_wires.tcl]
read_db $::env(METAL_BASE)/6_final.odb

set block [ord::get_db_block]
write_wire_shapes $block $::env(RESULTS_DIR)/6_metal_wires_start.txt

proc fail {message} {
  error "metal_connect: $message"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail "[$inst getName] has no signal pin $pin"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return "NULL"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_box {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        return [[$box getTechLayer] getName]
      }
    }
  }
  fail "[pin_name $iterm] has no pin shape"
}

# Spare gates and some nets are dont_touch: each edit frees its instance
# and nets for the moment and holds them again after it. The pins that
# leave or join each net are noted, so that the route stage can cut back
# or route it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict lappend ::pins_lost [$old getName] [list [pin_name $iterm] [pin_layer $iterm] {*}[pin_box $iterm]]
  }
  dict lappend ::pins_gained [$net getName] [pin_name $iterm]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# ============================================================================
# Change file
# ============================================================================
# A block starts with "spare NAME" or "tie NAME". Under a spare: "input PIN
# NET" and "output PIN NET"; under either: "move INSTANCE/PIN", which moves
# that pin to the block's output net. Text after # is a comment.
set blocks {}
set current ""
set file [open $::env(METAL_CHANGE)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {![llength $words]} {
    continue
  }
  set where "$::env(METAL_CHANGE):$number"
  switch -- [lindex $words 0] {
    spare - tie {
      if {[llength $words] != 2} {
        fail "$where: expected '[lindex $words 0] NAME'"
      }
      set current [lindex $words 1]
      if {[dict exists $blocks $current]} {
        fail "$where: $current is named twice"
      }
      dict set blocks $current [dict create kind [lindex $words 0] inputs {} output {} moves {}]
    }
    input - output {
      if {$current eq "" || [dict get $blocks $current kind] ne "spare" || [llength $words] != 3} {
        fail "$where: expected '[lindex $words 0] PIN NET' under a spare"
      }
      if {[lindex $words 0] eq "input"} {
        dict set blocks $current inputs [lindex $words 1] [lindex $words 2]
      } else {
        if {[dict get $blocks $current output] ne ""} {
          fail "$where: $current has one output"
        }
        dict set blocks $current output [lrange $words 1 2]
      }
    }
    move {
      if {$current eq "" || [llength $words] != 2 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst pin]} {
        fail "$where: expected 'move INSTANCE/PIN' under a spare or a tie"
      }
      dict set blocks $current moves [concat [dict get $blocks $current moves] [list [list $inst $pin]]]
    }
    default {
      fail "$where: unknown word [lindex $words 0]"
    }
  }
}
close $file
if {![dict size $blocks]} {
  fail "$::env(METAL_CHANGE) names no spare"
}

# ============================================================================
# Starting state
# ============================================================================
proc instance_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

set state_before [instance_state]
set touched {}
set pins_lost {}
set pins_gained {}
set report {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc net_or_new {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::report "new net $name"
  }
  return $net
}

# ============================================================================
# Spares
# ============================================================================
# A spare's output net is made first, so that one spare can feed another.
dict for {name entry} $blocks {
  set inst [find_inst $name]
  set kind [dict get $entry kind]
  if {$kind eq "spare" && ![regexp {^spare_g[0-9]+_[a-z0-9]+_[0-9]+$} $name]} {
    fail "$name is not a spare gate"
  }
  if {$kind eq "spare" && [regexp {^spare_g[0-9]+_tie(hi|lo)_} $name]} {
    fail "$name is a tie: name it with 'tie'"
  }
  if {$kind eq "tie" && ![regexp {^spare_g[0-9]+_tie(hi|lo)_[0-9]+$} $name]} {
    fail "$name is not a spare tie"
  }
  if {$kind eq "spare"} {
    if {[dict get $entry output] eq ""} {
      fail "spare $name has no output line"
    }
    lassign [dict get $entry output] pin net_name
    set iterm [find_iterm $inst $pin]
    if {![$iterm isOutputSignal]} {
      fail "$name/$pin is not an output"
    }
    if {[$iterm getNet] ne "NULL"} {
      fail "$name/$pin is connected already, to [[$iterm getNet] getName]"
    }
    set net [net_or_new $net_name]
    if {[net_driver $net] ne "NULL"} {
      fail "net $net_name has a driver already"
    }
    reconnect $iterm $net
    touch $net
    lappend report "$name/$pin drives $net_name"
  }
}

dict for {name entry} $blocks {
  set inst [find_inst $name]
  dict for {pin net_name} [dict get $entry inputs] {
    set iterm [find_iterm $inst $pin]
    if {[$iterm isOutputSignal]} {
      fail "$name/$pin is not an input"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no net $net_name for $name/$pin"
    }
    set old [$iterm getNet]
    if {$old eq "NULL" || ![regexp {^spare_g[0-9]+_(one|zero)$} [$old getName]]} {
      fail "$name/$pin is not on a spare tie net"
    }
    reconnect $iterm $net
    touch $old
    touch $net
    lappend report "$name/$pin from [$old getName] to $net_name"
  }
}

# ============================================================================
# Moved pins
# ============================================================================
dict for {name entry} $blocks {
  set inst [find_inst $name]
  if {[dict get $entry kind] eq "spare"} {
    set target [[find_iterm $inst [lindex [dict get $entry output] 0]] getNet]
  } else {
    set target "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set target [$iterm getNet]
      }
    }
    if {$target eq "NULL"} {
      fail "tie $name drives no net"
    }
  }
  foreach move [dict get $entry moves] {
    lassign $move inst_name pin
    set iterm [find_iterm [find_inst $inst_name] $pin]
    if {[$iterm isOutputSignal]} {
      fail "$inst_name/$pin is an output, and only inputs move"
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isSpecial]} {
      fail "$inst_name/$pin is on the supply net [$old getName]"
    }
    if {$old eq $target} {
      fail "$inst_name/$pin is on [$target getName] already"
    }
    touch $old
    reconnect $iterm $target
    touch $target
    lappend report "$inst_name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$target getName]"
  }
}

# ============================================================================
# Checks
# ============================================================================
set state_after [instance_state]
if {[dict size $state_after] != [dict size $state_before]} {
  fail "the instance count changed from [dict size $state_before] to [dict size $state_after]"
}
dict for {name state} $state_before {
  if {![dict exists $state_after $name] || [dict get $state_after $name] ne $state} {
    fail "instance $name changed"
  }
}

# A net without loads is left, since no cell may go: it is reported.
set loose {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[net_driver $net] eq "NULL"} {
    fail "net $name has no driver after the change"
  }
  if {$loads < 2} {
    lappend loose $name
  }
}

set out [open $::env(RESULTS_DIR)/6_metal_touched.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out

# Nets that only lose pins keep their wire, cut back from those pins by the
# route stage, since a tie net's wire reaches M4 across its group. Every
# other touched net is routed anew.
set reroute {}
set trim {}
foreach name [lsort [dict keys $touched]] {
  if {[dict exists $pins_gained $name]} {
    lappend reroute $name
  } else {
    lappend trim $name
  }
}
set out [open $::env(RESULTS_DIR)/6_metal_reroute.txt w]
puts $out [join $reroute \n]
close $out

set out [open $::env(RESULTS_DIR)/6_metal_trim.txt w]
foreach name $trim {
  set net [$block findNet $name]
  puts $out "net $name"
  foreach iterm [$net getITerms] {
    puts $out "keep [pin_name $iterm] [pin_layer $iterm] [pin_box $iterm]"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "keep [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach lost [dict get $pins_lost $name] {
    puts $out "drop $lost"
  }
}
close $out

set out [open $::env(REPORTS_DIR)/6_metal_connect.rpt w]
puts $out "change file: $::env(METAL_CHANGE)"
puts $out "spares and ties used: [dict size $blocks]"
foreach name [dict keys $blocks] {
  puts $out "  $name [[[find_inst $name] getMaster] getName]"
}
puts $out "edits:"
foreach line $report {
  puts $out "  $line"
}
# An existing net's old wire is routed anew, so any layer that it used
# will change where its new route differs.
puts $out "nets touched: [dict size $touched], with the layers of their old wires"
foreach name [lsort [dict keys $touched]] {
  set layers {}
  foreach shape [wire_shapes [$block findNet $name]] {
    lappend layers {*}[split [lindex [split $shape :] 0] +]
  }
  puts $out [format "  %-40s %s" $name [join [lsort -unique $layers] { }]]
}
puts $out "nets routed anew: [llength $reroute] [join $reroute { }]"
puts $out "nets cut back from the pins they lost: [llength $trim] [join $trim { }]"
puts $out "nets left without loads: [llength $loose] [join $loose { }]"
puts $out "instances: [dict size $state_after], none added, removed, moved or resized"
close $out

# The route stage rebuilds the database from DEF, which holds no
# dont_touch: the flags are listed here and set again there.
set out [open $::env(RESULTS_DIR)/6_metal_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "net [$net getName]"
  }
}
close $out
write_db $::env(RESULTS_DIR)/6_metal_1_connect.odb
