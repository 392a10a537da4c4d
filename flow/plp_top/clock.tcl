source [file dirname [info script]]/setup.tcl

open_stage 6_placed
set_routing_layers -signal $signal_layers -clock $clock_layers

# MANIFEST SRAM CLOCKS
# Off the net while the tree is built, as in the slice, then on the register
# tree of the east column.
set sram_clocks {}
foreach sram [macros_of $sram_master] {
  set pin [$sram findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# TREE
# The trunk runs from the west pin along the north strip to the middle of the
# die, and branches of equal length and buffer count reach the four slice
# clock pins and the east column's root. The slices count with the insertion
# delay of their timing models. Trunk and branches run on M6 and M7 at double
# width and spacing.
set_wire_rc -clock -layer M6
create_ndr -name clock_double -width *2 -spacing *2
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  {*}$::env(CLOCK_TREE_OPTIONS) -apply_ndr full
foreach net [[block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}
hang_on_register_tree $sram_clocks

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
save_stage 7_clock
