lassign $argv top sdc out_dir
set sources [lrange $argv 3 end]
file mkdir $out_dir

# LIBRARIES
# LVT is the base flavour and gives every flop. SLVT twins of the logic
# cells serve the late paths. RVT is left to the layout's leakage recovery,
# because synthesis would take it for every path with slack. Cells are read
# before the SRAM, whose Liberty is in ns and must not set the units.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

if {$top eq "plp_slice"} {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
} else {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# DFFHQx4 has no scan twin. Scan flops come from the scan step, and the
# design has no latch or falling-edge flop. The platform bars the smallest
# drive strengths.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL*}

# DESIGN
# The slices are hardened apart and stay black boxes at the top.
if {$top eq "plp_top"} {
  read_rtl -top $top -blackbox plp_slice {*}$sources
  set_reset_inputs {rst_n ring_rst_n}
} else {
  read_rtl -top $top {*}$sources
  set_reset_inputs rst_n
}

# Registers keep their names, their polarity and their duplicates, so that
# sign-off and the equivalence check pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/synth.v
