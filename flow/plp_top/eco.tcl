source [file dirname [info script]]/setup.tcl

# A repair round on the routed top, timed with extracted parasitics
# (ECO_SPEF, by default the route's own) rather than with estimates. Cells
# that stay are locked around the legalization, so only new and resized cells
# move.
set ::clock_tree_built 1
open_stage 9_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set parasitics [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$::env(RESULTS_DIR)/9_route.spef"}]
foreach corner $corners {
  read_spef -corner $corner $parasitics
}
constraints_on_wires
report_timing_summary eco_before_repair

remove_fillers
set standing {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
# CLOCK BALANCE
# The branches have equal length but not equal delay once routed, and the
# slices' port registers are clocked their insertion (from the slice's views)
# after the slice clock pins, which the column's own tree does not match.
# Each early branch end therefore gets buffers, one at a time, until it lies
# within half a buffer of its target: the latest slice clock pin for the
# slices, and that pin plus the slice's insertion for the column's and the
# west strip's port registers. The arrivals are the slow corner's late ones
# on the extracted wires. Estimates at the tree put the slice pins 100 ps early and
# over-delayed the column, so the balance waits for the route.
proc delay_branch {net pins target cell prefix} {
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set location [lmap value [[$driver getInst] getLocation] { microns $value }]
  set step 10.0
  for {set count 0} {$count < 12} {incr count} {
    set arrival [mean_clock_arrival_ps $pins]
    if {$target - $arrival < $step / 2} {
      break
    }
    insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
      -buffer_name ${prefix}_delay -net_name ${prefix}_delay_net
    set step [expr {max(1.0, [mean_clock_arrival_ps $pins] - $arrival)}]

    # A buffer that lands further past the target than the branch was short
    # of it comes out again: one had put slice 1 17 ps late, and the flat
    # port-register skew at 29 ps.
    if {[mean_clock_arrival_ps $pins] - $target > $target - $arrival} {
      set newest [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] && [string match ${prefix}_delay* [[$iterm getInst] getName]] ? [[$iterm getInst] getName] : [continue]}
      }]
      if {[llength $newest] != 1} {
        error "expected one new buffer on [$net getName], found [llength $newest]"
      }
      remove_buffers $newest
      break
    }
  }
  puts [format "eco: clock balance %s, %d buffers, arrival %.1f ps against %.1f" $prefix $count \
    [mean_clock_arrival_ps $pins] $target]
}

set slices [macros_of $slice_master]
set slice_insertion [string trim [read_file $::env(SLICE_VIEWS)/${slice_master}_ss.insertion]]
set slice_pins [lmap slice $slices { get_pins [$slice getName]/clk }]
set slice_target [tcl::mathfunc::max {*}[lmap pin $slice_pins { mean_clock_arrival_ps [list $pin] }]]
foreach slice $slices {
  foreach cell [list $branch_cell $fine_branch_cell] {
    delay_branch [[$slice findITerm clk] getNet] [list [get_pins [$slice getName]/clk]] $slice_target \
      $cell clock_[$slice getName]
  }
}

set west_edge [microns [[[lindex $slices 0] getBBox] xMin]]
set port_pins [port_register_clock_pins clk $unbudgeted_ports]
foreach name {column west} {
  set end_net {}
  set end_index -1
  foreach net [[block] getNets] {
    if {[regexp "^clock_${name}_net_(\\d+)\$" [$net getName] -> index] && $index > $end_index} {
      set end_net $net
      set end_index $index
    }
  }
  set side_pins {}
  foreach pin $port_pins {
    lassign [[[block] findInst [get_full_name [$pin instance]]] getLocation] x y
    if {($name eq "west") == ([microns $x] < $west_edge)} {
      lappend side_pins $pin
    }
  }
  if {$end_net ne {} && $side_pins ne {}} {
    foreach cell [list $branch_cell $fine_branch_cell] {
      delay_branch $end_net $side_pins [expr {$slice_target + $slice_insertion}] $cell clock_$name
    }
  }
}

# REPEATER SIZES
# Repair on extracted wire would buffer thousands of nets here and crowd the
# route, so a channel repeater whose loads see more than 80% of the slew
# limit grows in its place instead, and is legalized with the new cells.
set large_repeater_cell BUFx12f_ASAP7_75t_L
set slew_limit 320.0                  ;# ps, the library's limit at SS
set grown {}
foreach repeater [[block] getInsts] {
  if {![string match channel_repeater* [$repeater getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [[[$repeater findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach property {actual_rise_transition_max actual_fall_transition_max} {
        set worst [expr {max($worst, [get_property $pin $property])}]
      }
    }
  }
  if {$worst > 0.8 * $slew_limit} {
    $repeater setDoNotTouch 0
    $repeater swapMaster [[ord::get_db] findMaster $large_repeater_cell]
    $repeater setDoNotTouch 1
    $repeater setPlacementStatus PLACED
    lappend grown $repeater
  }
}
puts "eco: [llength $grown] channel repeaters grown to $large_repeater_cell"

# A register or slice pin that drives the wire to the first channel gets a
# large buffer beside it where that wire is too slow.
set driven 0
foreach repeater [[block] getInsts] {
  if {![string match channel_repeater* [$repeater getName]]} {
    continue
  }
  set pin [get_pins "[$repeater getName]/A"]
  set slew [expr {max([get_property $pin actual_rise_transition_max], [get_property $pin actual_fall_transition_max])}]
  set net [[$repeater findITerm A] getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$slew > 0.8 * $slew_limit && $driver ne {} && ![string match channel_repeater* [[$driver getInst] getName]]} {
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $large_repeater_cell -net [$net getName] -location [list [microns $x] [microns $y]] \
      -buffer_name channel_driver -net_name channel_driver_net
    incr driven
  }
}
puts "eco: $driven drivers of slow first segments buffered"

# A slice pin at the end of a slow last segment gets a large buffer beside
# it. On the extracted wires three crossbar pins of one slice saw 0.33 ns
# behind a grown repeater, whose wire alone took 108 ps.
set landed 0
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$slice getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max([get_property $pin actual_rise_transition_max], [get_property $pin actual_fall_transition_max])}]
    if {$slew > 0.8 * $slew_limit} {
      # The channel nets are kept from repair, and stay so
      set net [$iterm getNet]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $large_repeater_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
        -buffer_name pin_driver -net_name pin_driver_net
      $net setDoNotTouch $kept
      incr landed
    }
  }
}
puts "eco: $landed slice pins at the end of slow wires buffered"

# RVT SWAP
# On the routed wires, ahead of the incremental route, which would otherwise
# route every swapped cell's nets again and leave the repair's timing behind
# the final wires.
swap_flops_to_rvt $flop_swap_margin 0.0

# The repeaters are held against repair, which would rebuffer the channels,
# so the hold is lifted for their swap alone. Grown repeaters stay LVT,
# since they were grown for slew, which the swap does not judge.
set repeaters {}
set held {}
foreach inst [[block] getInsts] {
  if {[string match channel_repeater* [$inst getName]] && $inst ni $grown} {
    lappend repeaters $inst
    lappend held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
}
lassign [swap_to_rvt $repeaters $repeater_swap_margin 0.0] swapped kept returned
foreach inst $repeaters hold $held {
  $inst setDoNotTouch $hold
}
puts "repeaters: $swapped swapped to RVT, $kept kept for their slack ($returned of them back after the swap)"

global_route -start_incremental
repair_timing -setup

# OUTPUT HOLD
# The outputs that the east column drives count their hold from the mean
# clock arrival. Alone, the top takes its reference register from the column
# too and credits the column branch as common to both clock paths. Flat
# timing takes a slice register nearer the mean, which shares only the
# trunk, and on release 2.0's first layouts read pm_remaining[0] 46.4 ps
# worse than the top alone (-2.4 against +44.0 ps at FF). The repair aims
# those outputs that much further, and the constraints are read again for
# the stage's report.
guard_column_output_hold
repair_hold $hold_margin_eco $hold_buffer_percent
constraints_on_wires

buffer_far_hold_cells

foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc [report_file eco_drc.rpt] -verbose 1
filler_placement $fill_cells
global_connect
check_legal
save_stage 10_eco
