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

# From release 1.3 on (SYNC_SLVT), the first stage of every synchronizer
# is an SLVT flop. At SS and 100 C the RVT flop resolves with a time
# constant of about 22 ps, which left synchronizers into clk_core with a
# mean time between failures of a few years (runs/mtbf_01.rst); the SLVT
# flop resolves in about 10 ps.
source [file join [file dirname [info script]] sync_flops.tcl]
set sync_names {}
if {[info exists ::env(SYNC_SLVT)] && $::env(SYNC_SLVT)} {
  foreach inst [sync_first_stages $block] {
    dict set sync_names [$inst getName] 1
  }
}

set swapped 0
set sync_swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master_name -> suffix]} {
    continue
  }
  if {[dict exists $sync_names [$inst getName]]} {
    regsub {_[A-Z]+$} $suffix _SL suffix
    incr sync_swapped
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

puts "scan_swap: $swapped flops replaced by scan flops, $sync_swapped synchronizer first stages among them as SLVT"
if {[dict size $sync_names] != $sync_swapped} {
  error "scan_swap: [dict size $sync_names] synchronizer first stages, but $sync_swapped swapped to SLVT"
}
