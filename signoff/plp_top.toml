include = ["signoff/plp_top.limits.toml", "signoff/plp_top.common.toml"]

[vars]
layout = "build/plp_top"
slice = "build/plp_slice"
