# ----------------------------------------------------------------------------
# sync_flops.tcl : first stages of the synchronizers
# ----------------------------------------------------------------------------
# The first flop of each sync_bit (stage1_q) and of each reset_sync hold
# pair (hold1_q) catches the asynchronous input.
proc sync_first_stages {block} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]
        && ([string match *stage1_q* $name] || [string match *hold1_q* $name])} {
      lappend found $inst
    }
  }
  return $found
}
