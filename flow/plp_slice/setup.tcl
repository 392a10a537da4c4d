foreach script [glob [file dirname [info script]]/../common/*.tcl] {
  source $script
}

set design plp_slice
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]

# From the clock tree on, setup and hold are repaired and reported at SS and
# FF together, since a repair at one corner can break hold at the other.
set corners [list $corner]
if {$::env(STAGE) in {7_clock 8_groute 9_route 10_eco 11_recheck final}} {
  set corners {ss ff}
}
set sram_master fakeram_256x128

# KIT
read_kit $corners \
  [list $::env(PLATFORM_DIR)/lef/$sram_master.lef] \
  [list $::env(PLATFORM_DIR)/lib/NLDM/$sram_master.lib]

# FLOORPLAN
set core_margin 0.54
set corridor 12.0                     ;# between the pin edges of a facing pair
set south_band 16.0                   ;# column registers, and the host and replay words crossing to them
set sram_halo 1.5
set tap_distance 25

# POWER
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5
set landing_height 0.288              ;# the top's M6 straps, which land on ours

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set bottom_layer M2
set top_layer M5
set layer_adjustment 0.2              ;# global route capacity held back for pin access
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_cells {TAPCELL* FILLER*}

# SCAN
set scan_skip {}                      ;# instance patterns that stay unscanned
set sync_first_stages {*sync*stage1*}

# PLACEMENT
set place_density 0.40
set corridor_density 45               ;# percent, in the corridors and their mouths
set corridor_mouth 6.0                ;# reach of that limit beyond the SRAM band

# CLOCK TREE
# SLVT buffers keep the tree's insertion, and with it the 5% derates between
# its branches, low: with LVT it reached about 400 ps at SS.
set clock_root_cell BUFx12_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set sram_clock_cell BUFx8_ASAP7_75t_SL
set column_branch_cell BUFx8_ASAP7_75t_SL
# HOLD MARGINS (ps), one for each stage that repairs hold. The stages before
# the ECO time estimates and repair only what misses, since the ECO repairs
# on the route's extraction. Measured on the layouts of this flow
# (runs/hold-correlation.rst), the ECO read every one of sign-off's worst
# 100 hold ends within 0.2 ps of sign-off, and flat timing read no end inside
# a slice more than 0.2 ps worse than the slice alone; 1 ps covers both.
set hold_margin_clock 0.0
set hold_margin_groute 0.0
set hold_margin_eco 1.0
set hold_buffer_percent 40            ;# mostly port inputs, whose budgets start at 0
set hold_setup_margin 20.0            ;# setup kept on the paths that hold repair lengthens, as in the top
set flop_swap_margin 30.0             ;# ps of setup at SS that a flop keeps to go to RVT
