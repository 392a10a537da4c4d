source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repeaters.tcl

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
    check_design
    save_stage 4_stitch
  }

  4_spares {
    # Revision B cedes the east strip, so no bank may stand in it.
    open_stage 4_stitch
    set keepouts {}
    foreach macro [concat [macros_of $slice_master] [macros_of $sram_master]] {
      set box [$macro getBBox]
      lappend keepouts [list [expr {[microns [$box xMin]] - 4}] [expr {[microns [$box yMin]] - 4}] \
        [expr {[microns [$box xMax]] + 4}] [expr {[microns [$box yMax]] + 4}]]
    }
    set die [[block] getDieArea]
    set edge [expr {[microns [$die xMax]] - [revision_b_strip] - 2.0}]
    set strip [list $edge [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    lappend keepouts [list [expr {$edge - 6}] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    place_spare_banks $design $keepouts [list $strip]
    save_stage 4_spares
  }

  5_detail {
    # The fences only steer global placement. Legalization treats them as
    # closed to every other cell, so the buffers that repair adds for the
    # east column's loads stood outside it, crowding the strips and the
    # channel at its edge. They go before legalization.
    open_stage 4_spares
    foreach region [[block] getRegions] {
      odb::dbRegion_destroy $region
    }
    detailed_placement
    check_legal
    check_design
    save_stage 5_detail
  }

  6_placed {
    open_stage 5_detail
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # CHANNEL REPEATERS
    # The buffers that synthesis and placement left go first, so that every
    # long net runs from its real driver to its real loads. The long nets,
    # with their repeaters, are then kept from repair,
    # which would put its buffers into the north strip. A crossbar word
    # between the column and the lane of one slice crosses no channel and
    # stays unbuffered.
    set slices [macros_of $slice_master]
    set column_edge [expr {[microns [[[lindex $slices end] getBBox] xMax]] + $column_channel}]
    set centres [channel_centres $slices $column_edge]
    set slice_box [[lindex $slices 0] getBBox]
    set span [list [expr {[microns [$slice_box yMin]] + 1.0}] [expr {[microns [$slice_box yMax]] - 1.0}]]
    remove_buffers
    set long [long_nets $slices]
    set lanes [assign_lanes $long $span]
    set repeaters {}
    foreach net $long {
      lappend repeaters {*}[repeat_in_channels $net $centres $span $repeater_cell $lanes $column_channel]
    }
    puts "repeaters: [llength $repeaters] on [llength $long] nets, in the channels at x = [lmap centre $centres {format %.1f $centre}] um"

    # Most repeaters serve north pins and crowd the top of their channel, so
    # the north strip over each channel is closed while they are legalized.
    # They then stay where they are, and the blockages go, because the
    # strip's end caps lie under them.
    set core [[block] getCoreArea]
    set closed {}
    foreach centre $centres {
      lappend closed [create_blockage -region [list [expr {$centre - $channel / 2}] [lindex $span 1] \
        [expr {$centre + $channel / 2}] [microns [$core yMax]]]]
    }
    detailed_placement
    foreach blockage $closed {
      odb::dbBlockage_destroy $blockage
    }
    foreach repeater $repeaters {
      $repeater setPlacementStatus FIRM
    }
    foreach repeater $repeaters {
      set_dont_touch [get_cells [$repeater getName]]
      foreach pin {A Y} {
        set_dont_touch [get_nets [[[$repeater findITerm $pin] getNet] getName]]
      }
    }
    foreach net [long_nets $slices] {
      set_dont_touch [get_nets [$net getName]]
    }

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
