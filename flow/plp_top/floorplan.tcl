source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints

# OUTLINE
# The height is the slice's with the strips. The width is the west strip,
# four slices with a channel after each, and the east column. The column is
# release 1.4's, which the frozen pins and outline are built around. It was
# sized then for the top's cells and SRAMs at the slices' utilization, and a
# later netlist fills it a little more or less. It must stay as wide as the
# stream control and die busy pins under it, with the revision B strip (a
# share of the column's own free area) and a margin.
set slices [macros_of $slice_master]
set srams [macros_of $sram_master]
if {[llength $slices] != 4 || [llength $srams] != 2} {
  error "expected four $slice_master and two $sram_master instances"
}
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]

set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

set site_width 0.054
set row_height 0.27
set grid_x 0.432                      ;# sites and M5 tracks in step
set slice_y [expr {$south_strip * $row_height}]
set die_height [expr {$slice_y + $slice_height + $north_strip * $row_height}]
set sram_area [expr {2 * $sram_width * $sram_height}]
set controls [ports_of {hw_tuser hw_tvalid hw_tlast hw_tready rp_tvalid rp_tlast rp_tready pg_tdest pg_tuser pg_tvalid pg_tlast die_busy}]
set pin_span [expr {2.0 + ([llength $controls] - 1) * $column_pin_pitch + $column_margin}]
set column_width 47.520
set pin_column [expr {($pin_span - $revision_b_share * $sram_area / $die_height) / (1 - $revision_b_share)}]
if {$column_width < $pin_column} {
  error [format "the east column needs %.3f um for its pins" $pin_column]
}
set slice_pitch [expr {ceil(($slice_width + $channel) / $grid_x) * $grid_x}]
set west_x [expr {ceil($west_strip / $grid_x) * $grid_x}]
set column_x [expr {floor(($west_x + 3 * $slice_pitch + $slice_width + $column_channel) / $grid_x) * $grid_x}]
set die_width [expr {$column_x + $column_width}]
set revision_b_width [expr {$revision_b_share * ($column_width * $die_height - $sram_area) / $die_height}]
set pin_limit [expr {$die_width - $revision_b_width - 1.0}]
puts [format "outline: die %.3f x %.3f um, slices %.3f x %.3f um at a pitch of %.3f um, east column %.3f um, revision B strip %.3f um, top cells %.1f um2, column %.1f%% used" \
  $die_width $die_height $slice_width $slice_height $slice_pitch $column_width $revision_b_width $cell_area \
  [expr {100 * ($cell_area + $sram_area) / ($column_width * $die_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MANIFEST SRAMS
# At the north end of the east column against its west side, one above the
# other, mirrored so that their pins face the column's logic.
set sram_x [snap [expr {$column_x + $sram_halo}] $site_width]
set sram_top [expr {$die_height - $core_margin - $sram_halo}]
for {set i 0} {$i < 2} {incr i} {
  set sram [lindex $srams $i]
  set sram_y [snap [expr {$sram_top - ($i + 1) * $sram_height - $i * 2 * $sram_halo}] 0.048]
  place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation MY -exact
  $sram setPlacementStatus FIRM
  keep_out $sram $sram_halo
}

# The SRAMs get a wider keep-out than the slices, so their rows are cut
# before the slices are placed.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# SLICES
# In a row along the south edge, all R0, on x positions that keep their M5
# pins on the top's M5 tracks. Only M6 and M7 of the top cross them.
for {set i 0} {$i < 4} {incr i} {
  set slice [lindex $slices $i]
  place_macro -macro_name [$slice getName] -location [list [expr {$west_x + $i * $slice_pitch}] $slice_y] \
    -orientation R0 -exact
  $slice setPlacementStatus FIRM
  set box [$slice getBBox]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# FENCES
# The ring node and the reset synchronizers, with the logic that feeds only
# them, stay in the west strip. Every other cell of the netlist stays in the
# east column and its channel, where the command and lane CRC registers sit at
# the column's side. Port buffers and repeaters come later and join neither.
set west_seeds {}
foreach inst [[block] getInsts] {
  if {[string match $reset_cells [$inst getName]]} {
    dict set west_seeds $inst 1
  }
}
foreach inst [clock_domain_cells ring_clk] {
  dict set west_seeds $inst 1
}
set west_cells [with_feeding_logic $west_seeds]
set east_cells {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && $inst ni $west_cells} {
    lappend east_cells $inst
  }
}
set column_edge [expr {[microns [[[lindex $slices 3] getBBox] xMax]] + $slice_halo}]
fence west_strip [list $core_margin $core_margin [expr {$west_x - $slice_halo}] [expr {$die_height - $core_margin}]] $west_cells
fence east_column [list $column_edge $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] $east_cells

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# POWER GRID
# M1 and M2 rails in the strips, channels and east column, fed by M3 and M5
# straps there. Over the slices the top has M6 and M7 alone: an M6 and M7 mesh at a
# fixed pitch lands on the slices' M5 straps, and the supply pins are on M7.
# M5 stays out of the x range of the slices, where the south and north pins
# reach the slices on M5.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set rail_regions [list [list $core_margin $west_x]]
for {set i 0} {$i < 4} {incr i} {
  set box [[lindex $slices $i] getBBox]
  lappend rail_regions [list [microns [$box xMax]] [expr {$i < 3 ? [microns [[[lindex $slices [expr {$i + 1}]] getBBox] xMin]] : $die_width - $core_margin}]]
}
foreach region $rail_regions {
  lassign $region from to
  set count [expr {max(1, int(($to - $from - 2.0) / $rail_strap_pitch) + 1)}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch \
    -offset [expr {$from + 1.0 - $core_margin}] -number_of_straps $count
}

# The strips under and over the slices have no M5, which their pins need,
# and their rails alone dropped 10% to 16% between the channels. M3 straps
# carry them to the strips' M6 pairs, and pdngen cuts them where the slices
# close M3.
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.5

# One M6 pair runs along the middle of each strip. The mesh over the slices
# starts just inside their south edge: from a pair in the south strip, the
# slice's rows along that edge were fed over 18 um of its M5 straps alone,
# and its drop was 0.96% against 0.8%. The M6 mesh has half the M7 pitch:
# at 20 um the channels' repeaters, fed over 10 um of M3 and M5, dropped
# 2.3% against the top's 1.2%.
set m6_pair [expr {2 * $m6_width + 0.096}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $mesh_pitch \
  -offset [expr {($slice_y - $m6_pair) / 2 - $core_margin}] -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {$slice_y + $mesh_start - $core_margin}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $mesh_pitch \
  -offset [expr {($slice_y + $slice_height + $die_height - $m6_pair) / 2 - $core_margin}] -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $mesh_pitch -offset 2.0

# The manifest SRAMs drew their power at 9 um of M6 from the nearest M7 and
# through one M5 strap in five: at 1.19% against 1.2% they had no margin.
# An M7 pair runs over the middle of the SRAMs, and they get their own M5
# and M6 straps below. A pair at that pitch over the whole column also took
# the column channel's M7, where the lane wires come down to the repeaters,
# and one of them was routed round over the north strip on M4 (slew 0.333 ns).
set sram_box [[lindex $srams 0] getBBox]
set sram_m7 [expr {([microns [$sram_box xMin]] + [microns [$sram_box xMax]]) / 2 - $core_margin - $m7_width - 0.048}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $mesh_pitch -offset $sram_m7 -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slice -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 0.2
add_pdn_stripe -grid sram -layer M6 -width $m6_width -spacing 0.096 -pitch $sram_m6_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# PINS
# South: over slice j the three stream words j of lanes 0 to 3, each die pin
# straight under the slice pin it feeds; stream controls and die busy under
# the east column. North: the scan ports chain by chain, a slice's chains
# over its own scan pins and the top's over the east column. Every south and
# north pin stays west of the revision B strip.
suppress_message PPL 70
for {set j 0} {$j < 4} {incr j} {
  set slice [lindex $slices $j]
  set origin [microns [[$slice getBBox] xMin]]
  foreach {slice_bus die_bus} {hw_word hw_tdata pg_word pg_tdata rp_word rp_tdata} {
    for {set i 0} {$i < 128} {incr i} {
      set bit [expr {128 * ($i / 32) + 32 * $j + $i % 32}]
      place_pin -pin_name "$die_bus\[$bit\]" -layer M5 \
        -location [list [expr {$origin + [slice_pin_x $slice "$slice_bus\[$i\]"]}] 0] -force_to_die_boundary
    }
  }
  for {set k 0} {$k < 16} {incr k} {
    foreach bus {scan_in scan_out} {
      place_pin -pin_name "$bus\[[expr {16 * $j + $k}]\]" -layer M5 \
        -location [list [expr {$origin + [slice_pin_x $slice "$bus\[$k\]"]}] $die_height] -force_to_die_boundary
    }
  }
}

set controls_end [expr {$column_x + 2.0 + ([llength $controls] - 1) * $column_pin_pitch}]
if {$controls_end > $pin_limit} {
  error "south pins reach [format %.3f $controls_end] um, past the revision B strip at [format %.3f $pin_limit] um"
}
place_edge_pins $controls south M5 [expr {$column_x + 2.0}] $controls_end

set top_scan {}
for {set chain 64} {$chain < 72} {incr chain} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $top_scan north M5 [expr {$column_x + 2.0}] \
  [expr {$column_x + 2.0 + ([llength $top_scan] - 1) * $column_pin_pitch}]

# West: the clock in line with the north strip, where its trunk runs, then
# reset, scan enable and the ring southwards. East: the power manager from
# south to north.
set west [ports_of {clk rst_n scan_en ring_clk ring_rst_n ring_in_data ring_in_valid ring_out_data ring_out_valid}]
set clock_y [expr {$slice_y + $slice_height + $north_strip * $row_height / 2}]
place_edge_pins [lreverse $west] west M4 [expr {$clock_y - 0.48 * ([llength $west] - 1)}] $clock_y
set east [ports_of {pm_holdup pm_budget pm_flushing pm_done pm_short pm_remaining}]
place_edge_pins $east east M4 [expr {$core_margin + 2.0}] [expr {$die_height - $core_margin - 2.0}]

check_macros
check_supply_pins
save_stage 1_floorplan
