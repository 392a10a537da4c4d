# DRILL, NO FUNCTIONAL CHANGE
# Net _12576_ (INVx2 _22982_ at the east edge, 729, 34 um) runs 63 um to
# four loads in the budget unit: three at about (690, 35) um, 8 um from
# bank b18 (688.3, 29.7 um), which feed u_budget.base, and one at (728, 55)
# um towards u_budget.running. The bank's two inverters take over the three.
# Their paths had at least 692 ps of setup slack at SS and 61 ps of hold
# slack at FF, so the pair's delay fits either way.
new net eco_drill_a
new net eco_drill_b

# SPARE INVERTERS
disconnect spare_b18_inv_0 A
connect spare_b18_inv_0 A _12576_
connect spare_b18_inv_0 Y eco_drill_a
disconnect spare_b18_inv_1 A
connect spare_b18_inv_1 A eco_drill_a
connect spare_b18_inv_1 Y eco_drill_b

# LOADS NEAR THE BANK
disconnect _24433_ B2
connect _24433_ B2 eco_drill_b
disconnect _24431_ A
connect _24431_ A eco_drill_b
disconnect _24429_ A
connect _24429_ A eco_drill_b
