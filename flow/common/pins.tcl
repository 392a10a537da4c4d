# Places ports in the given order along one edge, from the low end of the range
# (west or south) to the high end, spread evenly over the tracks of the layer
# that no supply wire of that layer takes.
proc place_edge_pins {ports side layer from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set slots [free_tracks $side $layer $from $to]
  if {[llength $slots] < $count} {
    error "$count pins do not fit on $layer between $from and $to um ([llength $slots] tracks)"
  }

  set die [[block] getDieArea]
  set step [expr {double([llength $slots] - 1) / max($count - 1, 1)}]
  set offset [expr {$count == 1 ? [llength $slots] / 2 : 0}]
  for {set i 0} {$i < $count} {incr i} {
    set position [microns [lindex $slots [expr {$offset + round($i * $step)}]]]
    switch $side {
      south {set location [list $position [microns [$die yMin]]]}
      north {set location [list $position [microns [$die yMax]]]}
      west  {set location [list [microns [$die xMin]] $position]}
      east  {set location [list [microns [$die xMax]] $position]}
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
  }
}

# Track positions (in database units) of a layer between two points of an edge,
# less those within two pitches of a supply wire on the same layer
proc free_tracks {side layer from to} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[block] findTrackGrid $tech_layer]
  set vertical [expr {$side eq "south" || $side eq "north"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {2 * [$tech_layer getPitch]}]

  set taken {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} {
          continue
        }
        if {$vertical} {
          lappend taken [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend taken [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  set low [dbu $from]
  set high [dbu $to]
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set blocked 0
    foreach span $taken {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  return $free
}

# Port names of a scalar port or of a bus from bit 0 up, found in the netlist
proc port_bits {name} {
  if {[[block] findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {[[block] findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  return $bits
}

proc ports_of {names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[port_bits $name]
  }
  return $bits
}

# Centre of a block's pin along its south or north edge, from the block's origin
proc slice_pin_x {inst pin} {
  set mterm [[$inst getMaster] findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  set box [$mterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
