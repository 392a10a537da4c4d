foreach script {library.tcl stage.tcl} {
  source [file join [file dirname [info script]] .. flow common $script]
}

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set report_dir $::env(REPORT_DIR)
set skew_limit $::env(PORT_SKEW_LIMIT)
file mkdir $report_dir

# KIT AND NETLISTS
# Both levels are read as netlists and linked with their hierarchy kept, so
# that each slice copy takes the slice's own parasitics by its path.
set platform $::env(PLATFORM_DIR)
set srams {fakeram_256x128 fakeram_256x64}
read_kit $corner \
  [lmap sram $srams { string cat $platform/lef/$sram.lef }] \
  [lmap sram $srams { string cat $platform/lib/NLDM/$sram.lib }]

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier plp_top

# PARASITICS
set slices [get_cells -filter "ref_name =~ plp_slice*" *]
if {[llength $slices] == 0} {
  error "no slice instance in $::env(TOP_NETLIST)"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, which the
# constraints measure once they know the tree stands.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
timer_settings
set_propagated_clock [all_clocks]

# Drivers with no parasitics are allowed only where they drive no net, such
# as the unused carry outputs of full adders.
tee -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  error "$unannotated driven nets have no parasitics"
}

# SETUP AND HOLD
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/$name.hold.rpt

set figures [dict create \
  setup_wns_ps [format %.1f [worst_slack -max]] \
  setup_tns_ps [format %.1f [total_negative_slack -max]] \
  hold_wns_ps [format %.1f [worst_slack -min]] \
  hold_tns_ps [format %.1f [total_negative_slack -min]] \
  setup_violations [sta::endpoint_violation_count max] \
  hold_violations [sta::endpoint_violation_count min] \
]

# Paths between registers alone, leaving out those that start or end at a port
foreach {delay key} {max register_setup_wns_ps min register_hold_wns_ps} {
  set slacks {}
  foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $delay -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  dict set figures $key [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# END SLACKS
# The worst hold slack of every end at FF, or setup slack at SS, for holding
# the flat timing inside the slices against the slice's own
# (scripts/flat_vs_block.py)
set ends_file [open $report_dir/$name.ends.tsv w]
foreach path [find_timing_paths -path_delay [expr {$corner eq "ff" ? "min" : "max"}] \
    -group_path_count 10000000 -endpoint_path_count 1] {
  puts $ends_file [format "%.3f\t%s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $ends_file

# PORT REGISTERS
# The clock ports, the scan enable (held by case analysis in both modes) and
# the asynchronous inputs, which enter synchronizers, bound no register's
# budget, so they are left out.
set unbudgeted {clk ring_clk scan_en rst_n ring_rst_n pm_holdup}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $unbudgeted} {
    lappend inputs $port
  }
}

set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

# The walk from the ports stops at the slices' pins, so it goes on from
# every slice pin on a net that it reached.
proc net_names {pins} {
  set names {}
  foreach pin $pins {
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set names [get_full_name $net] 1
    }
  }
  return $names
}

set reached [net_names [get_fanout -from $inputs]]
set feeding [net_names [get_fanin -to [all_outputs]]]
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input" && [dict exists $reached [get_full_name $net]]} {
      lappend slice_inputs $pin
    }
    if {$direction eq "output" && [dict exists $feeding [get_full_name $net]]} {
      lappend slice_outputs $pin
    }
  }
}

set ends [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]]
if {[llength $slice_inputs] > 0} {
  lappend ends {*}[get_fanout -from $slice_inputs -endpoints_only]
}
if {[llength $slice_outputs] > 0} {
  lappend ends {*}[get_fanin -to $slice_outputs -startpoints_only]
}

set port_registers {}
foreach pin $ends {
  set register [get_full_name [$pin instance]]
  if {[dict exists $clock_pins $register]} {
    dict set port_registers $register [dict get $clock_pins $register]
  }
}

# Each register's arrival lies midway between its early and late clock
# arrival, and the registers of each clock are held to their own mean.
set arrivals {}
dict for {register pin} $port_registers {
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  dict lappend arrivals $clock [list $register $arrival]
}

set skew_report [open $report_dir/$name.skew.rpt w]
set skew_failed 0
dict for {clock entries} $arrivals {
  set times [lmap entry $entries { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offsets [lmap entry $entries { list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}] }]
  set ranked [lsort -real -decreasing -index 2 [lmap entry $offsets { list {*}$entry [expr {abs([lindex $entry 1])}] }]]
  set worst [lindex $ranked 0 2]
  dict set figures port_registers_$clock [llength $entries]
  dict set figures port_mean_${clock}_ps [format %.1f $mean]
  dict set figures port_skew_${clock}_ps [format %.1f $worst]
  if {$worst > $skew_limit} {
    set skew_failed 1
  }
  puts $skew_report "$clock: [llength $entries] port registers, mean [format %.1f $mean] ps, farthest [format %.1f $worst] ps from it"
  set levels {}
  foreach entry $offsets {
    set level [expr {[regexp {^(u_slice[^/]*)/} [lindex $entry 0] -> slice] ? $slice : "top"}]
    dict lappend levels $level [lindex $entry 1]
  }
  dict for {level values} $levels {
    puts $skew_report [format "  %-10s %5d registers, mean %+6.1f ps, from %+6.1f to %+6.1f ps" $level [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set ordered [lsort -real -index 1 $offsets]
  foreach entry [concat [lrange $ordered 0 9] [lrange $ordered end-9 end]] {
    puts $skew_report [format "  %+7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}
close $skew_report

if {![dict exists $figures port_registers_clk]} {
  error "no port register found on clk"
}

# FIGURES
set figure_file [open $report_dir/$name.figures w]
dict for {key value} $figures {
  puts $figure_file "$key $value"
}
close $figure_file

puts "flat timing $name: setup [dict get $figures setup_wns_ps] ps, hold [dict get $figures hold_wns_ps] ps, port skew [dict get $figures port_skew_clk_ps] ps on clk"
set failures {}
if {[dict get $figures setup_wns_ps] < 0} {
  lappend failures "setup [dict get $figures setup_wns_ps] ps"
}
if {[dict get $figures hold_wns_ps] < 0} {
  lappend failures "hold [dict get $figures hold_wns_ps] ps"
}
if {$skew_failed} {
  lappend failures "port register skew over $skew_limit ps"
}
if {[llength $failures] > 0} {
  puts "FLAT TIMING FAIL $name: [join $failures {, }]"
  exit 1
}
puts "FLAT TIMING PASS $name"
