# Earliest arrival at every input pin of every slice in the routed top, at
# FF, against the clock of that slice's port registers. One session for one
# revision; scripts/slice_budgets.py takes the least over the slices and both
# revisions and writes the slice's hold budgets.
#
# For each slice copy and input pin:
#   early   the earliest arrival of a data edge at the pin (ps), through the
#           top's registers, lanes and repeaters, or the other slices' views
#   clock   the latest arrival of the clock at the copy's clock pin (ps)
#   arrival early - clock - insertion, where insertion is the slice's mean
#           late clock latency at its port registers at FF (from its views)
#   fed     "port" where any startpoint of the pin's fan-in is an input port
#           of the top other than a clock, "constant" where the mode holds
#           the pin, else "registers"
#
# The slice times a minimum input delay from its early reference clock
# arrival, and its capture registers late. Taking the late clock pin arrival
# and the late insertion here leaves the slice's view of a pin no better
# than the flat one.
#
# Environment: PLATFORM_DIR, LAYOUT (the top's build folder), SLICE_VIEWS,
# SDC_FILE, OUTPUT.
foreach script {library.tcl stage.tcl report.tcl} {
  source [file join [file dirname [info script]] .. flow common $script]
}
set corners ff
set layout $::env(LAYOUT)
set views $::env(SLICE_VIEWS)
set platform $::env(PLATFORM_DIR)

read_kit ff [list $platform/lef/fakeram_256x64.lef $views/plp_slice.lef] \
  [list $platform/lib/NLDM/fakeram_256x64.lib $views/plp_slice_ff.lib]
read_db $layout/final.odb
read_spef $layout/final.spef
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
timer_settings
set_propagated_clock [all_clocks]

set insertion [string trim [read_file $views/plp_slice_ff.insertion]]
set clocks {clk ring_clk}

proc early_arrival {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && abs($value) < 1e6} {
      lappend times $value
    }
  }
  if {$times eq {}} {
    return {}
  }
  return [tcl::mathfunc::min {*}$times]
}

set out [open $::env(OUTPUT) w]
puts $out "# slice pin arrivals at FF in $layout, insertion $insertion ps"
puts $out "slice\tpin\tearly_ps\tclock_ps\tarrival_ps\tfed"
set slices [macros_of plp_slice]
if {$slices eq {}} {
  error "no slice in $layout"
}
set lines 0
foreach slice $slices {
  set name [$slice getName]
  set clock [get_property [get_pins $name/clk] arrival_max_rise]
  foreach iterm [$slice getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL}} {
      continue
    }
    set pin_name [$mterm getName]
    if {$pin_name eq "clk"} {
      continue
    }
    set pin [get_pins $name/$pin_name]
    set early [early_arrival $pin]
    if {$early eq {}} {
      # Held by case analysis in this mode, such as the scan enable
      puts $out [format "%s\t%s\t-\t%.2f\t-\tconstant" $name $pin_name $clock]
      incr lines
      continue
    }
    set fed registers
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[$start is_top_level_port] && [get_full_name $start] ni $clocks} {
        set fed port
        break
      }
    }
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%s" $name $pin_name $early $clock \
      [expr {$early - $clock - $insertion}] $fed]
    incr lines
  }
}
close $out
puts "slice budgets: $lines pins of [llength $slices] slices written to $::env(OUTPUT)"
