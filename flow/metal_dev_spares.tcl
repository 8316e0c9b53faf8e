# ----------------------------------------------------------------------------
# metal_dev_spares.tcl : spare groups in a copy of a routed level
# ----------------------------------------------------------------------------
# A routed level without spares gets a few spare groups, named as the
# release's spares are, so that the metal-only stages can be tried on it.
# The fill is taken out and put back, and the new cells are legalized with
# every other cell locked. The result stands in for a release's routed
# database and is never a release.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_DEV_BASE)/6_final.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set kinds {
  inv1  INVx1_ASAP7_75t_R   {A}     Y  zero
  inv1  INVx1_ASAP7_75t_R   {A}     Y  zero
  buf2  BUFx2_ASAP7_75t_R   {A}     Y  zero
  nand2 NAND2x1_ASAP7_75t_R {A B}   Y  one
  nor2  NOR2x1_ASAP7_75t_R  {A B}   Y  zero
  aoi21 AOI21x1_ASAP7_75t_R {A1 A2 B} Y zero
}

set status_before {}
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Groups, one a point in um
set spares {}
set group 0
foreach {x y} $::env(METAL_DEV_POINTS) {
  set tag [format g%02d $group]
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set one  [odb::dbNet_create $block spare_${tag}_one]
  set zero [odb::dbNet_create $block spare_${tag}_zero]
  foreach {name master pin} [list spare_${tag}_tiehi_0 TIEHIx1_ASAP7_75t_R H spare_${tag}_tielo_0 TIELOx1_ASAP7_75t_R L] {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm $pin] connect [expr {$pin eq "H" ? $one : $zero}]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  set counts {}
  foreach {kind master inputs output tie} $kinds {
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set name spare_${tag}_${kind}_$index
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach input $inputs {
      [$inst findITerm $input] connect [expr {$tie eq "one" ? $one : $zero}]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend spares $name
  }
  incr group
}

foreach inst [$block getInsts] {
  if {[dict exists $status_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
}
global_connect

foreach name $spares {
  set_dont_touch [get_cells $name]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_spares_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
puts "metal_dev_spares: [llength $spares] spares in [expr {$group}] groups"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
