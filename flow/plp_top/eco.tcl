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
report_timing_summary eco_before_repair

remove_fillers
set standing {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
# REPEATER SIZES
# Repair on extracted wire would buffer thousands of nets here and crowd the
# route, so a channel repeater whose loads see more than 80% of the slew
# limit grows in its place instead, and is legalized with the new cells.
set large_repeater_cell BUFx12f_ASAP7_75t_L
set slew_limit 320.0                  ;# ps, the library's limit at SS
set grown 0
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
    incr grown
  }
}
puts "eco: $grown channel repeaters grown to $large_repeater_cell"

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

global_route -start_incremental
repair_timing -setup
repair_hold $hold_margin $hold_buffer_percent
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
