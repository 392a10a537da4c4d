source [file dirname [info script]]/setup.tcl

switch $::env(STAGE) {
  2_scan {
    open_stage 1_floorplan
    swap_scan_flops $scan_skip
    open_clock_gates_in_shift
    save_stage 2_scan
  }

  3_global {
    open_stage 2_scan
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # The write data and the egress mux serve all six SRAMs, so every
    # corridor also carries wires between the north and south bands, which
    # cannot cross the SRAMs on M2 to M4. At full density the router could
    # not close the middle corridor's mouths, and then the south band under
    # the middle pair, where the cells pushed out of the corridor gathered.
    # Global placement holds each corridor and its mouths, and the south band
    # under the middle pair, to a lower density. The limits go once the cells
    # stand, because legalization takes them for hard blockages.
    set srams [macros_of $sram_master]
    set corridor_limits {}
    for {set pair 0} {$pair < 3} {incr pair} {
      set west [[lindex $srams [expr {2 * $pair}]] getBBox]
      set east [[lindex $srams [expr {2 * $pair + 1}]] getBBox]
      lappend corridor_limits [create_blockage -max_density $corridor_density -region [list \
        [microns [$west xMax]] [expr {[microns [$west yMin]] - $corridor_mouth}] \
        [microns [$east xMin]] [expr {[microns [$west yMax]] + $corridor_mouth}]]]
    }
    set core [[block] getCoreArea]
    set west [[lindex $srams 2] getBBox]
    set east [[lindex $srams 3] getBBox]
    lappend corridor_limits [create_blockage -max_density $corridor_density -region [list \
      [microns [$west xMin]] [microns [$core yMin]] \
      [microns [$east xMax]] [expr {[microns [$west yMin]] - $corridor_mouth}]]]
    global_placement -timing_driven -routability_driven -density $place_density
    foreach limit $corridor_limits {
      odb::dbBlockage_destroy $limit
    }
    save_stage 3_global
  }

  4_stitch {
    open_stage 3_global
    stitch_scan_chains [scan_flops] [port_bits scan_in] [port_bits scan_out] $sync_first_stages
    check_design
    save_stage 4_stitch
    write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/4_stitch.v
  }

  4_spares {
    open_stage 4_stitch
    set keepouts {}
    foreach sram [macros_of $sram_master] {
      set box [$sram getBBox]
      lappend keepouts [list [expr {[microns [$box xMin]] - 4}] [expr {[microns [$box yMin]] - 4}] \
        [expr {[microns [$box xMax]] + 4}] [expr {[microns [$box yMax]] + 4}]]
    }
    place_spare_banks $design $keepouts {}
    save_stage 4_spares
  }

  5_detail {
    open_stage 4_spares
    detailed_placement
    check_legal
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
    write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/6_placed.v
  }

  report {
    open_stage 6_placed
    set_routing_layers -signal $signal_layers -clock $clock_layers
    report_placed
  }
}
