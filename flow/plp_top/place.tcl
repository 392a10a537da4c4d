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
    # The top's chains are scan_in and scan_out 64 to 71. The ring_clk flops
    # make a chain of their own, since the two clocks shift unrelated.
    open_stage 3_global
    set ring_registers {}
    foreach register [all_registers -clock ring_clk -cells] {
      lappend ring_registers [sta::sta_to_db_inst $register]
    }
    set ring_flops {}
    set core_flops {}
    foreach flop [scan_flops] {
      if {$flop in $ring_registers} {
        lappend ring_flops $flop
      } else {
        lappend core_flops $flop
      }
    }
    set core_ins {}
    set core_outs {}
    for {set chain 64} {$chain < 72} {incr chain} {
      if {$chain != $ring_chain} {
        lappend core_ins "scan_in\[$chain\]"
        lappend core_outs "scan_out\[$chain\]"
      }
    }
    stitch_scan_chains $core_flops $core_ins $core_outs $sync_first_stages
    stitch_scan_chains $ring_flops [list "scan_in\[$ring_chain\]"] [list "scan_out\[$ring_chain\]"] $sync_first_stages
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
