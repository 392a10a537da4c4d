foreach script {library.tcl stage.tcl} {
  source [file join [file dirname [info script]] .. flow common $script]
}

set corner $::env(CORNER)
set layout $::env(LAYOUT)
set skew_limit [expr {[info exists ::env(PORT_SKEW_LIMIT)] ? $::env(PORT_SKEW_LIMIT) : 12.0}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/plp_slice.sdc"}]

# ROUTED SLICE
# One corner a session, since with several loaded the fast view takes slow
# values.
set sram fakeram_256x128
read_kit $corner [list $::env(PLATFORM_DIR)/lef/$sram.lef] [list $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib]
read_db $layout/final.odb
set ::clock_tree_built 1
read_checked_sdc $sdc
timer_settings
set_propagated_clock [all_clocks]
read_spef $layout/final.spef

# PORT REGISTERS
# Registers reached from an input or reaching an output through logic alone.
# Clock, reset, scan enable and scan ports bound no budget at the pins.
proc budgeted {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name ni {clk scan_en rst_n} && ![string match scan_* $name]} {
      lappend kept $port
    }
  }
  return $kept
}

set clock_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
}
set ends [concat [get_fanout -from [budgeted [all_inputs]] -endpoints_only] \
  [get_fanin -to [budgeted [all_outputs]] -startpoints_only]]
set port_registers {}
foreach pin $ends {
  set register [get_full_name [$pin instance]]
  if {[dict exists $clock_pins $register]} {
    dict set port_registers $register [dict get $clock_pins $register]
  }
}

# Each register's arrival lies midway between its early and late clock arrival
set arrivals {}
dict for {register pin} $port_registers {
  lappend arrivals [list $register [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]]
}
if {[llength $arrivals] == 0} {
  error "no port register found on clk"
}

set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
set offsets [lsort -real -index 1 [lmap entry $arrivals { list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}] }]]
set earliest [lindex $offsets 0 1]
set latest [lindex $offsets end 1]
set farthest [expr {max(-$earliest, $latest)}]

# REPORT
puts [format "port registers %s: %d on clk, mean %.1f ps, from %+.1f to %+.1f ps (range %.1f), farthest %.1f ps, limit %.1f ps" \
  $corner [llength $offsets] $mean $earliest $latest [expr {$latest - $earliest}] $farthest $skew_limit]

# Spread by group of the hierarchy, with the clock gate's branch named apart
set groups {}
foreach entry $offsets {
  set name [lindex $entry 0]
  regsub {\[\d+\]\$_.*$|\$_.*$} $name {} group
  regsub {\[\d+\]$} $group {} group
  dict lappend groups $group [lindex $entry 1]
}
puts "by group:"
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts [format "  %-48s %5d  mean %+6.1f  from %+6.1f to %+6.1f ps" $group [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts "earliest:"
foreach entry [lrange $offsets 0 9] {
  puts [format "  %+7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "latest:"
foreach entry [lreverse [lrange $offsets end-9 end]] {
  puts [format "  %+7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}

if {$farthest > $skew_limit} {
  puts "PORT SKEW FAIL $corner: [format %.1f $farthest] ps from the mean, over $skew_limit ps"
  exit 1
}
puts "PORT SKEW PASS $corner: [format %.1f $farthest] ps from the mean"
