source [file dirname [info script]]/setup.tcl

open_stage 6_placed
set_routing_layers -signal $signal_layers -clock $clock_layers

# MANIFEST SRAM CLOCKS
# Off the net while the tree is built, as in the slice, then on the register
# tree of the east column.
set sram_clocks {}
foreach sram [macros_of $sram_master] {
  set pin [$sram findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# A chain of clock buffers at the given points, fed by a net; returns the
# net that the last one drives
proc buffer_chain {net points cell prefix} {
  set master [[ord::get_db] findMaster $cell]
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create [block] $master ${prefix}_$index]
    $buffer setLocation [dbu [snap $x 0.054]] [dbu [snap $y 0.27]]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create [block] ${prefix}_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
    incr index
  }
  return $net
}

# Points at equal steps along a path of straight pieces, the last at its end
proc points_along {corners count} {
  set pieces {}
  set length 0.0
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    set piece [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    lappend pieces [list $start $end $piece]
    set length [expr {$length + $piece}]
  }
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set remaining [expr {$length * $k / $count}]
    foreach piece $pieces {
      lassign $piece start end piece_length
      if {$remaining <= $piece_length + 1e-6 || $piece eq [lindex $pieces end]} {
        set share [expr {$piece_length > 0 ? min(1.0, $remaining / $piece_length) : 1.0}]
        lappend points [list [expr {[lindex $start 0] + $share * ([lindex $end 0] - [lindex $start 0])}] \
          [expr {[lindex $start 1] + $share * ([lindex $end 1] - [lindex $start 1])}]]
        break
      }
      set remaining [expr {$remaining - $piece_length}]
    }
  }
  return $points
}

# A tree leaf net left without loads, and the buffer that drove it
proc remove_dangling_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set input [[$driver findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    remove_dangling_clock $input
    return
  }
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# SINKS
# The slices' clock pins, the registers of the west strip and those of the
# east column
set slices [macros_of $slice_master]
set clock_net [[[block] findBTerm clk] getNet]
set west_edge [microns [[[lindex $slices 0] getBBox] xMin]]
set west_sinks {}
set column_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq [[lindex $slices 0] getMaster]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {[microns $x] < $west_edge} {
    lappend west_sinks $iterm
  } else {
    lappend column_sinks $iterm
  }
}

# TRUNK
# From the west pin along the middle of the north strip to the middle of
# the die, with a buffer at most a trunk step apart
set core [[block] getCoreArea]
set clock_y [expr {([microns [[[lindex $slices 0] getBBox] yMax]] + [microns [$core yMax]]) / 2}]
lassign [[[block] findBTerm clk] getFirstPinLocation] found port_x port_y
set middle_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set trunk_count [expr {int(ceil(($middle_x - [microns $port_x]) / $trunk_step))}]
set trunk_points [points_along [list [list [microns $port_x] $clock_y] [list $middle_x $clock_y]] $trunk_count]
set trunk_end [buffer_chain $clock_net $trunk_points $trunk_cell clock_trunk]

# BRANCHES
# One branch to each slice's clock pin, one to the centre of the east
# column's registers and one to the west strip's. Every branch has the length
# of the longest and as many buffers: a shorter one first runs away from its
# end along the north strip and then comes back.
set targets {}
foreach slice $slices {
  lassign [[$slice findITerm clk] getAvgXY] found x y
  dict set targets [$slice getName] [list [microns $x] $clock_y]
}
dict set targets column [centre_of $column_sinks]
if {$west_sinks ne {}} {
  dict set targets west [centre_of $west_sinks]
}

set branch_length 0.0
dict for {name target} $targets {
  lassign $target x y
  set branch_length [expr {max($branch_length, abs($x - $middle_x) + abs($y - $clock_y))}]
}
set branch_count [expr {int(ceil($branch_length / $branch_step))}]
puts [format "clock: trunk of %d buffers to x = %.1f um, branches of %.1f um with %d buffers" \
  $trunk_count $middle_x $branch_length $branch_count]

set branch_ends {}
dict for {name target} $targets {
  lassign $target x y
  set spare [expr {$branch_length - abs($x - $middle_x) - abs($y - $clock_y)}]
  set away [expr {$x < $middle_x ? 1 : -1}]
  set turn_x [expr {max([microns [$core xMin]] + 1.0, min([microns [$core xMax]] - 1.0, $middle_x + $away * $spare / 2))}]
  set corners [list [list $middle_x $clock_y] [list $turn_x $clock_y] [list $x $clock_y] [list $x $y]]
  dict set branch_ends $name [buffer_chain $trunk_end [points_along $corners $branch_count] $branch_cell clock_$name]
}

foreach slice $slices {
  set pin [$slice findITerm clk]
  $pin disconnect
  $pin connect [dict get $branch_ends [$slice getName]]
}
foreach {name sinks} [list column $column_sinks west $west_sinks] {
  if {$sinks eq {}} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [dict get $branch_ends $name]
  }
}
detailed_placement

# Trunk and branches at double width and spacing
create_ndr -name clock_double -width *2 -spacing *2
foreach net [[block] getNets] {
  if {[string match clock_*_net_* [$net getName]]} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}

# TREES BELOW THE BRANCHES
# The tree builder works below the column and west branch ends, behind the
# column's clock gates and on ring_clk, and leaves the trunk and branches as
# they are.
set_wire_rc -clock -layer M6
set tree_nets [list [[[[block] findBTerm ring_clk] getNet] getName]]
foreach name {column west} {
  if {[dict exists $branch_ends $name]} {
    lappend tree_nets [[dict get $branch_ends $name] getName]
  }
}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $branch_cell \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {*}$::env(CLOCK_TREE_OPTIONS) \
  {*}$::env(TOP_CLOCK_TREE_OPTIONS)
hang_on_register_tree $sram_clocks

# MANIFEST SRAM CLOCK BUFFERS
# An SRAM clock pin loads a net as much as forty flops do. Hung on a net that
# feeds leaf buffers, it slowed that net's driver, and the registers below it
# came up to 31.7 ps after the mean of the port registers at SS in flat
# timing. Each SRAM therefore gets a buffer of its own beside its clock pin.
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins [[$pin getInst] getName]/clk] \
    -location [list [microns $x] [microns $y]] -buffer_name sram_clock -net_name sram_clock
}

# The tree builder does not balance the gated trees against the column's
# own, and the gated registers came up to 240 ps after the others. Each
# clock gate therefore takes its clock at the column branch's end, ahead of
# the column tree, which its own gate and tree then make up for.
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect [dict get $branch_ends column]
    remove_dangling_clock $old_net
  }
}

# TIMING WITH THE TREE
# The long nets are opened to repair again for hold, whose cells stand next
# to their loads. Their repeaters stay as they are.
foreach net [[block] getNets] {
  if {[$net isDoNotTouch] && ![string match channel_net* [$net getName]]} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
constraints_on_wires
report_clock_skew -digits 1 > [report_file clock_skew_before_repair.rpt]
repair_timing -setup
repair_hold_before_balance $hold_margin_clock $hold_buffer_percent
detailed_placement
check_placement
report_timing_summary clock
report_clock_skew -digits 1 > [report_file clock_skew.rpt]
save_stage 7_clock
