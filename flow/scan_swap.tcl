# ----------------------------------------------------------------------------
# scan_swap.tcl : replace plain flops by their scan twins
# ----------------------------------------------------------------------------
# DFFHQN and SDFH share D, CLK and QN, so each flop is rebuilt under its own
# name with the scan enable on SE. SI stays open until the chains are
# stitched after the first global placement. Flops with an asynchronous
# control have no scan twin and stay as they are.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master_name -> suffix]} {
    continue
  }
  set twin [$db findMaster SDFH$suffix]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
