foreach script [glob [file dirname [info script]]/../common/*.tcl] {
  source $script
}

set design plp_slice
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set sram_master fakeram_256x128

# KIT
read_kit $corner \
  [list $::env(PLATFORM_DIR)/lef/$sram_master.lef] \
  [list $::env(PLATFORM_DIR)/lib/NLDM/$sram_master.lib]

# FLOORPLAN
set utilization 0.53
set aspect_ratio 0.80                 ;# core height over width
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

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5

# SCAN
set scan_skip {}                      ;# instance patterns that stay unscanned
set sync_first_stages {*sync*stage1*}

# PLACEMENT
set place_density 0.60

# CLOCK TREE
set hold_margin 5.0                   ;# flat timing reads hold inside a block 4 to 6 ps worse
