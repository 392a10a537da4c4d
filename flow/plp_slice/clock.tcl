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

# SCAN ORDER
order_chains_by_clock_leaf [port_bits scan_in] [port_bits scan_out] $sync_first_stages

# TIMING WITH THE TREE
# The constraints count port budgets from the mean clock arrival, which they
# read again once the tree is built.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
check_placement
report_timing_summary clock
report_clock_skew -digits 1 > [report_file clock_skew.rpt]
save_stage 7_clock
