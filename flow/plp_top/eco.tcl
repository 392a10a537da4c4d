source [file dirname [info script]]/setup.tcl

# A repair round on the routed top, timed with the parasitics that sign-off
# extracted (ECO_SPEF) rather than with estimates. Cells that stay are locked
# around the legalization, so only new and resized cells move.
open_stage 8_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

remove_fillers
set standing {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route
filler_placement {FILLER* DECAP*}
global_connect
check_placement
save_stage 9_eco
