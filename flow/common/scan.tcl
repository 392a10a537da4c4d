# SCAN FLOP SWAP
# Every edge-triggered flop without an asynchronous pin becomes the scan flop
# of the same size. ASAP7's scan flops have QN alone, so a flop with Q gets an
# inverter behind its scan twin. The swap keeps the instance name.
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
  DFFHQx4 SDFHx4 DFFLQx4 SDFLx4
}

proc swap_scan_flops {skip_patterns} {
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell flavour]} {
      continue
    }
    if {![dict exists $::scan_twins $cell] || [matches_any [$inst getName] $skip_patterns]} {
      continue
    }
    set twin [[ord::get_db] findMaster [dict get $::scan_twins $cell]$flavour]
    set name [$inst getName]
    set region [$inst getRegion]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $twin $name]
    if {$region ne "NULL"} {
      $region addInst $scan_flop
    }
    dict for {pin net} $connections {
      if {$pin eq "Q"} {
        set inverted [odb::dbNet_create [block] "${name}_qn"]
        [$scan_flop findITerm QN] connect $inverted
        set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster INVx2$flavour] "${name}_q"]
        if {$region ne "NULL"} {
          $region addInst $inverter
        }
        [$inverter findITerm A] connect $inverted
        [$inverter findITerm Y] connect $net
      } else {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it infers low. Each
# gets scan_en here, so that shift clocks every flop behind it, and a tie
# cell left without loads goes.
proc open_clock_gates_in_shift {} {
  set scan_enable [port_net scan_en]
  set connected 0
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
      continue
    }
    if {$net eq "NULL" || ![tied_low $net]} {
      error "clock gate [$inst getName] has its test enable on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    remove_unloaded_tie $net
    incr connected
  }
  puts "scan: $connected clock gates take scan_en"
}

proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc remove_unloaded_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set ties {}
  foreach iterm [$net getITerms] {
    lappend ties [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
}

# SCAN CHAIN STITCH
# Chains are stitched by location. The flops are cut into as many strips of
# equal count as there are chains, west to east, and each chain runs down the
# west half of its strip and back up the east half, so that it starts and ends
# near the scan ports on the north edge. A chain never ends on the first stage
# of a synchronizer, whose output would then reach a port untimed.
proc stitch_scan_chains {flops scan_ins scan_outs sync_patterns} {
  set chains [llength $scan_ins]
  set placed {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend placed [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $placed $first $last]
    set middle [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $middle end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 0]
    }
    set order [move_end_off_synchronizers $order $sync_patterns]
    connect_chain $order [lindex $scan_ins $chain] [lindex $scan_outs $chain]
    puts "scan: chain [lindex $scan_ins $chain] has [llength $order] flops"
  }
}

proc move_end_off_synchronizers {order sync_patterns} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set flop [lindex $order $i]
    set net [[$flop findITerm QN] getNet]
    set drives_port [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
    if {![matches_any [$flop getName] $sync_patterns] && !$drives_port} {
      return [concat [lreplace $order $i $i] [list $flop]]
    }
  }
  error "no flop can end the chain"
}

proc connect_chain {order scan_in scan_out} {
  set previous [port_net $scan_in]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create [block] "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  set port [[block] findBTerm $scan_out]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    remove_dangling $old
  }
}

# Removes a net that drives nothing, and the ties and buffers that drove only it
proc remove_dangling {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {![regexp {^(BUF|HB|TIE|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# The net on a port, made if the port has none
proc port_net {name} {
  set port [[block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create [block] $name]
  }
  return [$port getNet]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SCAN CHAIN ORDER BY CLOCK LEAF
# Once the tree stands, each chain keeps its flops but visits them leaf by
# leaf: the flops of one leaf net follow each other, and the leaves come in
# the order in which the chain first met them. Neighbours on far branches of
# the tree would otherwise need hold cells at FF, where the tree's derates
# spread them by tens of picoseconds.
proc order_chains_by_clock_leaf {scan_ins scan_outs sync_patterns} {
  foreach scan_in $scan_ins scan_out $scan_outs {
    set sink [chain_sink $scan_out]
    set flops [chain_flops [port_net $scan_in] $sink]
    set first_seen {}
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      if {![dict exists $first_seen $leaf]} {
        dict set first_seen $leaf [dict size $first_seen]
      }
    }
    set keyed {}
    set index 0
    foreach flop $flops {
      lappend keyed [list $flop [dict get $first_seen [[$flop findITerm CLK] getNet]] $index]
      incr index
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
    set order [move_end_off_synchronizers $order $sync_patterns]
    reconnect_chain $order [chain_source [port_net $scan_in]] $sink
    puts "scan: chain $scan_in visits [llength $order] flops on [dict size $first_seen] clock leaves"
  }
}

# The pin that the last flop of a chain drives: the port, or the input of
# the buffer that repair put on it
proc chain_sink {scan_out} {
  set port [[block] findBTerm $scan_out]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
      }
    }
  }
  return $port
}

# The net that feeds the first flop, behind a port buffer if there is one
proc chain_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Flops of a chain in their present order, through the buffers and inverters
# that repair put on the way
proc chain_flops {net sink} {
  set flops {}
  while {1} {
    set flop [next_scan_flop $net]
    if {$flop eq ""} {
      break
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

proc next_scan_flop {net} {
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc reconnect_chain {order source sink} {
  set previous $source
  set old_nets {}
  foreach flop $order {
    set scan_in [$flop findITerm SI]
    lappend old_nets [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  lappend old_nets [$sink getNet]
  $sink disconnect
  $sink connect $previous
  foreach net [lsort -unique $old_nets] {
    if {$net ne "NULL" && $net ne $previous && $net ne $source} {
      remove_dangling $net
    }
  }
}
