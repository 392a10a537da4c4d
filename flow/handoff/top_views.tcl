source [file dirname [info script]]/../plp_top/setup.tcl

set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/final.odb
set views $::env(HANDOFF_DIR)
set name $::env(HANDOFF_NAME)
file mkdir $views

# The parasitics go in ahead of the constraints, so that the port budgets
# count from the clock arrival on the extracted wires, as in sign-off.
switch $::env(VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
  }

  lib {
    # One corner is loaded (CORNER), so no other corner's delays reach this
    # model. The constraints leave out the ports' driving cell here, since
    # the model writer would count the clock port's driver into every arc.
    read_spef $::env(RESULTS_DIR)/final.spef
    read_constraints
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
  }

  sdc {
    read_spef $::env(RESULTS_DIR)/final.spef
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/$::env(HANDOFF_SDC)
  }

  default {
    error "unknown view $::env(VIEW)"
  }
}
