source [file dirname [info script]]/../plp_top/setup.tcl

# REVISION A
set ::clock_tree_built 1
read_db $::env(START_DB)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# STRIP
# The same share of the east column's free area (the column less its two
# SRAMs) that revision A's floorplan reserved, rounded up to whole sites.
set site_width 0.054
set grid_x 0.432
set slices [macros_of $slice_master]
set srams [macros_of $sram_master]
set die [[block] getDieArea]
set core [[block] getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set column_x [snap [expr {[microns [[[lindex $slices end] getBBox] xMax]] + $column_channel}] $grid_x]
set column_width [expr {$die_width - $column_x}]

set sram_area 0.0
foreach sram $srams {
  set box [$sram getBBox]
  set sram_area [expr {$sram_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set column_cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [microns [[$inst getBBox] xMin]] >= $column_x} {
    set column_cell_area [expr {$column_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

set strip [expr {$revision_b_share * ($column_width * $die_height - $sram_area) / $die_height}]
set strip_without_cells [expr {$revision_b_share * ($column_width * $die_height - $sram_area - $column_cell_area) / $die_height}]
set strip_sites [expr {int(ceil($strip / $site_width - 1e-6))}]
set strip [expr {$strip_sites * $site_width}]
set edge [expr {[$die xMax] - [dbu $strip]}]
set core_edge [expr {$edge - ([$die xMax] - [$core xMax])}]
puts [format "narrow: die %.3f to %.3f um, strip %.3f um (%d sites), column %.3f um with %.1f um2 of cells; without them the share would be %.3f um" \
  $die_width [microns $edge] $strip $strip_sites $column_width $column_cell_area $strip_without_cells]

# Every instance's place before the edit, to find the ones that move
set before {}
foreach inst [[block] getInsts] {
  dict set before $inst [$inst getLocation]
}

# OUTLINE, ROWS AND TRACKS
remove_fillers
[block] setDieArea [odb::Rect [$die xMin] [$die yMin] $edge [$die yMax]]
[block] setCoreArea [odb::Rect [$core xMin] [$core yMin] $core_edge [$core yMax]]

foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $core_edge} {
    continue
  }
  lassign [$row getOrigin] x y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [expr {($core_edge - $x) / $spacing}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create [block] $name $site $x $y $orient HORIZONTAL $count $spacing
  }
}

foreach grid [[block] getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# END CAPS
# The end caps and taps in the strip go, and each row that reaches the new
# edge gets an end cap there, of the same cell, orientation and name as the
# one it had at the old edge.
set endcap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set endcap_names {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] xMax] > $core_edge} {
    if {[string match PHY_EDGE_*_Right_* [$inst getName]]} {
      dict set endcap_names [lindex [$inst getLocation] 1] [$inst getName]
    }
    odb::dbInst_destroy $inst
  }
}
set endcap_x [expr {$core_edge - [$endcap_master getWidth]}]
set endcaps 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box xMax] != $core_edge} {
    continue
  }
  set y [$box yMin]
  set name [expr {[dict exists $endcap_names $y] ? [dict get $endcap_names $y] : "PHY_EDGE_[$row getName]_Right"}]
  set endcap [odb::dbInst_create [block] $endcap_master $name]
  $endcap setOrient [expr {[$row getOrient] eq "R0" ? "MY" : "R180"}]
  $endcap setLocation $endcap_x $y
  $endcap setPlacementStatus LOCKED
  incr endcaps
}
puts "narrow: [dict size $endcap_names] end caps removed, $endcaps placed at the new edge"

# POWER GRID
# Rails and horizontal straps end at the new core edge, and vertical straps,
# via stacks and vias beyond it go. The rails' M1 to M2 via arrays are
# rebuilt with fewer cuts, since a via cannot be cut.
set trimmed 0
set removed 0
set shortened 0
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $core_edge} {
        continue
      }
      if {![$box isVia]} {
        if {[$box xMin] < $core_edge - [$box getDY] && [$box getDX] > [$box getDY]} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] $core_edge [$box yMax] [$box getWireShapeType]
          incr trimmed
        } else {
          incr removed
        }
        odb::dbSBox_destroy $box
        continue
      }
      set via [$box getBlockVia]
      if {[$box xMin] < $core_edge && $via ne "NULL" && [$via hasParams] && [[$via getViaParams] getNumCutCols] > 4} {
        set params [$via getViaParams]
        set cut_step [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
        set drop [expr {int(ceil(double([$box xMax] - $core_edge) / $cut_step))}]
        set columns [expr {[$params getNumCutCols] - $drop}]
        set name "[$via getName]_$columns"
        set shorter [[block] findVia $name]
        if {$shorter eq "NULL"} {
          set shorter [odb::dbVia_create [block] $name]
          $shorter setViaGenerateRule [$via getViaGenerateRule]
          $params setNumCutCols $columns
          $shorter setViaParams $params
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $shorter [expr {$x - $drop * $cut_step / 2}] $y [$box getWireShapeType]
        incr shortened
      } else {
        incr removed
      }
      odb::dbSBox_destroy $box
    }
  }
}
puts "narrow: grid $trimmed wires trimmed, $removed wires and vias removed, $shortened rail vias shortened"

# PINS
# The power manager's pins move to the new edge at their old heights, on
# their own layer, which keeps their order.
global_route -start_incremental
set moved_pins {}
foreach bterm [[block] getBTerms] {
  if {![string match pm_* [$bterm getName]]} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list [microns $edge] $y] -force_to_die_boundary
  lappend moved_pins $bterm
}
puts "narrow: [llength $moved_pins] pins moved to the new edge"

# CELLS IN THE STRIP
# They are set just inside the end caps at their own heights and legalized
# there. Every other cell is locked meanwhile, so only these move. Tie cells
# count: release 2.0's revision A has nine of them in the strip.
set displaced {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && [$box xMax] > $endcap_x} {
    set x [expr {$endcap_x - [$box dx]}]
    set x [expr {$x - ($x - [$core xMin]) % [dbu $site_width]}]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    lappend displaced $inst
  }
}
set standing {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $displaced} {
    lappend standing $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
check_legal

# ROUTES
# Every net of a moved cell or pin, and every net with wire beyond the new
# edge, loses its wires and is routed again.
set moved_cells {}
set longest 0
foreach inst [[block] getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] ne [$inst getLocation]} {
    lappend moved_cells $inst
    lassign [dict get $before $inst] x y
    lassign [$inst getLocation] new_x new_y
    set longest [expr {max($longest, abs($new_x - $x) + abs($new_y - $y))}]
  }
}
set rerouted {}
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted $net 1
    }
  }
}
foreach bterm $moved_pins {
  dict set rerouted [$bterm getNet] 1
}
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  if {[[$wire getBBox] xMax] > $core_edge} {
    dict set rerouted $net 1
  }
}
foreach net [dict keys $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "narrow: %d cells out of the strip, %d cells moved, at most %.3f um, %d nets to route again" \
  [llength $displaced] [llength $moved_cells] [microns $longest] [dict size $rerouted]]

global_route -end_incremental -congestion_report_file [report_file narrow_congestion.rpt]
detailed_route -output_drc [report_file narrow_drc.rpt] -verbose 1
puts "narrow: [route_violations [report_file narrow_drc.rpt]] route violations"

filler_placement $fill_cells
global_connect
check_legal
save_stage 10_eco
