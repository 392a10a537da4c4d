source [file dirname [info script]]/setup.tcl

open_stage 6_placed
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM CLOCKS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# long before the flops, so their clock pins leave the net here and join the
# register tree once it stands.
set sram_clocks {}
foreach sram [macros_of $sram_master] {
  set pin [$sram findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# TREE
# Clock wires are estimated on M5, where they run; the default value is that
# of thin M2 and over twice the resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells {*}$::env(CLOCK_TREE_OPTIONS)
hang_on_register_tree $sram_clocks

# SRAM CLOCK BUFFERS
# An SRAM clock pin loads a net as much as forty flops do. Hung on a net that
# feeds leaf buffers, it slowed that net's driver and clocked every register
# below it about 15 ps late at SS. Each SRAM therefore gets a buffer of its
# own, fed from the net two buffers further up and placed beside the buffer
# that it bypasses, so the SRAM still comes about one buffer ahead of the
# flops that take its read data.
foreach pin $sram_clocks {
  set feed [$pin getNet]
  set bypassed {}
  foreach level {1 2} {
    set output [$feed getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set bypassed [$output getInst]
    set feed [[$bypassed findITerm A] getNet]
  }
  if {$bypassed eq {}} {
    continue
  }
  $pin disconnect
  $pin connect $feed
  lassign [$bypassed getLocation] x y
  insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins [[$pin getInst] getName]/clk] \
    -location [list [microns $x] [microns $y]] -buffer_name sram_clock -net_name sram_clock
}

# ROOT OUT OF THE CORRIDORS
# The corridors' rows are short ends between facing SRAMs. With the spare
# banks in, the builder put the root buffer at the north end of the middle
# corridor, beside an SRAM clock buffer, and their rail dropped 0.86% of the
# supply at sign-off against 0.8% allowed. A root that lands in a corridor
# goes to the first row above the SRAM band, at the same x.
set root [[block] findInst clkbuf_0_clk]
set root_box [$root getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set srams [macros_of $sram_master]
for {set pair 0} {$pair < 3} {incr pair} {
  set west [[lindex $srams [expr {2 * $pair}]] getBBox]
  set east [[lindex $srams [expr {2 * $pair + 1}]] getBBox]
  if {$root_x > [$west xMax] && $root_x < [$east xMin] && [$root_box yMax] > [$west yMin] && [$root_box yMin] < [$west yMax]} {
    set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
    set band_top [expr {[$west yMax] + [dbu $sram_halo]}]
    set y [expr {(($band_top + $row_height - 1) / $row_height) * $row_height}]
    $root setLocation [$root_box xMin] $y
    puts [format "clock: root moved out of corridor %d to (%.3f, %.3f) um" $pair [microns [$root_box xMin]] [microns $y]]
  }
}

# SOUTH-EAST COLUMN BRANCH
# The builder drives the branch over the south-east column from a BUFx4 that
# feeds two leaf drivers some 20 um apart, and the column and insert-word
# registers below it came 8 to 14 ps after the mean of the port registers at
# SS. That buffer, two levels above the insert word's leaf, is sized up.
set branch [[[block] findInst {insert_word[55]$_DFF_P_}] findITerm CLK]
foreach level {1 2 3} {
  set branch [[[[$branch getNet] getFirstOutput] getInst] findITerm A]
}
[$branch getInst] swapMaster [[ord::get_db] findMaster $column_branch_cell]

# SCAN ORDER
order_chains_by_clock_leaf [port_bits scan_in] [port_bits scan_out] $sync_first_stages

# TIMING WITH THE TREE
# The constraints count port budgets from the mean clock arrival, which they
# read again once the tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
constraints_on_wires
repair_timing -setup
repair_hold $hold_margin_clock $hold_buffer_percent
detailed_placement
check_placement
report_timing_summary clock
report_clock_skew -digits 1 > [report_file clock_skew.rpt]
save_stage 7_clock
