# DRILL, NO FUNCTIONAL CHANGE
# Net _05568_ (INVx3 _11065_ at 91, 124 um) feeds the address muxes of bit 2
# of all six SRAMs, over 104 um of wire. The muxes of SRAMs 0 to 3 lie within
# 11 um of bank b14 (76.0, 99.6 um), about 40 um from the driver, and those
# of SRAMs 4 and 5 at the other end (123 um, 96 um). The bank's two inverters
# take over the near four. Their paths end at the SRAM address pins with at
# least 807 ps of setup slack at SS and 35 ps of hold slack at FF, so the
# pair's delay fits either way.
new net eco_drill_a
new net eco_drill_b

# SPARE INVERTERS
disconnect spare_b14_inv_0 A
connect spare_b14_inv_0 A _05568_
connect spare_b14_inv_0 Y eco_drill_a
disconnect spare_b14_inv_1 A
connect spare_b14_inv_1 A eco_drill_a
connect spare_b14_inv_1 Y eco_drill_b

# LOADS NEAR THE BANK
disconnect _11777_ C2
connect _11777_ C2 eco_drill_b
disconnect _11502_ C2
connect _11502_ C2 eco_drill_b
disconnect _11485_ C2
connect _11485_ C2 eco_drill_b
disconnect _11066_ C2
connect _11066_ C2 eco_drill_b
