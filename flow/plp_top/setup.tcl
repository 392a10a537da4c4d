foreach script [glob [file dirname [info script]]/../common/*.tcl] {
  source $script
}

set design plp_top
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]

# From the clock tree on, setup and hold are repaired and reported at SS and
# FF together, each with the slice's timing model of its own corner.
set corners [list $corner]
if {$::env(STAGE) in {7_clock 8_groute 9_route 10_eco 11_recheck final}} {
  set corners {ss ff}
}
set slice_master plp_slice
set sram_master fakeram_256x64
set unbudgeted_ports {clk ring_clk scan_en rst_n ring_rst_n pm_holdup scan_in* scan_out*}

# KIT AND SLICE VIEWS
# The slice's abstract and timing model are the placed slice's until it is
# routed, so every figure of the top rests on estimates until then.
read_kit $corners \
  [list $::env(PLATFORM_DIR)/lef/$sram_master.lef $::env(SLICE_VIEWS)/$slice_master.lef] \
  [list $::env(PLATFORM_DIR)/lib/NLDM/$sram_master.lib $::env(SLICE_VIEWS)/${slice_master}_@CORNER@.lib]

# FLOORPLAN
set core_margin 0.54
set west_strip 10.0                   ;# clock, reset and ring entry
set south_strip 11                    ;# rows of port buffers under the slices
set north_strip 15                    ;# rows of clock branches and scan port buffers
set channel 10.0                      ;# repeaters between the slices
set column_channel 12.0               ;# command and lane CRC registers at the column
set column_pin_pitch 0.384            ;# stream controls and die busy under the column
set column_margin 3.0
set slice_halo 0.54
set sram_halo 1.5
set tap_distance 25
set revision_b_share 0.10             ;# of the east column's free area
set reset_cells {u_reset.u_*}         ;# reset synchronizers, in the west strip

# POWER
set rail_strap_pitch 5.4              ;# M3 and M5 over the top's own rows
set mesh_pitch 20.0                   ;# M7 over the whole die
set m6_pitch 10.0                     ;# M6 over the slices
set mesh_start 1.5                    ;# first M6 pair above the slices' south edge
set m6_width 0.288
set m7_width 0.544
set sram_strap_pitch 1.08              ;# M5 over the manifest SRAMs
set sram_m6_pitch 5.0                 ;# M6 over the manifest SRAMs

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set bottom_layer M2
set top_layer M7
set layer_adjustment 0.2              ;# global route capacity held back for pin access
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_cells {TAPCELL* FILLER*}
set repeater_cell BUFx4_ASAP7_75t_L   ;# one in each channel that a long net crosses

# SCAN
set scan_skip {}
set sync_first_stages {*sync*stage1*}
set ring_chain 71                     ;# holds the ring_clk flops alone

# PLACEMENT
set place_density 0.60

# CLOCK TREE
set trunk_cell BUFx12_ASAP7_75t_L
set branch_cell BUFx12_ASAP7_75t_L
set fine_branch_cell BUFx12_ASAP7_75t_SL ;# about two thirds of the step, for what is left
set trunk_step 90.0                   ;# between trunk buffers, on M6 and M7
set branch_step 90.0
# HOLD MARGINS (ps), one for each stage that repairs hold. The stages before
# the ECO time estimates and repair only what misses, since the ECO repairs
# on the route's extraction. Measured on the layouts of this flow
# (runs/hold-correlation.rst), the ECO read sign-off's worst 100 hold ends up
# to 4.3 ps better than sign-off (the clock balance and the ECO's own route
# change what it timed), and flat timing read no end of the top more than
# 0.8 ps worse than the top's sign-off; 5 ps covers the first.
set hold_margin_clock 0.0
set hold_margin_groute 0.0
set hold_margin_eco 5.0
set hold_buffer_percent 40
# A flop goes to RVT where it keeps 60 ps of setup at SS once swapped, a
# channel repeater 35 ps. Revision B's strip cost ends with under 150 ps of
# slack in revision A up to 34 ps before its threshold swaps. The strip
# leaves the repeaters' paths alone.
set flop_swap_margin 60.0
set repeater_swap_margin 35.0

# Hold repair keeps 20 ps of setup on the paths that it lengthens. Allowed
# to spend it all, the ECO put a delay cell on the hw_tvalid stem, which the
# budget unit's paths share, and left hw_tvalid to count_changed at +6.8 ps
# at the 900 MHz grade; kept to 20 ps it lengthens the loads that need it.
set hold_setup_margin 20.0

# Hold repair ahead of the ECO leaves out the inputs that are timed from the
# core's mean clock arrival. The ECO's clock balance then delays the column
# branch by tens of picoseconds, which moves that reference and with it the
# hold of every such input. Repaired at the clock stage, with the column
# still early, the host and replay inputs missed by up to 120 ps and took
# 2,963 delay cells that the balance made unneeded. The ECO repairs them
# on the balanced, extracted clock. The stage's own timing report then
# leaves their hold out too, since the timer has no command to take an
# exception back, and the next stage reads the constraints anew. The scan
# inputs count from the same reference: repaired at the clock stage, the
# scan inputs of release 2.0's first layout into the slices took three
# delay cells each, left 103 ps of hold at FF after the balance, and set
# the top's worst setup at the 900 MHz grade (+6.5 ps at sign-off).
set core_inputs {hw_tdata* hw_tuser* hw_tvalid hw_tlast rp_tdata* rp_tvalid rp_tlast die_busy* pm_budget* scan_en scan_in*}
proc repair_hold_before_balance {margin buffer_percent} {
  set inputs [get_ports $::core_inputs]
  set_false_path -hold -from $inputs
  repair_hold $margin $buffer_percent
}

# Width of the east strip that revision B cedes, as its flow cuts it: the
# share of the east column's area less its SRAMs, in whole sites
proc revision_b_strip {} {
  set site_width 0.054
  set die [[block] getDieArea]
  set slices [macros_of $::slice_master]
  set column_x [snap [expr {[microns [[[lindex $slices end] getBBox] xMax]] + $::column_channel}] 0.432]
  set column_width [expr {[microns [$die xMax]] - $column_x}]
  set sram_area 0.0
  foreach sram [macros_of $::sram_master] {
    set box [$sram getBBox]
    set sram_area [expr {$sram_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set height [microns [$die yMax]]
  set strip [expr {$::revision_b_share * ($column_width * $height - $sram_area) / $height}]
  return [expr {int(ceil($strip / $site_width - 1e-6)) * $site_width}]
}

# Hold repair aims the outputs that the east column drives 45 ps further
# (the ECO's OUTPUT HOLD)
proc guard_column_output_hold {} {
  set guard 45.0
  set column_outputs [get_ports {hw_tready rp_tready pg_tdest* pg_tuser* pg_tvalid pg_tlast pm_flushing pm_done pm_short pm_remaining*}]
  set_output_delay {*}$::core -min [expr {-$guard}] $column_outputs
}

# Hold repair puts its delay cells where there is room. On the lane wires
# into the column channel that is the north strip, about 50 um from the
# repeater or hold cell that the weak cell then drives (0.38 ns of slew at
# sign-off), so such a cell gets a buffer beside it.
proc buffer_far_hold_cells {} {
  set hold_reach 20.0                 ;# um from a hold cell to its farthest load
  set hold_driven 0
  foreach inst [[block] getInsts] {
    if {![string match HB*xp67_ASAP7* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    lassign [$output getAvgXY] found x y
    set reach 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        set reach [expr {max($reach, [microns [expr {abs($load_x - $x) + abs($load_y - $y)}]])}]
      }
    }
    if {$reach > $hold_reach} {
      insert_buffer -buffer_cell $::repeater_cell -net [$net getName] -location [list [microns $x] [microns $y]] \
        -buffer_name hold_driver -net_name hold_driver_net
      incr hold_driven
    }
  }
  puts "$::env(STAGE): $hold_driven hold cells on wires over $hold_reach um buffered"
}
