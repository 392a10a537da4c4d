# HOLD-UP SYNCHRONIZER
# Release 1.4's change to the state unit: the core reset no longer clears
# the two flops of the hold-up synchronizer. Each flop's reset gate takes the
# net at its other input on the pin that held the reset, so no spare is used.
#   stage1'   = AND2(pm_holdup, pm_holdup)
#   sync_out' = NOR2(stage1_n, stage1_n)
# Nets of the base used here:
#   net12538    pm_holdup, from its input buffer
#   _02967_     stage1, inverted
#   net14163    rst, inverted, left at its other loads
#   net13801    rst, left at its other loads

# FIRST STAGE
disconnect _25698_ B
connect _25698_ B net12538

# SECOND STAGE
disconnect _25630_ B
connect _25630_ B _02967_
