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
  constraints_on_wires
  write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/views/${design}_$corner.lib

  # The timing model hides how long after the clock pin the port registers
  # are clocked. The top's tree needs that insertion to clock its own port
  # registers with them, so it goes beside the model.
  set unbudgeted_ports {clk scan_en rst_n scan_in* scan_out*}
  set insertion [mean_clock_arrival_ps [port_register_clock_pins clk $unbudgeted_ports]]
  set channel [open $::env(RESULTS_DIR)/views/${design}_$corner.insertion w]
  puts $channel [format %.1f $insertion]
  close $channel
}
