include = ["signoff/plp_top.limits.toml", "signoff/plp_top.common.toml"]
name = "plp_top_drill"

[vars]
layout = "build/plp_top_drill"
slice = "build/plp_slice"

# FROZEN
[frozen]
# The release's DEF, since sign-off cannot read the router's database
start = "build/plp_top/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only drill on release 1.2's routed top: two spare inverters of one bank take over loads of one net, and only wires and vias change"
