# Loads the database that a stage left, with the constraints and wire values.
proc open_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_constraints
}

proc read_constraints {} {
  read_checked_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  bar_cells
  timer_settings
}

# The router's own settings (LAYOUT_SETTINGS, from the flow's make include),
# which the timing checks read too, so that they time as the stages do
proc timer_settings {} {
  if {[info exists ::env(LAYOUT_SETTINGS)]} {
    eval $::env(LAYOUT_SETTINGS)
  }
}

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick from the timing at hand. Read before the parasitics,
# they picked it on unloaded wires: on release 1.0's top that was a register
# clocked 18 ps later than sign-off's pick, and every hold check on an input
# port read 18 ps better than at sign-off. A stage therefore reads them again
# once its parasitics are in place, in the order of sign-off's sessions.
proc constraints_on_wires {} {
  read_checked_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# The timer only warns about a name that matches nothing, and a constraint
# on it then silently does nothing. Such a warning stops the flow.
proc read_checked_sdc {file} {
  tee -variable messages [list read_sdc $file]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} $messages]
  if {$unmatched ne {}} {
    error "constraints in $file match nothing:\n[join $unmatched \n]"
  }
}

# Every stage leaves a database for the next one and a DEF for the open tools
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# Stops the flow on what later stages would carry along unseen: an endpoint
# without constraints, an illegal macro, a supply pin left open.
proc check_design {} {
  check_constrained
  check_macros
  check_supply_pins
}

# Legal rows and supply nets in one piece, once the cells are legalized
proc check_legal {} {
  check_placement
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_constrained {} {
  set report [report_file unconstrained.rpt]
  check_setup -verbose -unconstrained_endpoints > $report
  if {[file size $report] > 0} {
    error "unconstrained endpoints, listed in $report"
  }
}

# Every macro lies inside the core, overlaps no other macro, and has each
# signal pin on a routing track of the pin's layer.
proc check_macros {} {
  set core [[block] getCoreArea]
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set inst [lindex $macros $i]
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    foreach other [lrange $macros [expr {$i + 1}] end] {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    set off_track [pins_off_track $inst]
    if {$off_track > 0} {
      lappend faults "$name has $off_track signal pins off the routing tracks"
    }
  }
  if {$faults ne {}} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] inside the core, apart and on the tracks"
}

proc pins_off_track {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getMPins] eq {}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [[block] findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set tracks [$grid getGridY]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      incr count
    }
  }
  return $count
}

# Every supply pin of every instance is on a supply net of its own kind
proc check_supply_pins {} {
  set faults {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$faults ne {}} {
    error "[llength $faults] supply pins are not on a supply net of their kind, such as:\n[join [lrange $faults 0 9] \n]"
  }
}

proc report_file {name} {
  file mkdir $::env(RESULTS_DIR)/reports
  return $::env(RESULTS_DIR)/reports/$name
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Rounds down to a whole number of steps
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Instances whose master is a block, such as SRAMs and hardened slices
proc macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Placement keep-out of a given width around a macro
proc keep_out {inst halo} {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}

# A region whose box holds the given cells; other cells may share it
proc fence {name box insts} {
  set region [odb::dbRegion_create [block] $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  foreach inst $insts {
    $region addInst $inst
  }
  puts "fence: $name holds [llength $insts] cells"
}

# Registers of a clock, with the logic that feeds only them
proc clock_domain_cells {clock} {
  set members {}
  foreach register [all_registers -clock $clock -cells] {
    dict set members [sta::sta_to_db_inst $register] 1
  }
  return [with_feeding_logic $members]
}

proc with_feeding_logic {members} {
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [[block] getInsts] {
      if {[dict exists $members $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set loads 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          set inside 0
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $members [$load getInst]]} {
              set inside 0
            }
          }
        }
      }
      if {$inside && $loads > 0} {
        dict set members $inst 1
        set grown 1
      }
    }
  }
  return [dict keys $members]
}

# Joins each macro clock pin to the register tree, on the net that feeds the
# leaf buffer nearest to it. The SRAM's clock then comes one buffer ahead of
# the flops, which its read path, the longest in a slice, needs more than its
# write path does.
# Only buffers that the clock reaches through buffers alone are candidates: a
# net behind a clock gate stops while the gate is off, and the SRAM would
# then miss its reads and writes. Trunk buffers are no candidates either: at
# the top a trunk buffer of the east column once lay nearest to a manifest
# SRAM, which was then clocked 370 ps ahead of its flops and kept 2.6 ps of
# setup at sign-off.
proc hang_on_register_tree {pins} {
  set free_nets [list [[block] findNet clk]]
  set leaves {}
  for {set index 0} {$index < [llength $free_nets]} {incr index} {
    set net [lindex $free_nets $index]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set output [[$driver findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        if {[drives_registers $output]} {
          lappend leaves [list $net {*}[$driver getLocation]]
        }
        if {[lsearch -exact $free_nets $output] < 0} {
          lappend free_nets $output
        }
      }
    }
  }
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set best {}
    set distance inf
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $net
      }
    }
    $pin connect $best
  }
}

# Whether a clock net drives the clock pin of a flip-flop
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [matches_any [[[$iterm getInst] getMaster] getName] {DFF* SDF* ASYNC*}]} {
      return 1
    }
  }
  return 0
}
