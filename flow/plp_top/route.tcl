source [file dirname [info script]]/setup.tcl

# Every stage after the tree reads the constraints with the tree built, so
# that port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1

switch $::env(STAGE) {
  8_groute {
    open_stage 7_clock
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    global_route -congestion_iterations 50 -congestion_report_file [report_file groute_congestion.rpt]

    # REPAIR ON GLOBAL ROUTES
    estimate_parasitics -global_routing
    constraints_on_wires
    report_timing_summary groute_before_repair
    # Slew and load were repaired at placement. On global routes the repair
    # of the top's limits put 17,000 buffers on 15,600 nets, and the route
    # then overflowed on a fifth of the die, so only timing is repaired here.
    global_route -start_incremental
    repair_timing -setup
    repair_hold_before_balance $hold_margin_groute $hold_buffer_percent
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file [report_file groute_congestion_repaired.rpt]
    estimate_parasitics -global_routing
    report_timing_summary groute

    repair_antennas
    check_placement
    save_stage 8_groute
  }

  9_route {
    open_stage 8_groute
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc [report_file route_drc.rpt] -verbose 1
    check_antennas -report_file [report_file antennas.rpt]

    # Fill goes in after the route and has no decap cells, whose metal could
    # come too close to the wires.
    filler_placement $fill_cells
    global_connect
    check_legal
    save_stage 9_route
  }

  final {
    # The parasitics are extracted from the DEF afterwards
    # (scripts/extract.tcl), and the final timing is read by make correlate.
    open_stage $::env(ROUTED_STAGE)
    set_propagated_clock [all_clocks]
    save_stage final
    write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/final.v
  }
}
