# Extracts a routed layout's parasitics with the open layout tool's own
# extractor, from the DEF, into a SPEF for every corner (the kit has one set
# of rules).
#
# Why not the router's extraction: on release 1.0's routed top, the router's
# extractor read up to a tenth less capacitance than this one on long wires
# (12.66 against 11.20 fF on one repeated net), and left out the resistance of
# the vias. The stage that repairs on it then read setup at SS up to 51 ps
# better than sign-off (runs/hold-correlation.rst). This extractor, with the
# kit's via resistances set on the cut layers, gives the same SPEF as
# sign-off's, byte for byte but the date line.
#
# Environment: PLATFORM_DIR, DEF_FILE, MACRO_LEFS (space-separated), SPEF_FILE.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# VIA RESISTANCE
# The technology LEF gives the cut layers none. The kit's wire values
# (setRC.tcl) give each via's resistance in kilohms; the cut layer takes it in
# ohms. Every cut layer that the kit names gets its value, and the script
# stops if it finds none.
set set_rc [open $platform/setRC.tcl]
set named 0
foreach line [split [read $set_rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "the kit's wire values name $via, which the technology lacks"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "via %s: %.1f ohm" $via [expr {$kilohms * 1000.0}]]
    incr named
  }
}
close $set_rc
if {$named == 0} {
  error "no via resistance found in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
