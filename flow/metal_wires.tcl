# ----------------------------------------------------------------------------
# metal_wires.tcl : shapes of each signal net's wire, by layer
# ----------------------------------------------------------------------------
# One line a net: its name, then layer:x0,y0,x1,y1 for each wire and via
# shape, sorted. A via's layers are its cut and both metals, joined by +.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "metal_wires: [$net getName] has a via that is not the technology's"
      }
      set layer [join [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]] +]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes "$layer:[$shape xMin],[$shape yMin],[$shape xMax],[$shape yMax]"
  }
  return [lsort $shapes]
}

proc write_wire_shapes {block path} {
  set out [open $path w]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $out "[$net getName] [join [wire_shapes $net] { }]"
    }
  }
  close $out
}

proc read_wire_shapes {path} {
  set shapes {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    dict set shapes [lindex $words 0] [lrange $words 1 end]
  }
  close $file
  return $shapes
}
