include = ["signoff/plp_slice.limits.toml", "signoff/plp_slice.feed.toml", "signoff/plp_slice.budgets.toml",
           "signoff/plp_slice.common.toml"]
name = "plp_slice_drill"

[vars]
layout = "build/plp_slice_drill"

# FROZEN
[frozen]
# The release's DEF, since sign-off cannot read the router's database
start = "build/plp_slice/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only drill on release 1.2's routed slice: two spare inverters of one bank take over loads of one net, and only wires and vias change"
