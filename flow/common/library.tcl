# Reads the kit for one corner (ss, tt or ff): technology, the three Vt flavours
# of cells, and the macros named by their LEF and Liberty files.
proc read_kit {corner macro_lefs macro_libs} {
  set platform $::env(PLATFORM_DIR)
  set tag [dict get {ss SS tt TT ff FF} $corner]

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }

  # LVT first, so that its cells set the defaults
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag].lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Cells that neither repair nor placement may add
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
}
