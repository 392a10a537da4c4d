include = ["signoff/plp_top_b.limits.toml", "signoff/plp_top.common.toml"]
name = "plp_top_b"

[vars]
layout = "build/plp_top_b_eco"
slice = "build/plp_slice"

# FROZEN
[frozen]
start = "build/plp_top_eco/final.def"
keep = ["logic", "pins", "pin_order"]
except = ["pm_*"]
reason = "the power manager's pins move with the east edge onto the new outline, on their own layer, at their old heights and in their order"
