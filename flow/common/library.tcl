# Reads the kit for one corner or more (ss, tt, ff): technology, the three Vt
# flavours of cells, and the macros named by their LEF and Liberty files.
# With more than one, each corner gets its own cell libraries and a copy of
# the macros' views.
proc read_kit {corners macro_lefs macro_libs} {
  set platform $::env(PLATFORM_DIR)

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }

  set by_corner {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set by_corner [list -corner $corner]
    }
    set tag [dict get {ss SS tt TT ff FF} $corner]

    # LVT first, so that its cells set the defaults
    foreach vt {LVT RVT SLVT} {
      foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        read_liberty {*}$by_corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag].lib.gz
      }
      read_liberty {*}$by_corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach lib [string map [list @CORNER@ $corner] $macro_libs] {
      read_liberty {*}$by_corner $lib
    }
  }
}

# Cells that neither repair nor placement may add. Clock gates stay free,
# since repair only resizes them: an ICGx1 that drives the root of its gated
# tree set that branch over 100 ps late at FF.
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
}

# Hold repair alone may use the delay cells, which need far fewer cells than
# buffers where a path lacks 15 ps or more at FF.
proc repair_hold {margin buffer_percent} {
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use {HB*xp67_ASAP7*}
}
