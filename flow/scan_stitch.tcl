# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and location
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Ports and limits
# ============================================================================
# Chains take the scan ports that the RTL leaves open: an input that drives
# nothing and an output tied low. At the top, the other scan ports already
# run to the lanes' own chains.
proc drives_nothing {bterm} {
  set net [$bterm getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

proc driven_by_block {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set scan_inputs  {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] && [drives_nothing $bterm]} {
    dict set scan_inputs $index $bterm
  }
}
foreach index [lsort -integer [dict keys $scan_inputs]] {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL" || [driven_by_block $bterm]} {
    error "scan_stitch: scan_in\[$index\] is free but scan_out\[$index\] is not"
  }
  dict set scan_outputs $index $bterm
}
set chain_count [dict size $scan_inputs]
if {$chain_count == 0} {
  error "scan_stitch: no free scan ports"
}
set max_length $::env(SCAN_MAX_LENGTH)
set band       [expr {$::env(SCAN_BAND_ROWS) * 0.27}]

# ============================================================================
# Scan flops by clock domain
# ============================================================================
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [sta::find_pin "[$inst getName]/CLK"]
  set clocks {}
  foreach clock [get_property $clock_pin clocks] {
    set clock_name [get_name $clock]
    if {$clock_name ne "clk_test"} {
      lappend clocks $clock_name
    }
  }
  if {[llength $clocks] != 1} {
    error "scan_stitch: [$inst getName] is clocked by {$clocks}, not by one domain"
  }
  dict lappend domains [lindex $clocks 0] $inst
}

# ============================================================================
# Chains per domain
# ============================================================================
# Each domain gets the chains its length limit needs, and the rest go one at
# a time to the domain with the longest chains.
set plan {}
set needed 0
foreach domain [lsort [dict keys $domains]] {
  set flops [llength [dict get $domains $domain]]
  set chains [expr {($flops + $max_length - 1) / $max_length}]
  dict set plan $domain $chains
  incr needed $chains
}
if {$needed > $chain_count} {
  error "scan_stitch: the domains need $needed chains of at most $max_length flops, the ports give $chain_count"
}
for {set spare [expr {$chain_count - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {domain chains} $plan {
    set length [expr {double([llength [dict get $domains $domain]]) / $chains}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr plan $longest
}

# ============================================================================
# Order by location
# ============================================================================
# Each domain is cut into upright strips of equal flop count, one a chain,
# and each strip is walked in bands of rows, turning at every band.
proc flop_center {inst dbu} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc band_order {insts band dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [flop_center $inst $dbu] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc ends_on_first_stage {inst} {
  foreach pattern $::env(SCAN_NO_END) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set chains {}
dict for {domain count} $plan {
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lappend keyed [list [lindex [flop_center $inst $dbu] 0] $inst]
  }
  set by_x {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend by_x [lindex $item 1]
  }
  set total [llength $by_x]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set order [band_order [lrange $by_x $first $last] $band $dbu]

    # A chain may not end on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [ends_on_first_stage [lindex $order $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan_stitch: chain of $domain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    lappend chains [list $domain $order]
  }
}

# ============================================================================
# Stitch
# ============================================================================
proc output_net {inst pin block} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie cell and any buffer behind it
# lose their last load here and are removed.
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set loaded 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tflops\tfirst\tlast"
foreach chain $chains index [lsort -integer [dict keys $scan_inputs]] {
  lassign $chain domain order
  set previous [[dict get $scan_inputs $index] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN $block]
  }

  set out_net [[dict get $scan_outputs $index] getNet]
  remove_driver $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $order end]
  set location [$last getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED

  puts $report "$index\t$domain\t[llength $order]\t[[lindex $order 0] getName]\t[$last getName]"
  puts "scan_stitch: chain $index on $domain, [llength $order] flops"
}
close $report

# The grid's global connections were made before the scan-out buffers
global_connect
