# ABORT ACKNOWLEDGE
# Release 1.3's change to the register unit, in spares of bank b19 (715.3,
# 87.8 um). The unit's address decode, the write data and copies of reset and
# hold-up all pass within 15 um of the bank.
#   abort_open' = !rst & (holdup | abort_open & !(take_write & address 0x10 & data[1]))
#   end_replay' = (take_write & address 0x10 & data[0] & !rst) & !abort_open
# Nets of the base used here:
#   net14322            take_write
#   net14344            cross_address[7:4] == 1
#   _06474_             cross_address[3:0] == 0
#   channel_net11865    cross_write_data[1]
#   net14240            holdup, inverted
#   net13800            rst
#   net14542            end_replay's next state in release 1.2
new net eco_abort_open_n
new net eco_abort_open
new net eco_ack_high
new net eco_ack_low
new net eco_abort_hold
new net eco_abort_next
new net eco_end_replay_next

# ACKNOWLEDGE DECODE
disconnect spare_b19_nand2_0 A
connect spare_b19_nand2_0 A net14322
disconnect spare_b19_nand2_0 B
connect spare_b19_nand2_0 B net14344
connect spare_b19_nand2_0 Y eco_ack_high
disconnect spare_b19_nand2_1 A
connect spare_b19_nand2_1 A _06474_
disconnect spare_b19_nand2_1 B
connect spare_b19_nand2_1 B channel_net11865
connect spare_b19_nand2_1 Y eco_ack_low

# OPEN ABORT
# The scan flop holds the flag and gives it inverted. OAI21 gives
# !(abort_open & !ack), and AOI21 sets the flag on hold-up and clears it on
# reset.
disconnect spare_b19_inv_0 A
connect spare_b19_inv_0 A eco_abort_open_n
connect spare_b19_inv_0 Y eco_abort_open
disconnect spare_b19_oai21 A1
connect spare_b19_oai21 A1 eco_ack_high
disconnect spare_b19_oai21 A2
connect spare_b19_oai21 A2 eco_ack_low
disconnect spare_b19_oai21 B
connect spare_b19_oai21 B eco_abort_open
connect spare_b19_oai21 Y eco_abort_hold
disconnect spare_b19_aoi21 A1
connect spare_b19_aoi21 A1 net14240
disconnect spare_b19_aoi21 A2
connect spare_b19_aoi21 A2 eco_abort_hold
disconnect spare_b19_aoi21 B
connect spare_b19_aoi21 B net13800
connect spare_b19_aoi21 Y eco_abort_next

disconnect spare_b19_scanflop D
connect spare_b19_scanflop D eco_abort_next
disconnect spare_b19_scanflop CLK
connect spare_b19_scanflop CLK clknet_leaf_75_clock_column_net_4
connect spare_b19_scanflop QN eco_abort_open_n

# SCAN
# The flop joins the chain between u_manifest.seq[10] and seq[13], its
# neighbours on the same clock leaf and scan enable net.
disconnect spare_b19_scanflop SE
connect spare_b19_scanflop SE net14147
disconnect spare_b19_scanflop SI
connect spare_b19_scanflop SI _00908_
disconnect u_manifest.seq[13]$_DFFE_PP_ SI
connect u_manifest.seq[13]$_DFFE_PP_ SI eco_abort_open_n

# END_REPLAY GATE
# AO22 with its second pair on the bank's low tie is an AND2.
disconnect spare_b19_mux A1
connect spare_b19_mux A1 net14542
disconnect spare_b19_mux A2
connect spare_b19_mux A2 eco_abort_open_n
disconnect spare_b19_mux B1
connect spare_b19_mux B1 spare_b19_low
disconnect spare_b19_mux B2
connect spare_b19_mux B2 spare_b19_low
connect spare_b19_mux Y eco_end_replay_next
disconnect u_regs.end_replay$_SDFF_PP0_ D
connect u_regs.end_replay$_SDFF_PP0_ D eco_end_replay_next
