source [file dirname [info script]]/setup.tcl

# The top reads the slice as a block: an abstract that closes M1 to M5 over
# the whole slice, and one timing model per corner, each written in a session
# of its own so that no corner's delays leak into another's view. Views of
# the placed slice rest on estimates.
set source $::env(VIEWS_FROM)
if {$source eq "final"} {
  set ::clock_tree_built 1
}
open_stage $source
file mkdir $::env(RESULTS_DIR)/views

if {$::env(STAGE) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/$design.lef
} else {
  if {$source eq "final"} {
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/final.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/views/${design}_$corner.lib
}
