# SPARE BANKS
# Banks of spare cells for metal-only fixes, placed after global placement
# and ahead of every repair. Their places come from scripts/spare_banks.py,
# by the rules of flow/spares.toml. Each bank is set in one row, FIXED and
# dont_touch, with its inputs on its own tie cells and its outputs open.
set spare_rules [file normalize [file join [file dirname [info script]] .. spares.toml]]
set spare_planner [file normalize [file join [file dirname [info script]] .. .. scripts spare_banks.py]]

proc place_spare_banks {level keepouts closed} {
  set work [file join $::env(RESULTS_DIR) spares]
  file mkdir $work

  # TARGETS
  # Every register, and every cell in the data cone of a control unit's
  # registers. Buffers and inverters in the cone are passed through but not
  # counted: they repeat the unit's long wires in the channels, and a fix is
  # made in the logic at either end.
  set targets {}
  set seen {}
  foreach cell [all_registers -cells] {
    dict set targets [sta::sta_to_db_inst $cell] 0
  }
  set front {}
  foreach pattern [spare_rule $level control] {
    foreach inst [[block] getInsts] {
      if {[dict exists $targets $inst] && [string match $pattern [$inst getName]]} {
        set iterm [$inst findITerm D]
        if {$iterm ne "NULL"} {
          lappend front $iterm
        }
      }
    }
  }
  while {$front ne {}} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach source [$net getITerms] {
        set inst [$source getInst]
        if {![$source isOutputSignal] || [dict exists $seen $inst] || [dict exists $targets $inst]
            || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        dict set seen $inst 1
        if {![matches_any [[$inst getMaster] getName] {BUF* INV* HB*}]} {
          dict set targets $inst 1
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  set channel [open $work/targets.tsv w]
  dict for {inst control} $targets {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f %d" [$inst getName] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $control]
  }
  close $channel

  # BANK CENTRES
  set channel [open $work/keepout.tsv w]
  foreach box $keepouts {
    puts $channel [join $box " "]
  }
  close $channel
  set core [[block] getCoreArea]
  exec python3 $::spare_planner --rules $::spare_rules --level $level --targets $work/targets.tsv \
    --core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] \
    --keepout $work/keepout.tsv --out $work/banks.tsv >@ stdout

  # CELLS
  set kinds [exec python3 -c {
import sys, tomllib
rules = tomllib.load(open(sys.argv[1], "rb"))
for kind in rules["kind"]:
    print(kind["name"], kind["cell"], kind["count"], kind["row"])
} $::spare_rules]
  set ties [exec python3 -c {
import sys, tomllib
rules = tomllib.load(open(sys.argv[1], "rb"))
for level in ("high", "low"):
    for pin in rules["tie"][level]:
        print(level, *pin.split("/"))
} $::spare_rules]
  set row_widths {1 0 2 0}
  foreach {kind cell count row} $kinds {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    dict incr row_widths $row [expr {$count * [$master getWidth]}]
  }
  set bank_width [tcl::mathfunc::max {*}[dict values $row_widths]]

  # PLACES
  set occupied [fixed_intervals $closed]
  set channel [open $work/banks.tsv]
  set banks [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|^$}]
  close $channel
  set report [open [report_file spares.tsv] w]
  puts $report "bank\tinstance\tcell\tkind\tx_um\ty_um\treason"
  set placed 0
  foreach line $banks {
    lassign $line bank x y reason
    lassign [free_run $occupied [dbu $x] [dbu $y] $bank_width] rows left
    if {$rows eq ""} {
      error "spares: no free pair of rows near bank $bank at ($x, $y) um"
    }
    foreach row $rows {
      dict lappend occupied $row [list $left [expr {$left + $bank_width}]]
    }

    set high [odb::dbNet_create [block] spare_${bank}_high]
    set low [odb::dbNet_create [block] spare_${bank}_low]
    set members {}
    set edges [dict create 1 $left 2 $left]
    foreach {kind cell count row_number} $kinds {
      set master [[ord::get_db] findMaster $cell]
      set row [lindex $rows [expr {$row_number - 1}]]
      set row_box [$row getBBox]
      for {set copy 0} {$copy < $count} {incr copy} {
        set name [expr {$count > 1 ? "spare_${bank}_${kind}_$copy" : "spare_${bank}_$kind"}]
        set inst [odb::dbInst_create [block] $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation [dict get $edges $row_number] [$row_box yMin]
        $inst setPlacementStatus LOCKED
        dict lappend members $kind $inst
        puts $report [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $bank $name $cell $kind \
          [microns [dict get $edges $row_number]] [microns [$row_box yMin]] $reason]
        dict incr edges $row_number [$master getWidth]
        incr placed
      }
    }

    # TIE-OFF
    [[lindex [dict get $members tiehi] 0] findITerm H] connect $high
    [[lindex [dict get $members tielo] 0] findITerm L] connect $low
    foreach {level kind pin} $ties {
      set net [expr {$level eq "high" ? $high : $low}]
      foreach inst [dict get $members $kind] {
        [$inst findITerm $pin] connect $net
      }
    }
    foreach inst [concat {*}[dict values $members]] {
      $inst setDoNotTouch 1
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
  }
  close $report
  global_connect
  puts "spares: $placed cells in [llength $banks] banks"
}

proc spare_rule {level key} {
  return [exec python3 -c {
import sys, tomllib
rules = tomllib.load(open(sys.argv[1], "rb"))
value = rules["level"][sys.argv[2]][sys.argv[3]]
print(" ".join(value) if isinstance(value, list) else value)
} $::spare_rules $level $key]
}

# Row by row, the spans that fixed cells, macros with a halo, blockages and
# the closed boxes (um) take
proc fixed_intervals {closed} {
  set halo [dbu 1.0]
  set boxes {}
  foreach box $closed {
    lappend boxes [lmap value $box {dbu $value}]
  }
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # The legalizer keeps cells with M2 and M3 shapes off the supply straps of
  # those layers, and so must the banks.
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M2 M3} && [$box getDY] > [$box getDX]} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Boxes by 1 um band of height, so that each row reads only its own
  set bands {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set band [expr {$y0 / 1000}]} {$band <= $y1 / 1000} {incr band} {
      dict lappend bands $band $box
    }
  }
  set occupied {}
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    set spans {}
    set seen {}
    for {set band [expr {[$row_box yMin] / 1000}]} {$band <= [$row_box yMax] / 1000} {incr band} {
      if {![dict exists $bands $band]} {
        continue
      }
      foreach box [dict get $bands $band] {
        lassign $box x0 y0 x1 y1
        if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin] && $x0 < [$row_box xMax] && $x1 > [$row_box xMin]
            && ![dict exists $seen $box]} {
          dict set seen $box 1
          lappend spans [list $x0 $x1]
        }
      }
    }
    dict set occupied $row $spans
  }
  return $occupied
}

# The lower and upper rows and the left edge of the free span of the given
# width in both, nearest to a point and within 20 um of it
proc free_run {occupied x y width} {
  set reach [dbu 20.0]
  set above {}
  foreach row [[block] getRows] {
    dict lappend above [[$row getBBox] yMin] $row
  }
  set best {}
  set best_distance [expr {3 * $reach}]
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    set dy [expr {abs([$row_box yMax] - $y)}]
    if {$dy > $reach || ![dict exists $above [$row_box yMax]]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set start [expr {$x - $width / 2}]
    set start [expr {$origin + (($start - $origin) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach && $dy + $step * $site < $best_distance} {incr step} {
      set found {}
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set pair [list $row [upper_row [dict get $above [$row_box yMax]] $left [expr {$left + $width}]]]
        if {[lindex $pair 1] eq "" || $left < $origin || $left + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        foreach member $pair {
          foreach span [dict get $occupied $member] {
            lassign $span x0 x1
            if {$left < $x1 && $left + $width > $x0} {
              set free 0
            }
          }
        }
        if {$free} {
          set found [list $pair $left]
          break
        }
      }
      if {$found ne {}} {
        set best $found
        set best_distance [expr {$dy + $step * $site}]
        break
      }
    }
  }
  return $best
}

proc upper_row {rows x0 x1} {
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return ""
}

# The spare instances and nets, by name
proc spare_insts {} {
  set spares {}
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}
