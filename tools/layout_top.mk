# At the top the tree builder delayed the column's gated trees by up to 46 ps
# to spare hold cells (CTS-0957), which put the header copy registers, port
# registers behind the replay gate, 37 ps after the mean of the port
# registers in flat timing. The top's trees therefore wait for no later tree,
# and hold repair mends what that leaves.
TOP_CLOCK_OPTIONS := -no_tree_balance
