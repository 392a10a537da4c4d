source [file dirname [info script]]/setup.tcl

# The top reads the slice as a block: an abstract that closes M1 to M5 over
# the whole slice, and one timing model per corner, each written in a session
# of its own so that no corner's delays leak into another's view. Until the
# slice is routed both rest on the placement and are estimates.
open_stage 6_placed
file mkdir $::env(RESULTS_DIR)/views

if {$::env(STAGE) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/$design.lef
} else {
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/views/${design}_$corner.lib
}
