read_db $::env(POWER_DB)
write_verilog $::env(POWER_NETLIST)
