include = ["signoff/plp_top_b.limits.toml", "signoff/plp_top.common.toml"]
name = "plp_top_b_metal"

[vars]
layout = "build/plp_top_b_eco"
slice = "build/plp_slice"

# FROZEN
[frozen]
# Release 1.3's revision B, rebuilt from release 1.2's revision B and
# release 1.3's fix
start = "build/plp_top_b_r13/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.4's hold-up synchronizer change is made in metal on release 1.3's routed revision B, by the same two pin moves as in revision A, so no cell may be added, removed, moved or resized"
