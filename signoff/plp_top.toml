include = ["signoff/plp_top.limits.toml", "signoff/plp_top.common.toml"]

[vars]
layout = "build/plp_top_eco"
slice = "build/plp_slice"

# FROZEN
[frozen]
# Release 1.2's revision A, rebuilt from its netlist. The DEF, since sign-off
# cannot read the router's database.
start = "build/plp_top/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.3's abort acknowledge is made in metal on release 1.2's routed top, with spare cells of one bank, so no cell may be added, removed, moved or resized"
