source [file dirname [info script]]/../plp_top/setup.tcl

# SETUP AFTER THE STRIP
# The cells moved out of the strip and their rerouted nets cost the host
# stream's ends at the east edge up to 14 ps, and flat timing reads those
# input paths about 12 ps worse than the top alone, which left
# u_host.open_beats at -1.9 ps in flat timing at 900 MHz. On the narrowed
# layout's extracted wires, cells on paths under the margin take a faster
# threshold voltage of the same footprint. Hold cells stay as they are.
set setup_margin 25.0

set ::clock_tree_built 1
open_stage 10_eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/10_eco.spef
}
constraints_on_wires
report_timing_summary recheck_before_swap

remove_fillers
global_route -start_incremental
set hold_cells [lmap inst [[block] getInsts] {
  expr {[string match HB* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [get_cells $hold_cells]
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint
unset_dont_touch [get_cells $hold_cells]
report_timing_summary recheck

global_route -end_incremental
detailed_route -output_drc [report_file recheck_drc.rpt] -verbose 1
filler_placement $fill_cells
global_connect
check_legal
save_stage 11_recheck
