# Placed timing at the loaded corner, then the congestion and timing of a
# trial global route that is not kept. Scan enable paths get a group of their
# own, since the flow gives them the shift cycle and they would hide the
# functional paths in the totals.
proc report_placed {} {
  estimate_parasitics -placement
  group_path -name scan_enable -from [get_ports scan_en]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > [report_file placed_setup.rpt]
  report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file placed_hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file placed_electrical.rpt]
  report_path_classes placed

  set summary [open [report_file placed_summary.txt] w]
  report_groups $summary placed
  puts $summary [format "setup_wns_ps %.1f" [ps [sta::worst_slack_cmd max]]]
  puts $summary [format "setup_tns_ps %.1f" [ps [sta::total_negative_slack_cmd max]]]
  puts $summary [format "hold_wns_ps %.1f" [ps [sta::worst_slack_cmd min]]]
  puts $summary [format "setup_failing_endpoints %d" [setup_failures]]

  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

  global_route -allow_congestion -verbose -congestion_iterations 30 \
    -congestion_report_file [report_file placed_congestion.rpt]
  estimate_parasitics -global_routing
  report_groups $summary routed
  puts $summary [format "routed_setup_wns_ps %.1f" [ps [sta::worst_slack_cmd max]]]
  puts $summary [format "routed_setup_tns_ps %.1f" [ps [sta::total_negative_slack_cmd max]]]
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > [report_file routed_setup.rpt]
  report_path_classes routed
  close $summary
}

proc setup_failures {} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
    incr count
  }
  return $count
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Worst setup path of each path group
proc report_groups {summary stage} {
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    puts $summary [format "%s_group_wns_ps %-16s %8.1f  %s -> %s" $stage [string map {" " _} [$path path_group]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# PATH CLASSES
# The worst setup path of each class of paths, a class being the pair of
# register groups (a register's name without its bit index and cell suffix)
# or ports (a port's name without its bit index) at its ends. Over the 4,000
# worst ends, one line a class, worst first: slack, ends, the logic depth
# (cells other than buffers and inverters), all cells after the start, and
# the largest fanout of a net on the path (flat; the top sees a slice pin as
# one load).
proc path_class {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0 || [regexp {^u_slice\d/} $name]} {
    # a port, or a slice pin seen from the top
    regsub {\[\d+\]$} $name {} name
    return $name
  }
  set inst [file dirname [string map {\\ {}} $name]]
  regsub {\$.*$} $inst {} inst
  regsub -all {\[\d+\]} $inst {[]} inst
  return $inst
}

proc report_path_classes {stage} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1 -sort_by_slack] {
    set key "[path_class [get_property $path startpoint]] -> [path_class [get_property $path endpoint]]"
    dict incr ends $key
    if {[dict exists $worst $key]} {
      continue
    }
    set cells 0
    set depth 0
    set fanout 0
    set seen {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
        set fanout [expr {max($fanout, [llength $loads])}]
      }
      set inst [$pin instance]
      if {$inst in $seen} {
        continue
      }
      lappend seen $inst
      set master [get_property $inst ref_name]
      if {[llength $seen] == 1} {
        continue
      }
      incr cells
      if {![regexp {^(BUF|INV|HB)} $master]} {
        incr depth
      }
    }
    dict set worst $key [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $depth $cells $fanout]
  }
  set channel [open [report_file ${stage}_classes.tsv] w]
  puts $channel "slack_ps\tends\tdepth\tcells\tfanout\tclass\tstart\tend"
  foreach key [dict keys $worst] {
    lassign [dict get $worst $key] slack start end depth cells fanout
    puts $channel [format "%.1f\t%d\t%d\t%d\t%d\t%s\t%s\t%s" $slack [dict get $ends $key] $depth $cells $fanout $key $start $end]
  }
  close $channel
}

# Setup and hold at the loaded corner after a stage, in the log and in a
# summary of its own
proc report_timing_summary {stage} {
  set summary [open [report_file ${stage}_summary.txt] w]
  report_groups $summary $stage
  puts $summary [format "setup_wns_ps %.1f" [ps [sta::worst_slack_cmd max]]]
  puts $summary [format "setup_tns_ps %.1f" [ps [sta::total_negative_slack_cmd max]]]
  puts $summary [format "hold_wns_ps %.1f" [ps [sta::worst_slack_cmd min]]]
  puts $summary [format "hold_tns_ps %.1f" [ps [sta::total_negative_slack_cmd min]]]
  puts $summary [format "setup_failing_endpoints %d" [setup_failures]]
  close $summary
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > [report_file ${stage}_setup.rpt]
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > [report_file ${stage}_hold.rpt]
  report_path_classes $stage
  puts "timing after $stage:\n[string trim [read_file [report_file ${stage}_summary.txt]]]"
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all {violation type:} [read_file $report]]
}

# PORT REGISTERS
# Clock pins of the registers on the given clock that an input reaches, or
# that reach an output, through logic alone. Ports matching skip (clocks,
# scan, asynchronous inputs) bound no register's budget.
proc port_register_clock_pins {clock skip} {
  set inputs [lmap port [all_inputs] { expr {[matches_any [get_full_name $port] $skip] ? [continue] : $port} }]
  set outputs [lmap port [all_outputs] { expr {[matches_any [get_full_name $port] $skip] ? [continue] : $port} }]
  set clock_pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} {
      dict set clock_pins [get_full_name [$pin instance]] $pin
    }
  }
  set ends {}
  if {$inputs ne {}} {
    lappend ends {*}[get_fanout -from $inputs -endpoints_only]
  }
  if {$outputs ne {}} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only]
  }
  set found {}
  foreach pin $ends {
    set register [get_full_name [$pin instance]]
    if {[dict exists $clock_pins $register]} {
      dict set found $register [dict get $clock_pins $register]
    }
  }
  return [dict values $found]
}

# Mean late clock arrival at the pins in ps. With several corners loaded
# the late arrival is the slowest corner's, while the early one would be the
# fastest corner's, so the two are never mixed here.
proc mean_clock_arrival_ps {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# ENDPOINT SLACKS
# The worst hold slack at FF and setup slack at SS of every end, as the stage
# times them, for scripts/correlate.py to hold against sign-off's.
proc write_endpoint_slacks {name} {
  set channel [open [report_file $name] w]
  set corners $::corners
  foreach {delay corner} {min ff max ss} {
    set scope {}
    if {[llength $corners] > 1} {
      if {$corner ni $corners} {
        continue
      }
      set scope [list -corner $corner]
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 {*}$scope] {
      puts $channel [format "%s\t%s\t%.3f\t%s\t%s" $delay $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
  close $channel
}
