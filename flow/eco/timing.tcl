source [file dirname [info script]]/../$::env(LEVEL)/setup.tcl

# One corner (CORNER) and one mode (SIGNOFF_MODE) on a routed layout and its
# extracted parasitics, as sign-off times them
set ::clock_tree_built 1
read_db $::env(TIMING_DB)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
constraints_on_wires
set session $::env(TIMING_SESSION)
report_timing_summary $session

# PATHS OF THE ECO
# The worst setup and hold path through each input pin on a net that the ECO
# touched
set channel [open [report_file eco_pins.txt]]
set pins [lsort -unique [lsearch -all -inline -not [split [read $channel] \n] {}]]
close $channel
set table [open [report_file ${session}_paths.tsv] w]
puts $table "pin\tsetup_ps\thold_ps\tsetup_startpoint\tsetup_endpoint"
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    error "timing: no pin $name in $::env(TIMING_DB)"
  }
  set setup [lindex [find_timing_paths -path_delay max -through $pin] 0]
  set hold [lindex [find_timing_paths -path_delay min -through $pin] 0]
  set row [list $name]
  foreach path [list $setup $hold] {
    lappend row [expr {$path eq {} ? "-" : [format %.1f [get_property $path slack]]}]
  }
  if {$setup eq {}} {
    lappend row - -
  } else {
    lappend row [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]
  }
  puts $table [join $row \t]
}
close $table
puts "timing $session, paths of the ECO:\n[string trim [read_file [report_file ${session}_paths.tsv]]]"

# END SLACKS
# The worst path to every end, setup at SS and hold at FF, in the format of
# the flow's write_endpoint_slacks, for the correlation with sign-off
set corner $::env(CORNER)
if {$corner ne "tt"} {
  set delay [expr {$corner eq "ff" ? "min" : "max"}]
  set channel [open [report_file ${session}_endpoints.tsv] w]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    puts $channel [format "%s\t%s\t%.3f\t%s\t%s" $delay $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  close $channel
}
