set lef_dir $::env(PLATFORM_DIR)/lef
set def_file $::env(DEF_FILE)
set tree_file $::env(TREE_FILE)
set extra_lefs [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}]

# LAYOUT
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef {*}$extra_lefs
foreach lef $lefs {
  if {![file isfile $lef]} { error "$lef: missing" }
  read_lef $lef
}
if {![file isfile $def_file]} { error "$def_file: missing" }
read_def $def_file
set block [ord::get_db_block]
set microns [$block getDefUnits]

# ROUTED LENGTH
# Sum of the wire's path segments. A net with sinks and no wiring stops the
# report, because its length would read as zero.
set decoder [odb::dbWireDecoder]
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    error "net [$net getName] has no routed wire"
  }
  set decoder $::decoder
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}

proc signal_terms {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend names [$mterm getName] }
  }
  return $names
}

proc short_cell {name} {
  regsub {_ASAP7_75t_} $name {_} name
  return $name
}

# ROOTS
# The clock ports and every clock gate's output
set roots {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getSigType] eq "CLOCK"} {
    lappend roots [list [$bterm getName] port - [$bterm getNet]]
  }
}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "[$inst getName]: GCLK not connected" }
  lappend roots [list [$inst getName] gate [short_cell [$master getName]] [$output getNet]]
  incr gates
}
if {[llength $roots] == $gates} { error "no clock port found in $def_file" }

# TREES
# Buffers and inverters are followed down to the next gate or sink.
set table [open $tree_file w]
puts $table [join {root kind cell buffers buffer_cells nets wire_um levels flop_sinks sram_sinks gate_sinks slice_sinks other_sinks} \t]
foreach root $roots {
  lassign $root name kind cell net
  set buffers 0
  set wire 0
  set nets 0
  set levels 0
  array unset cells
  array set sinks {flop 0 sram 0 gate 0 slice 0 other 0}
  set front [list $net]
  while {[llength $front]} {
    incr levels
    set next {}
    foreach net $front {
      incr nets
      set wire [expr {$wire + [routed_length $net]}]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        set outputs [signal_terms $master OUTPUT]
        if {[string match ICG* $master_name]} {
          incr sinks([expr {$pin eq "CLK" ? "gate" : "other"}])
        } elseif {[string match fakeram* $master_name]} {
          incr sinks([expr {$pin eq "clk" ? "sram" : "other"}])
        } elseif {$master_name eq "plp_slice"} {
          incr sinks([expr {$pin eq "clk" ? "slice" : "other"}])
        } elseif {$pin eq "CLK"} {
          incr sinks(flop)
        } elseif {[llength $outputs] == 1 && [llength [signal_terms $master INPUT]] == 1} {
          incr buffers
          incr cells([short_cell $master_name])
          set output [[$inst findITerm [lindex $outputs 0]] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } else {
          incr sinks(other)
        }
      }
    }
    set front $next
  }
  set cell_list {}
  foreach buffer_cell [lsort [array names cells]] {
    lappend cell_list "$buffer_cell*$cells($buffer_cell)"
  }
  puts $table [join [list [string map {\\ {}} $name] $kind $cell $buffers [expr {$buffers ? [join $cell_list " "] : "-"}] $nets \
    [format %.1f [expr {double($wire) / $microns}]] [expr {$levels - 1}] \
    $sinks(flop) $sinks(sram) $sinks(gate) $sinks(slice) $sinks(other)] \t]
}
close $table
puts "CLOCK TREE REPORT [llength $roots] roots"
