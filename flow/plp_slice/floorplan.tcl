source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints

# OUTLINE
# The outline is release 1.4's, which the top's pins, channels and die area
# are built around: its core held the frozen netlist's cells and the SRAMs at
# the target utilization. A later netlist fills it a little more or less.
set site_width 0.054
set core_width 156.384
set core_height 125.55
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% used" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMS
# Three facing pairs across the middle band: stripes 0 and 1, stripes 2 and 3,
# then the two fragment SRAMs. The west SRAM of a pair is mirrored so that both
# pin edges face the corridor that holds the pair's read-modify-write logic.
# Pairs stand back to back, only their halos apart, since rows between them
# would be cut off from both corridors; the spare width goes to the edges.
set srams [macros_of $sram_master]
if {[llength $srams] != 6} {
  error "expected six $sram_master instances, found [llength $srams]"
}
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set pair_width [expr {2 * $sram_width + $corridor}]
set pair_spacing [expr {2 * $sram_halo}]
set band_width [expr {3 * $pair_width + 2 * $pair_spacing}]
set band_x [expr {$core_margin + ($core_width - $band_width) / 2}]
set band_y [snap [expr {$core_margin + $south_band}] 0.048]
for {set pair 0} {$pair < 3} {incr pair} {
  set west_x [snap [expr {$band_x + $pair * ($pair_width + $pair_spacing)}] $site_width]
  set east_x [snap [expr {$west_x + $sram_width + $corridor + $site_width / 2}] $site_width]
  place_macro -macro_name [[lindex $srams [expr {2 * $pair}]] getName] \
    -location [list $west_x $band_y] -orientation MY -exact
  place_macro -macro_name [[lindex $srams [expr {2 * $pair + 1}]] getName] \
    -location [list $east_x $band_y] -orientation R0 -exact
}

# Placement keep-out around every SRAM, matched by the row cut of tapcell
foreach sram $srams {
  $sram setPlacementStatus FIRM
  keep_out $sram $sram_halo
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# POWER GRID
# M1 and M2 rails under M5 straps. The straps run over the SRAMs and meet
# their M4 supply rails there.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# SUPPLY PINS
# The top reaches the M5 straps only where its M6 mesh crosses them, at the
# points that its routed layout gives (LANDINGS). Each supply pin shape is
# one such landing, so the abstract states where the top connects, and the
# top's drop analysis draws the slice's current there, not along the straps.
set landings [read_file $::env(LANDINGS)]
set m5 [[[block] getTech] findLayer M5]
foreach net_name {VDD VSS} {
  if {![regexp -line "^sources\\.$net_name = (.*)$" $landings -> entries]} {
    error "no landings of $net_name in $::env(LANDINGS)"
  }
  set points [regexp -all -inline {\["M5", ([0-9.]+), ([0-9.]+)\]} $entries]
  set bterm [[block] findBTerm $net_name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach {match x y} $points {
    set x0 [dbu [expr {$x - $strap_width / 2}]]
    set y0 [dbu [expr {$y - $landing_height / 2}]]
    set x1 [dbu [expr {$x + $strap_width / 2}]]
    set y1 [dbu [expr {$y + $landing_height / 2}]]
    set on_strap 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
        set on_strap 1
      }
    }
    if {!$on_strap} {
      error "landing of $net_name at ($x, $y) is off its M5 straps"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m5 $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
  puts "$net_name: [expr {[llength $points] / 3}] pin shapes at the top's landings on [llength $straps] straps"
}

# PINS
# South: the stream words in the order of the die pins above them, with the
# crossbar column ports interleaved bit by bit with the program words in the
# middle third. The column register of a bit then sits between its host and
# replay pins and next to its crossbar pin. North: the lane crossbar ports
# west of clk, which sits at the middle, and the command, insert, CRC, header
# and scan ports east of it.
suppress_message PPL 70
set die_middle [expr {$die_width / 2}]
set edge_margin 1.0
set south [port_bits hw_word]
foreach program [port_bits pg_word] ingress [port_bits xi_col] egress [port_bits xe_col] {
  lappend south $ingress $program $egress
}
lappend south {*}[port_bits rp_word]
place_edge_pins $south south M5 $edge_margin [expr {$die_width - $edge_margin}]

set north_west [ports_of {xi_lane xe_lane}]
set north_east [ports_of {
  cmd_replay cmd_push_host cmd_push_replay cmd_push_kind cmd_replay_abort
  cmd_exec cmd_exec_op cmd_exec_sram cmd_exec_row
  cmd_beat cmd_beat_kind cmd_beat_sram cmd_beat_row
  cmd_stage cmd_stage_index cmd_stage_half
  rst_n scan_en ins_data crc_lane hdr_lane
}]
foreach scan_in [port_bits scan_in] scan_out [port_bits scan_out] {
  lappend north_east $scan_in $scan_out
}
place_edge_pins $north_west north M5 $edge_margin [expr {$die_middle - 1.0}]
place_edge_pins clk north M5 [expr {$die_middle - 0.5}] [expr {$die_middle + 0.5}]
place_edge_pins $north_east north M5 [expr {$die_middle + 1.0}] [expr {$die_width - $edge_margin}]

check_macros
check_supply_pins
save_stage 1_floorplan
