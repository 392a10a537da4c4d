# Loads the database that a stage left, with the constraints and wire values.
proc open_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_constraints
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  bar_cells
  if {[info exists ::env(LAYOUT_SETTINGS)]} {
    eval $::env(LAYOUT_SETTINGS)
  }
}

# Every stage leaves a database for the next one and a DEF for the open tools
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# Stops the flow on what later stages would carry along unseen: an endpoint
# without constraints, a cell or macro off its site, a supply net in pieces.
proc check_design {} {
  set report [report_file unconstrained.rpt]
  check_setup -unconstrained_endpoints > $report
  if {[file size $report] > 0} {
    error "unconstrained endpoints, listed in $report"
  }
  check_placement
  foreach net {VDD VSS} {
    check_power_grid -net $net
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

# Joins each macro clock pin to the leaf net of the register tree whose
# driver stands nearest to it
proc hang_on_register_tree {pins} {
  set leaves {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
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
