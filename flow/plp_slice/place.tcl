source [file dirname [info script]]/setup.tcl

switch $::env(STAGE) {
  2_scan {
    open_stage 1_floorplan
    swap_scan_flops $scan_skip
    save_stage 2_scan
  }

  3_global {
    open_stage 2_scan
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_placement -timing_driven -routability_driven -density $place_density
    save_stage 3_global
  }

  4_stitch {
    open_stage 3_global
    stitch_scan_chains [scan_flops] [port_bits scan_in] [port_bits scan_out] $sync_first_stages
    save_stage 4_stitch
  }

  5_detail {
    open_stage 4_stitch
    detailed_placement
    check_design
    save_stage 5_detail
  }

  6_placed {
    open_stage 5_detail
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    buffer_ports
    repair_design
    repair_timing -setup
    detailed_placement
    check_placement
    save_stage 6_placed
  }

  report {
    open_stage 6_placed
    set_routing_layers -signal $signal_layers -clock $clock_layers
    report_placed
  }
}
