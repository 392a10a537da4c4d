source [file dirname [info script]]/setup.tcl

# A last repair round on the ECO's own routed wires. The ECO repairs on the
# wires of the route before it, and its incremental route then moves wires
# beside the cells that it changed, which left its timing up to 23 ps off
# sign-off's. Where this round changes nothing, its timing is the final
# layout's.
set ::clock_tree_built 1
open_stage 10_eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/10_eco.spef
}
constraints_on_wires

remove_fillers
set standing {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
global_route -start_incremental
repair_timing -setup
guard_column_output_hold
repair_hold $hold_margin_eco $hold_buffer_percent
constraints_on_wires
buffer_far_hold_cells
write_endpoint_slacks eco_endpoints.tsv

foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc [report_file recheck_drc.rpt] -verbose 1
filler_placement $fill_cells
global_connect
check_legal
save_stage 11_recheck
