include = ["signoff/plp_top.limits.toml", "signoff/plp_top.common.toml"]

[vars]
layout = "build/plp_top_eco"
slice = "build/plp_slice"

# FROZEN
[frozen]
# Release 1.3's revision A, rebuilt from release 1.2's netlist and release
# 1.3's fix. The DEF, since sign-off cannot read the router's database.
start = "build/plp_top_r13/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.4's hold-up synchronizer change is made in metal on release 1.3's routed top, by moving two pins of existing gates, so no cell may be added, removed, moved or resized"
