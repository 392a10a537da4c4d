# Reads the kit for one corner or more (ss, tt, ff): technology, the three Vt
# flavours of cells, and the macros named by their LEF and Liberty files.
# With more than one, each corner gets its own cell libraries and a copy of
# the macros' views.
proc read_kit {corners macro_lefs macro_libs} {
  set platform $::env(PLATFORM_DIR)

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }

  set by_corner {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set by_corner [list -corner $corner]
    }
    set tag [dict get {ss SS tt TT ff FF} $corner]

    # LVT first, so that its cells set the defaults
    foreach vt {LVT RVT SLVT} {
      foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        read_liberty {*}$by_corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag].lib.gz
      }
      read_liberty {*}$by_corner [sequential_liberty $vt $tag]
    }
    foreach lib [string map [list @CORNER@ $corner] $macro_libs] {
      read_liberty {*}$by_corner $lib
    }
  }
}

# The sequential cells' Liberty: the copy without the clock gates' enable
# condition on their clock arc (KIT_LIBERTY, made by the Makefile), so that
# the timer passes the clock through the gates as sign-off does.
proc sequential_liberty {vt tag} {
  if {![info exists ::env(KIT_LIBERTY)]} {
    error "KIT_LIBERTY names no folder of the sequential cells' Liberty copies"
  }
  set path $::env(KIT_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  if {![file exists $path]} {
    error "$path is missing"
  }
  return $path
}

# Cells that neither repair nor placement may add. Clock gates stay free,
# since repair only resizes them: an ICGx1 that drives the root of its gated
# tree set that branch over 100 ps late at FF.
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
}

# Hold repair alone may use the delay cells, which need far fewer cells than
# buffers where a path lacks 15 ps or more at FF. The router's own options for
# hold repair come from the flow's settings (HOLD_REPAIR_OPTIONS).
#
# Every call writes reports/hold_STAGE.tsv, which scripts/hold_account.py
# tables: the ends under the margin before the repair, with their slack and
# startpoint, and each delay cell that the repair put in or sized, with the
# pin that it drives at the end of its chain. The repair keeps each level's
# hold_setup_margin of setup slack on the paths that it lengthens.
proc repair_hold {margin buffer_percent} {
  set before [delay_cells]
  set ends [hold_ends_under $margin]
  unset_dont_use {HB*xp67_ASAP7*}
  set options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]
  repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin -max_buffer_percent $buffer_percent {*}$options
  set_dont_use {HB*xp67_ASAP7*}
  write_hold_record $::env(STAGE) $margin $before $ends
}

# Instances whose master is a delay cell, name to master
proc delay_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match HB*xp67_ASAP7* $master]} {
      dict set found [$inst getName] $master
    }
  }
  return $found
}

# {endpoint startpoint start_kind end_kind slack_ps} of every end whose
# worst hold slack over the loaded corners is under the margin
proc hold_ends_under {margin} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    set slack [get_property $path slack]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] end] <= $slack} {
      continue
    }
    set start [get_property $path startpoint]
    dict set worst $name [list $name [get_full_name $start] [pin_kind $start] [pin_kind $end] $slack]
  }
  return [dict values $worst]
}

# port, macro (a pin of an SRAM or a hardened block) or cell
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return macro
  }
  return cell
}

proc write_hold_record {stage margin before ends} {
  set channel [open [report_file hold_$stage.tsv] w]
  puts $channel "margin_ps\t$margin"
  foreach end $ends {
    lassign $end name start start_kind end_kind slack
    puts $channel [format "end\t%s\t%s\t%s\t%s\t%.2f" $name $start $start_kind $end_kind $slack]
  }
  dict for {name master} [delay_cells] {
    if {[dict exists $before $name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    set how [expr {[string match hold* $name] ? "added" : "sized"}]
    puts $channel "cell\t$name\t$master\t$how\t[chain_end $inst]"
  }
  close $channel
}

# The pin at the end of a chain of delay cells: the first load that is no
# delay cell, or the first one found where the chain forks
proc chain_end {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return -
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match HB*xp67_ASAP7* [[$load getMaster] getName]]} {
        set next $load
        continue
      }
      # The database escapes brackets in names, the timer does not
      return [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    if {$next eq {}} {
      return -
    }
    set inst $next
  }
  return -
}

# THRESHOLD RECOVERY
# An RVT cell draws about an eighth less internal power than its LVT twin,
# on the same footprint and pins, but it is slower. A cell goes to RVT where
# every pin keeps the setup margin at SS and its inputs keep the hold margin
# at FF, judged after the swap, since an RVT flop's own setup and
# clock-to-output cost up to 26 ps. The cells that miss go back to LVT. The
# twins differ only in their implant layers, so routed wires stay as they
# are. Spares stay as placed.
proc rvt_fits {inst setup_margin hold_margin} {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[get_property $pin slack_max] < $setup_margin
        || ([$iterm isInputSignal] && [get_property $pin slack_min] < $hold_margin)} {
      return 0
    }
  }
  return 1
}

proc swap_to_rvt {insts setup_margin hold_margin} {
  set tried {}
  set kept 0
  foreach inst $insts {
    if {![regexp {^(.+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> cell]} {
      continue
    }
    if {![rvt_fits $inst $setup_margin $hold_margin]} {
      incr kept
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    lappend tried $inst $cell
  }

  set swapped 0
  set returned 0
  foreach {inst cell} $tried {
    if {[rvt_fits $inst $setup_margin $hold_margin]} {
      incr swapped
    } else {
      $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
      incr returned
    }
  }
  return [list $swapped [expr {$kept + $returned}] $returned]
}

# The scan flops, without the spares
proc lvt_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH*_ASAP7_75t_L [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc swap_flops_to_rvt {setup_margin hold_margin} {
  lassign [swap_to_rvt [lvt_flops] $setup_margin $hold_margin] swapped kept returned
  puts "flops: $swapped swapped to RVT, $kept kept for their slack ($returned of them back after the swap)"
}
