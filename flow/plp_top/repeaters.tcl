# REPEATERS OVER THE SLICES
# The top has only M6 and M7 over the slices and no rows there, so the long
# nets between slices, and between the slices and the east column, get their
# repeaters in the channels. Each net is followed from its driver towards its
# farthest load, and every channel on the way gets one buffer, which drives
# the loads beyond it. Working from the far end back, each new buffer takes
# the loads and the buffer beyond its channel. Loads that placement put into
# the strips at the near side of a channel, up to a reach short of its
# centre, are served from that channel too, and not across the slice.

# Centres of the channels between neighbouring slices and between the last
# slice and the east column
proc channel_centres {slices column_edge} {
  set centres {}
  for {set i 0} {$i < [llength $slices]} {incr i} {
    set east [microns [[[lindex $slices $i] getBBox] xMax]]
    if {$i + 1 < [llength $slices]} {
      set next [microns [[[lindex $slices [expr {$i + 1}]] getBBox] xMin]]
    } else {
      set next $column_edge
    }
    lappend centres [expr {($east + $next) / 2}]
  }
  return $centres
}

proc pin_place {pin} {
  lassign [$pin getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc net_ends {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

# LANES
# A net keeps one height in every channel, so that each stretch between two
# channels runs straight on M6. With the height taken from the line between
# driver and load, most nets started near the north pins, and the router
# took each stretch down to a free track and back up again, which made a
# third of the long wires 1.2 to 2 times their length and their slew too
# slow. The lanes fill the slices' height evenly, in the order of those
# lines' heights: nets whose farthest load is a north pin take the upper
# part, the rest the lower part, each part in proportion to its nets.
proc assign_lanes {nets span} {
  lassign $span low_y high_y
  set middle [expr {($low_y + $high_y) / 2}]
  set groups {north {} south {}}
  foreach net $nets {
    lassign [net_ends $net] driver loads
    if {$driver eq {} || $loads eq {} || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [pin_place $driver] driver_x driver_y
    set far_distance -1.0
    foreach load $loads {
      lassign [pin_place $load] x y
      if {abs($x - $driver_x) > $far_distance} {
        set far_distance [expr {abs($x - $driver_x)}]
        set far_y $y
      }
    }
    set group [expr {$far_y > $middle ? "north" : "south"}]
    dict lappend groups $group [list [$net getName] [expr {($driver_y + $far_y) / 2}]]
  }
  set north [lsort -real -index 1 [dict get $groups north]]
  set south [lsort -real -index 1 [dict get $groups south]]
  set total [expr {max(1, [llength $north] + [llength $south])}]
  set split [expr {$low_y + ($high_y - $low_y) * [llength $south] / double($total)}]

  set lanes {}
  foreach {members from to} [list $south $low_y $split $north $split $high_y] {
    set step [expr {($to - $from) / max(1, [llength $members])}]
    set index 0
    foreach entry $members {
      dict set lanes [lindex $entry 0] [expr {$from + ($index + 0.5) * $step}]
      incr index
    }
  }
  return $lanes
}

# Returns the buffers it placed
proc repeat_in_channels {net centres span buffer_cell lanes reach} {
  lassign $span low_y high_y
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq {} || [llength [$net getBTerms]] > 0} {
    return {}
  }
  lassign [pin_place $driver] driver_x driver_y

  set buffers {}
  foreach side {-1 1} {
    set side_loads {}
    set far_x $driver_x
    set far_y $driver_y
    foreach load $loads {
      lassign [pin_place $load] x y
      if {($x - $driver_x) * $side > 0} {
        lappend side_loads [list $load $x]
        if {($x - $far_x) * $side > 0} {
          set far_x $x
          set far_y $y
        }
      }
    }
    if {$side_loads eq {}} {
      continue
    }
    set crossed {}
    foreach centre $centres {
      if {($centre - $driver_x) * $side > 0 && ($far_x - $centre) * $side > -$reach} {
        lappend crossed $centre
      }
    }
    set crossed [lsort -real [expr {$side > 0 ? "-decreasing" : "-increasing"}] $crossed]

    set upstream {}
    foreach centre $crossed {
      set beyond [lmap entry $side_loads {
        expr {(([lindex $entry 1] - $centre) * $side > -$reach) ? [[lindex $entry 0] getName] : [continue]}
      }]
      if {[dict exists $lanes [$net getName]]} {
        set y [dict get $lanes [$net getName]]
      } else {
        set y [expr {$driver_y + ($far_y - $driver_y) * ($centre - $driver_x) / ($far_x - $driver_x)}]
        set y [expr {max($low_y, min($high_y, $y))}]
      }
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [concat $beyond $upstream] \
        -location [list $centre $y] -buffer_name channel_repeater -net_name channel_net]
      set buffer_inst [sta::sta_to_db_inst $buffer]
      lappend buffers $buffer_inst
      set side_loads [lmap entry $side_loads {
        expr {(([lindex $entry 1] - $centre) * $side > -$reach) ? [continue] : $entry}
      }]
      set upstream [list "[$buffer_inst getName]/A"]
    }
  }
  return $buffers
}

# Every net on the slices' crossbar, command, insert, lane CRC, header and
# reset pins, found by the pins' names, and every net between the west strip
# and the east column
proc long_nets {slices} {
  set patterns {xi_col* xe_col* xi_lane* xe_lane* cmd_* ins_data* crc_lane* hdr_lane* rst_n}
  set nets {}
  foreach slice $slices {
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [matches_any [[$iterm getMTerm] getName] $patterns]} {
        dict set nets $net 1
      }
    }
  }
  set west_edge [[[lindex $slices 0] getBBox] xMin]
  set east_edge [[[lindex $slices end] getBBox] xMax]
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$x < $west_edge} {
        set west 1
      } elseif {$x > $east_edge} {
        set east 1
      }
    }
    if {$west && $east} {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

