source [file dirname [info script]]/../$::env(LEVEL)/setup.tcl

# ECO FILE
# One command a line, names as the netlist writes them:
#   new net NET
#   disconnect INST PIN
#   connect INST PIN NET        (the pin must be free: disconnect it first)
#   add CELL INST X Y           (um, lower left; a new cell, so no longer metal-only)
set commands {}
set channel [open $::env(ECO_FILE)]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {$words ne {}} {
    lappend commands [list $number {*}$words]
  }
}
close $channel
puts "eco: [llength $commands] commands in $::env(ECO_FILE)"

read_db $::env(START_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The database escapes the brackets of bus bits in names, the netlist does not
proc find_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [[block] find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no [string tolower $kind] $name"
}

proc find_pin {inst_name pin_name} {
  set iterm [[find_object Inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "eco: $inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

proc timer_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# STATE BEFORE THE EDIT
set cells_before {}
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Each net's text in the NETS section of a DEF: the net's name, its pins and
# its wiring
proc def_net_texts {path} {
  set texts {}
  set channel [open $path]
  while {[gets $channel line] >= 0 && ![string match {NETS *} $line]} {}
  set name {}
  while {[gets $channel line] >= 0 && ![string match {END NETS*} $line]} {
    if {[regexp {^\s*- (\S+)} $line -> first]} {
      set name $first
      set text {}
    }
    append text $line \n
    if {$name ne {} && [string match {*;} [string trimright $line]]} {
      dict set texts $name $text
      set name {}
    }
  }
  close $channel
  return $texts
}
set start_def [file join $::env(RESULTS_DIR) start.def]
write_def $start_def

# DONT_TOUCH LIFTED
# Spares and their tie nets are dont_touch. It is lifted on every instance
# and net that the file names or reaches, and set again after the route.
set kept_insts {}
set kept_nets {}
proc lift {object store} {
  upvar #0 $store kept
  if {![dict exists $kept $object]} {
    dict set kept $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
}

# EDIT
global_route -start_incremental
set touched {}
set added {}
set fill_removed {}
set used_spares {}
foreach command $commands {
  set words [lassign $command number verb]
  switch -- $verb {
    new {
      lassign $words kind name
      if {$kind ne "net" || [llength $words] != 2} {
        error "eco: line $number: new net NAME"
      }
      if {[[block] findNet $name] ne "NULL"} {
        error "eco: line $number: net $name exists"
      }
      set net [odb::dbNet_create [block] $name]
      dict set touched $net 1
      dict set kept_nets $net 0
    }
    disconnect {
      if {[llength $words] != 2} {
        error "eco: line $number: disconnect INST PIN"
      }
      set iterm [find_pin {*}$words]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: line $number: [join $words /] is on no net"
      }
      lift [$iterm getInst] kept_insts
      lift $net kept_nets
      $iterm disconnect
      dict set touched $net 1
    }
    connect {
      if {[llength $words] != 3} {
        error "eco: line $number: connect INST PIN NET"
      }
      lassign $words inst_name pin_name net_name
      set iterm [find_pin $inst_name $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        error "eco: line $number: $inst_name/$pin_name is on [timer_name [$iterm getNet]]; disconnect it first"
      }
      set net [find_object Net $net_name]
      lift [$iterm getInst] kept_insts
      lift $net kept_nets
      $iterm connect $net
      dict set touched $net 1
    }
    add {
      if {[llength $words] != 4} {
        error "eco: line $number: add CELL INST X Y"
      }
      lassign $words cell name x y
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "eco: line $number: no cell $cell"
      }
      set row {}
      foreach candidate [[block] getRows] {
        set box [$candidate getBBox]
        if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax] && [dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax]} {
          set row $candidate
        }
      }
      if {$row eq {}} {
        error "eco: line $number: ($x, $y) um lies in no row"
      }
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set left [expr {[$box xMin] + ([dbu $x] - [$box xMin]) / $site * $site}]
      set inst [odb::dbInst_create [block] $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus PLACED
      lappend added $inst

      # Fill under the new cell goes
      set cell_box [$inst getBBox]
      foreach other [[block] getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [matches_any [[$other getMaster] getName] $fill_cells]
            && [$other_box xMin] < [$cell_box xMax] && [$cell_box xMin] < [$other_box xMax]
            && [$other_box yMin] < [$cell_box yMax] && [$cell_box yMin] < [$other_box yMax]} {
          lappend fill_removed [$other getName]
          odb::dbInst_destroy $other
        }
      }
      puts [format "eco: %s (%s) placed at (%.3f, %.3f) um in %s, %d fill cells removed" $name $cell \
        [microns $left] [microns [$box yMin]] [$row getName] [llength $fill_removed]]
    }
    default {
      error "eco: line $number: unknown command $verb"
    }
  }
}
foreach inst [dict keys $kept_insts] {
  if {[string match spare_* [$inst getName]]} {
    lappend used_spares [$inst getName]
  }
}
if {$added ne {}} {
  global_connect
  check_legal
}

# ROUTE
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets lose their wires: [join [lsort [lmap net [dict keys $touched] {timer_name $net}]] { }]"
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

# A pin without an access point (DRT-1231) can stop the route on a net that
# was not touched. That net's wires go too, and the route runs again.
set drc_report [report_file eco_drc.rpt]
if {[catch {tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
  set blocked {}
  foreach {line name} [regexp -all -inline -line {^\[(?:ERROR|WARNING) DRT-1231\].*?\m(?:net|Net)\s+(\S+)} $route_log] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      dict set blocked $net 1
    }
  }
  if {$blocked eq {}} {
    error $message
  }
  puts "eco: DRT-1231 on [dict size $blocked] nets, which lose their wires and are routed again"
  global_route -start_incremental
  foreach net [dict keys $blocked] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $net 1
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}
if {[route_violations $drc_report] > 0} {
  detailed_route -output_drc $drc_report -verbose 1
}
set violations [route_violations $drc_report]
puts "eco: $violations route violations"
check_antennas -report_file [report_file eco_antennas.rpt]

# DONT_TOUCH RESTORED
# The spares in use and the nets of the patch stay dont_touch, so that no
# later repair undoes the fix.
dict for {inst kept} $kept_insts {
  $inst setDoNotTouch [expr {$kept || [string match spare_* [$inst getName]]}]
}
dict for {net kept} $kept_nets {
  set on_spare 0
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      set on_spare 1
    }
  }
  $net setDoNotTouch [expr {$kept || $on_spare}]
}

# CHANGES
# Every cell against its start, fill included
set cells_after {}
foreach inst [[block] getInsts] {
  dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set counts {cells_added 0 cells_removed 0 cells_moved 0 cells_resized 0}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict incr counts cells_added
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    dict incr counts cells_resized
  }
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    dict incr counts cells_moved
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict incr counts cells_removed
  }
}

# Input pins on the touched nets but the tie nets, whose paths the timing
# sessions compare with the start layout's. A used spare's pins are in the
# start layout too, on their tie nets, so their paths read as none there.
set channel [open [report_file eco_pins.txt] w]
foreach net [dict keys $touched] {
  if {[regexp {^spare_b\d+_(high|low)$} [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      puts $channel "[timer_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
}
close $channel

# SAVE
# The DEF comes first, since the wires are compared in it as sign-off
# compares them, and the database last, which make takes as the stage's end.
# The router may rewire neighbours of the touched nets, and those count too.
write_def $::env(RESULTS_DIR)/final.def
set wires_before [def_net_texts $start_def]
set wires_after [def_net_texts [file join $::env(RESULTS_DIR) final.def]]
file delete $start_def
set touched_names [lmap net [dict keys $touched] {$net getName}]
set rerouted {}
dict for {name text} $wires_after {
  if {$name in $touched_names} {
    lappend rerouted [list [string map {\\ {}} $name] touched]
  } elseif {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $text} {
    lappend rerouted [list [string map {\\ {}} $name] neighbour]
  }
}
set rerouted [lsort -index 0 $rerouted]

set channel [open [report_file eco_changes.txt] w]
dict for {key value} $counts {
  puts $channel "$key $value"
}
puts $channel "nets_rerouted [llength $rerouted]"
puts $channel "route_violations $violations"
puts $channel "metal_only [expr {[tcl::mathop::+ {*}[dict values $counts]] == 0 ? "yes" : "no"}]"
foreach name [lsort $used_spares] {
  puts $channel "spare $name"
}
foreach inst $added {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $fill_removed {
  puts $channel "fill_removed $name"
}
foreach net $rerouted {
  puts $channel "rerouted [join $net { }]"
}
close $channel
puts "eco: [string trim [read_file [report_file eco_changes.txt]]]"

write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/final.v
write_db $::env(RESULTS_DIR)/final.odb
