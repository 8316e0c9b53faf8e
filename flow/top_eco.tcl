# ----------------------------------------------------------------------------
# top_eco.tcl : test-clock trim and shift hold on the routed top
# ----------------------------------------------------------------------------
# The test-clock delays, the SRAM clock buffers and the shift repair are
# set at the tree step on estimated wires, and routing moves their
# arrivals by up to some tens of ps. On the routed database, with its
# extracted wires, delay cells at the root muxes' clk_test inputs bring
# the lane clock pins together in shift, the SRAM clock buffers are sized
# for their lead, hold in shift is repaired where it misses, and only the
# touched nets are routed again. The result is the input of the final
# report of its own flow variant.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_spef -corner slow $::env(ECO_BASE)/6_final.spef
read_spef -corner fast $::env(ECO_BASE)/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] top_clock_levels.tcl]
set block [ord::get_db_block]
set roots [root_muxes]
clock_levels_report $::env(REPORTS_DIR)/6_eco_before.rpt {slow fast} {} 1
set insts_before [lmap inst [$block getInsts] {$inst getName}]
set places_before {}
set masters_before {}
set nets_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      lappend nets [[$term getNet] getName]
    }
  }
  dict set nets_before [$inst getName] $nets
}

# ============================================================================
# Functional clk_cfg trim
# ============================================================================
# The cell that flow/top_eco_cfg.tcl chose in func goes ahead of the
# functional input of clk_cfg's root mux. In shift the mux passes clk_test,
# which this cell does not reach.
if {[info exists ::env(TOP_ECO_CFG_FUNC)] && $::env(TOP_ECO_CFG_FUNC) ne ""} {
  set choice [open $::env(REPORTS_DIR)/6_eco_cfg.rpt]
  set cfg_func_cell ""
  foreach line [split [read $choice] \n] {
    regexp {^choice (\S+) (\d) (\S+)} $line -> cfg_func_cell cfg_pads_off cfg_pad
  }
  close $choice
  if {$cfg_func_cell eq ""} {
    error "top_eco: no clk_cfg choice in $::env(REPORTS_DIR)/6_eco_cfg.rpt"
  }
  if {$cfg_pads_off} {
    unset_dont_touch $cfg_pad
    remove_buffers $cfg_pad
    puts "top_eco: root pad $cfg_pad taken out"
  }
  if {$cfg_func_cell ne "none"} {
    set cfg_mux [dict get $roots clk_cfg]
    unset_dont_touch [$cfg_mux getName]
    unset_dont_touch [get_nets [[[$cfg_mux findITerm B1] getNet] getName]]
    insert_buffer -load_pins [get_pins [$cfg_mux getName]/B1] -buffer_cell $cfg_func_cell \
      -buffer_name cfg_func_trim -net_name cfg_func_trim
    puts "top_eco: $cfg_func_cell ahead of clk_cfg's functional input"
  }
}

# ============================================================================
# Test-clock trim
# ============================================================================
# In shift the twelve lane clock pins must arrive within 20 ps at SS and at
# FF. A delay cell ahead of a root mux's clk_test input moves that root's
# pins by its own delay, which grows from FF to SS by about 1.9 times,
# while a root's wires grow less, so no choice suits both corners exactly.
# Each cell of the list is tried at each root on the extracted wires, and
# the choices that leave the wider of the two spreads narrowest are kept.
# Keeping SS within 18 ps and narrowing FF alone left FF at 21.7 ps, and
# the shift hold repair that followed put 170 ps of delay on a scan input
# whose functional bound it then missed.
proc lane_pins_of {name} {
  if {$name eq "clk_tx"} {
    return [lmap lane {0 1 2 3} {string cat u_lane $lane /clk_tx}]
  }
  if {$name eq "clk_core"} {
    return [lmap lane {0 1 2 3} {string cat u_lane $lane /clk_core}]
  }
  return [list "u_lane[string index $name end]/clk_rx"]
}

proc pin_arrivals {name} {
  lmap pin [lane_pins_of $name] {
    list [clock_arrival [get_pins $pin] slow] [clock_arrival [get_pins $pin] fast]
  }
}

# The mux and its test-clock net are held since the tree step, and are
# freed for the trials: a held mux keeps a trial buffer in place when it
# is taken out.
proc add_delay {mux cell} {
  set name [regsub -all {[^A-Za-z0-9]+} [$mux getName] _]
  unset_dont_touch [$mux getName]
  unset_dont_touch [get_nets [[[$mux findITerm A1] getNet] getName]]
  insert_buffer -load_pins [get_pins [$mux getName]/A1] -buffer_cell $cell \
    -buffer_name ${name}_test_trim -net_name ${name}_test_trim
}

proc drop_delay {buffer} {
  remove_buffers [get_full_name $buffer]
}

set trimmed {clk_tx clk_rx0 clk_rx1 clk_rx2 clk_rx3}

# The tree step pads each mux input on estimated wires, which put the
# long test-clock branches to the east up to 150 ps late at SS. Whole
# pads first bring each root's pins to the latest root's at SS, on the
# extracted wires.
proc pin_level {name corner} {
  set values [lmap pin [lane_pins_of $name] {clock_arrival [get_pins $pin] $corner}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set latest [tcl::mathfunc::max {*}[lmap name [concat clk_core $trimmed] {pin_level $name slow}]]
set pads {}
set steps {}
set pad_buffers {}
foreach name $trimmed {
  set mux   [dict get $roots $name]
  set early [expr {$latest - [pin_level $name slow]}]
  set before [lmap corner {slow fast} {pin_level $name $corner}]
  set buffer [add_delay $mux $::env(CTS_PAD_BUFFER)]
  set step [lmap corner {slow fast} old $before {expr {[pin_level $name $corner] - $old}}]
  drop_delay $buffer
  dict set steps $name $step
  set count 0
  if {$early > $::env(ECO_TRIM_SS_PS)} {
    set count [expr {int(floor($early / [lindex $step 0]))}]
  }
  dict set pads $name $count
  for {set index 0} {$index < $count} {incr index} {
    lappend pad_buffers [add_delay $mux $::env(CTS_PAD_BUFFER)]
  }
}

set trials [dict create clk_core [dict create none [pin_arrivals clk_core]]]
foreach name $trimmed {
  set mux [dict get $roots $name]
  dict set trials $name none [pin_arrivals $name]
  # Release 1.2 adds cells whose delay grows less from FF to SS.
  set trim_cells $::env(ECO_TRIM_CELL_LIST)
  if {[info exists ::env(ECO_TRIM_EXTRA_CELLS)]} {
    lappend trim_cells {*}$::env(ECO_TRIM_EXTRA_CELLS)
  }
  foreach cell $trim_cells {
    set buffer [add_delay $mux $cell]
    dict set trials $name $cell [pin_arrivals $name]
    drop_delay $buffer
  }
}

# A root may also take one pad more or less than at SS, which the pad's
# own step at each corner stands for. Each root in turn takes its best
# choice, until none changes.
proc shifted {trials steps name choice} {
  lassign $choice extra cell
  lmap pin [dict get $trials $name $cell] {
    lmap value $pin step [dict get $steps $name] {expr {$value + $extra * $step}}
  }
}

proc choice_spreads {choices trials steps} {
  set result {}
  foreach corner {0 1} {
    set values [lmap pin [dict get $trials clk_core none] {lindex $pin $corner}]
    dict for {name choice} $choices {
      foreach pin [shifted $trials $steps $name $choice] {
        lappend values [lindex $pin $corner]
      }
    }
    set sorted [lsort -real $values]
    lappend result [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  }
  return $result
}

proc choice_score {spreads} {
  list [tcl::mathfunc::max {*}$spreads] [tcl::mathop::+ {*}$spreads]
}

set choices [dict create]
foreach name $trimmed {
  dict set choices $name [list 0 none]
}
for {set pass 0} {$pass < 6} {incr pass} {
  set changed 0
  foreach name $trimmed {
    set best [list [choice_score [choice_spreads $choices $trials $steps]] [dict get $choices $name]]
    foreach extra {-1 0 1} {
      if {[dict get $pads $name] + $extra < 0} {
        continue
      }
      foreach cell [dict keys [dict get $trials $name]] {
        set trial [dict replace $choices $name [list $extra $cell]]
        set score [choice_score [choice_spreads $trial $trials $steps]]
        if {[lindex $score 0] < [lindex $best 0 0] - 0.05 ||
            ([lindex $score 0] < [lindex $best 0 0] + 0.05 && [lindex $score 1] < [lindex $best 0 1] - 0.05)} {
          set best [list $score [list $extra $cell]]
        }
      }
    }
    if {[lindex $best 1] ne [dict get $choices $name]} {
      dict set choices $name [lindex $best 1]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
set chosen {}
dict for {name choice} $choices {
  dict set pads $name [expr {[dict get $pads $name] + [lindex $choice 0]}]
  dict set chosen $name [lindex $choice 1]
}

# clk_cfg has no lane pin. Its registers' mean is brought to the mean of
# the band's clk_core registers in the same way, whole pads at SS first.
set core_band [dict get [sink_kinds [dict get [tree_of [dict get $roots clk_core]] sinks]] registers]
set divider [lindex [input_registers [dict get $roots clk_cfg] ""] 0]
set core_band [lsearch -all -inline -not -exact $core_band $divider]
set cfg_band [dict get [sink_kinds [dict get [tree_of [dict get $roots clk_cfg]] sinks]] registers]

proc band_offsets {cfg_band core_band} {
  lmap corner {slow fast} {
    set cfg  [lmap pin $cfg_band {clock_arrival [get_pins $pin] $corner}]
    set core [lmap pin $core_band {clock_arrival [get_pins $pin] $corner}]
    expr {[tcl::mathop::+ {*}$cfg] / [llength $cfg] - [tcl::mathop::+ {*}$core] / [llength $core]}
  }
}

proc offset_score {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

set cfg_mux [dict get $roots clk_cfg]
set before [band_offsets $cfg_band $core_band]
set buffer [add_delay $cfg_mux $::env(CTS_PAD_BUFFER)]
set cfg_step [lmap value [band_offsets $cfg_band $core_band] old $before {expr {$value - $old}}]
drop_delay $buffer
set cfg_pads [expr {max(0, int(floor(-[lindex $before 0] / [lindex $cfg_step 0])))}]
set cfg_buffers {}
for {set index 0} {$index < $cfg_pads} {incr index} {
  lappend cfg_buffers [add_delay $cfg_mux $::env(CTS_PAD_BUFFER)]
}
set base [band_offsets $cfg_band $core_band]
set cfg_best ""
foreach cell [concat none $::env(ECO_TRIM_CELL_LIST)] {
  if {$cell ne "none"} {
    set buffer [add_delay $cfg_mux $cell]
  }
  set offsets [band_offsets $cfg_band $core_band]
  if {$cell ne "none"} {
    drop_delay $buffer
  }
  foreach extra {-1 0 1} {
    if {$cfg_pads + $extra < 0} {
      continue
    }
    set shifted [lmap offset $offsets step $cfg_step {expr {$offset + $extra * $step}}]
    if {$cfg_best eq "" || [offset_score $shifted] < [lindex $cfg_best 0] - 0.05} {
      set cfg_best [list [offset_score $shifted] $extra $cell $shifted]
    }
  }
}
foreach buffer [lreverse $cfg_buffers] {
  drop_delay $buffer
}
dict set pads clk_cfg [expr {$cfg_pads + [lindex $cfg_best 1]}]
dict set chosen clk_cfg [lindex $cfg_best 2]


set trims [open $::env(REPORTS_DIR)/6_eco_trim.rpt w]
puts $trims [format "%-8s %4s %-22s %10s %10s" root pads cell ss_ps ff_ps]
foreach name $trimmed {
  foreach pin [lane_pins_of $name] arrival [shifted $trials $steps $name [dict get $choices $name]] {
    puts $trims [format "%-8s %4d %-22s %10.1f %10.1f  %s" $name [dict get $pads $name] [dict get $chosen $name] {*}$arrival $pin]
  }
}
foreach pin [lane_pins_of clk_core] arrival [dict get $trials clk_core none] {
  puts $trims [format "%-8s %4d %-22s %10.1f %10.1f  %s" clk_core 0 none {*}$arrival $pin]
}
puts $trims [format "%-8s %4d %-22s %10.1f %10.1f  clk_cfg band mean from clk_core band mean, before %.1f and %.1f" \
  clk_cfg [dict get $pads clk_cfg] [dict get $chosen clk_cfg] {*}[lindex $cfg_best 3] {*}$before]
puts $trims [format "spread with whole pads at SS %.1f ps at SS, %.1f ps at FF; after the trim %.1f ps at SS, %.1f ps at FF" \
  {*}[choice_spreads [dict map {name choice} $choices {list 0 none}] $trials $steps] \
  {*}[choice_spreads $choices $trials $steps]]
close $trims

# ============================================================================
# SRAM clock lead
# ============================================================================
# Each SRAM's clock pin must lead the mean of its input registers by 30 to
# 60 ps at SS and at FF, and routing moved the leads by up to 10 ps from
# the tree step's estimates. The buffer that drives the pin is sized on
# the extracted wires to the cell whose leads keep the widest margin to
# both ends of the window.
proc sram_leads {pin registers} {
  lmap corner {slow fast} {
    set arrivals [lmap register $registers {clock_arrival [get_pins $register] $corner}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [clock_arrival [get_pins $pin] $corner]}
  }
}

proc lead_margin {leads} {
  tcl::mathfunc::min {*}[lmap lead $leads {expr {min($lead - 30.0, 60.0 - $lead)}}]
}

set resized {}
set leads [open $::env(REPORTS_DIR)/6_eco_sram.rpt w]
puts $leads [format "%-40s %-22s %8s %8s  %-22s %8s %8s" pin before ss_ps ff_ps after ss_ps ff_ps]
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

dict for {pin registers} [sram_registers] {
  set net [[sink_term $pin] getNet]
  set driver [net_driver $net]
  # Behind its clock gate, the SRAM's buffer is the one that drives the gate.
  set gate ""
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    set gate $driver
    set net [[$driver findITerm CLK] getNet]
    set driver [net_driver $net]
  }
  if {$driver eq "" || [llength [$net getITerms]] != 2} {
    error "top_eco: $pin has no buffer of its own"
  }
  set original [[$driver getMaster] getName]
  set before [sram_leads $pin $registers]
  set best [list [lead_margin $before] $original $before]
  unset_dont_touch [$driver getName]
  # Behind a clock gate the buffer drives the gate alone, so delay cells
  # serve there too, from release 1.2 on.
  set cells $::env(ECO_SRAM_CELL_LIST)
  if {$gate ne "" && [info exists ::env(ECO_SRAM_DELAY_CELLS)]} {
    lappend cells {*}$::env(ECO_SRAM_DELAY_CELLS)
  }
  foreach cell $cells {
    if {$cell eq $original} {
      continue
    }
    replace_cell [$driver getName] $cell
    set trial [sram_leads $pin $registers]
    puts [format "top_eco: %s behind %s leads %.1f ps at SS and %.1f ps at FF" $pin $cell {*}$trial]
    if {[lead_margin $trial] > [lindex $best 0] + 0.5} {
      set best [list [lead_margin $trial] $cell $trial]
    }
  }
  replace_cell [$driver getName] $original
  if {[lindex $best 1] ne $original} {
    dict set resized [$driver getName] [lindex $best 1]
  }
  puts $leads [format "%-40s %-22s %8.1f %8.1f  %-22s %8.1f %8.1f" $pin $original {*}$before [lindex $best 1] {*}[lindex $best 2]]

  # The gate's own delay moves the lead by more at SS than at FF, so where
  # no buffer brings both corners inside, the gate's size is tried too.
  if {$gate ne "" && [lindex $best 0] < $::env(ECO_SRAM_GATE_MARGIN)} {
    replace_cell [$driver getName] [lindex $best 1]
    set gate_original [[$gate getMaster] getName]
    set gate_best [list [lindex $best 0] $gate_original [lindex $best 2]]
    foreach cell $::env(ECO_SRAM_GATE_LIST) {
      if {$cell eq $gate_original} {
        continue
      }
      replace_cell [$gate getName] $cell
      set trial [sram_leads $pin $registers]
      puts [format "top_eco: %s behind gate %s leads %.1f ps at SS and %.1f ps at FF" $pin $cell {*}$trial]
      if {[lead_margin $trial] > [lindex $gate_best 0] + 0.5} {
        set gate_best [list [lead_margin $trial] $cell $trial]
      }
    }
    replace_cell [$gate getName] $gate_original
    if {[lindex $gate_best 1] ne $gate_original} {
      dict set resized [$gate getName] [lindex $gate_best 1]
    }
    puts $leads [format "%-40s %-22s %8.1f %8.1f  %-22s %8.1f %8.1f" "$pin gate" $gate_original {*}[lindex $best 2] \
      [lindex $gate_best 1] {*}[lindex $gate_best 2]]
    replace_cell [$driver getName] $original
  }
}
close $leads

# Cells are chosen by trial on the extracted wires, then put in once the
# incremental global route has started, so that it sees them as changes.
foreach buffer [lreverse $pad_buffers] {
  drop_delay $buffer
}
remove_fillers
global_route -start_incremental
dict for {name cell} $resized {
  replace_cell $name $cell
  set_dont_touch $name
}
foreach name [concat $trimmed clk_cfg] {
  set cells [lrepeat [dict get $pads $name] $::env(CTS_PAD_BUFFER)]
  if {[dict get $chosen $name] ne "none"} {
    lappend cells [dict get $chosen $name]
  }
  foreach cell $cells {
    set buffer [add_delay [dict get $roots $name] $cell]
    set_dont_touch [get_full_name $buffer]
    foreach term [[$block findInst [get_full_name $buffer]] getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        set_dont_touch [get_nets [[$term getNet] getName]]
      }
    }
  }
  set_dont_touch [[dict get $roots $name] getName]
}

# ============================================================================
# Setup in shift
# ============================================================================
# From release 1.3 on (TOP_ECO_SHIFT_SETUP), setup misses in shift are
# repaired here, in shift alone. The flow repairs with both corners loaded,
# where clk_cfg takes the slow corner's latency at FF too, and pads the D
# inputs of AXI registers for hold that sign-off does not see. Those inputs
# share the reset path from rst_n and cfg_rst_n, which shift bounds by one
# clk_core period, and in one layout 35 of them missed it. Setup repair may
# take such pads out again; hold in shift is repaired after it, and
# sign-off times hold in func.
if {[info exists ::env(TOP_ECO_SHIFT_SETUP)] && $::env(TOP_ECO_SHIFT_SETUP)} {
  repair_timing -setup -setup_margin $::env(TOP_ECO_SHIFT_SETUP_MARGIN) -sequence unbuffer,size \
    -skip_last_gasp -verbose
}

# ============================================================================
# Hold in shift
# ============================================================================
source [file join [file dirname [info script]] top_hold_cells.tcl]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose

# ============================================================================
# Placement and routing of the changes
# ============================================================================
detailed_placement
set touched {}
# New and resized cells have their nets routed again, and from release 1.2
# on, cells that the legalizer moved too.
set reroute_moved [expr {[info exists ::env(TOP_ECO_REROUTE_MOVED)] && $::env(TOP_ECO_REROUTE_MOVED)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {$reroute_moved && [dict exists $places_before $name]
                   && [dict get $places_before $name] ne [$inst getLocation]}]
  set sized [expr {[dict exists $masters_before $name]
                   && [dict get $masters_before $name] ne [[$inst getMaster] getName]}]
  if {[dict exists $places_before $name] && ![dict exists $resized $name] && !$moved && !$sized} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The nets that a removed cell joined keep their old wires, which end at
# its pins, so they are routed again too.
dict for {name nets} $nets_before {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched $net_name $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "top_eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

clock_levels_report $::env(REPORTS_DIR)/6_eco_after.rpt {slow fast} {} 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
