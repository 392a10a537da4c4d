# LIBRARIES
# Typical corner: the three Vt flavours of the kit's cells at TT, then the
# macros (SRAMs, and the slice's timing model at the top).
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_TT_nldm_220122 SIMPLE_%s_TT_nldm_211120 AO_%s_TT_nldm_211120 OA_%s_TT_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach lib $::env(POWER_MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(POWER_DB)

# PARASITICS
# A routed layout reads its SPEF. A placed or globally routed one gets
# estimated wires from the kit's layer values.
set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "spef"} {
  read_spef $::env(POWER_SPEF)
} elseif {$parasitics in {placement global_routing}} {
  source $platform/setRC.tcl
  estimate_parasitics -$parasitics
} else {
  error "POWER_PARASITICS is $parasitics, not spef, placement or global_routing"
}
puts "POWER parasitics $parasitics"

# CLOCKS AND PORTS
# The kit's Liberty counts time in picoseconds; the commands below take
# nanoseconds.
set_cmd_units -time ns -capacitance pF
create_clock -name clk -period $::env(POWER_PERIOD) [get_ports clk]
if {[get_ports -quiet ring_clk] ne {}} {
  create_clock -name ring_clk -period 10.0 [get_ports ring_clk]
}

# Before the clock tree each clock is one net from the port to every sink.
# Propagated, that net's slew would charge every flop's clock pin far above
# what the tree gives, so such a stage keeps its clocks ideal, as the flow
# times it.
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$::env(POWER_CLOCKS) ne "ideal"} {
  error "POWER_CLOCKS is $::env(POWER_CLOCKS), not propagated or ideal"
}
puts "POWER clocks $::env(POWER_CLOCKS)"

set inputs {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    set_load 0.010 $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# REPORTS
set out $::env(POWER_OUT)
report_power -digits 6 > $out/report.txt

# Every signal pin of a leaf cell counts, as at sign-off. A pin whose
# activity the simulation did not set is listed with the origin that the
# timer gave it instead. A cell without Liberty would count as nothing, so one
# with a connected signal pin stops the session (tap cells have none).
set table [open $out/instances.tsv w]
set left [open $out/unannotated.txt w]
puts $table "instance\tcell\tmacro\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set origins {}
set without_liberty {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend without_liberty [get_full_name $inst]
        break
      }
    }
    continue
  }
  set macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
  puts $table [join [list [get_full_name $inst] [get_property $cell name] $macro \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {vcd user}} {
      puts $left "[get_full_name $pin]\t$origin"
    }
  }
}
close $table
close $left
if {$without_liberty ne {}} {
  error "[llength $without_liberty] cells have no Liberty, such as [lindex $without_liberty 0]"
}
puts "POWER pins $pins origins $origins"
set counts [open $out/annotation.txt w]
puts $counts "pins $pins"
dict for {origin count} $origins {
  puts $counts "$origin $count"
}
close $counts
puts "POWER DONE"
