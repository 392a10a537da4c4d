source [file dirname [info script]]/setup.tcl

# A repair round on the routed slice, timed with extracted parasitics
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

# RVT swap on the routed wires, ahead of the incremental route, which would
# otherwise route every swapped flop's nets again and leave the repair's
# timing behind the final wires
swap_flops_to_rvt $flop_swap_margin 0.0

remove_fillers
set standing {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_margin_eco $hold_buffer_percent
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
