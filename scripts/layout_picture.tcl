# Run by openroad with QT_QPA_PLATFORM=offscreen. LEF_FILES lists the
# technology LEF first; DEF_FILE is the layout, IMAGE_FILE the PNG and
# IMAGE_LAYERS the routing layers drawn.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins, and the wiring on the layers named: the supply
# straps alone, or all wires where IMAGE_SIGNALS is set
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $::env(IMAGE_LAYERS)} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
if {![info exists ::env(IMAGE_SIGNALS)]} {
  lappend options -display_option {Nets/Signal false}
  lappend options -display_option {Nets/Clock false}
}
lappend options -display_option {Misc/Instances/Names false}

# Wires alone where IMAGE_WIRES_ONLY is set. The supply pins go too, because
# their markers hide the straps under them.
if {[info exists ::env(IMAGE_WIRES_ONLY)]} {
  lappend options -display_option {Instances/* false}
  lappend options -display_option [list "Shape Types/Pins" false]
}

# A window in um (x0 y0 x1 y1) where IMAGE_AREA is set
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}

save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
