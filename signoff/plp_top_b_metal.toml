include = ["signoff/plp_top_b.limits.toml", "signoff/plp_top.common.toml"]
name = "plp_top_b_metal"

[vars]
layout = "build/plp_top_b_eco"
slice = "build/plp_slice"

# FROZEN
[frozen]
# Release 1.2's revision B, rebuilt from revision A of that release
start = "build/plp_top_b/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.3's abort acknowledge is made in metal on release 1.2's routed revision B, with the same spare cells as in revision A, so no cell may be added, removed, moved or resized"
