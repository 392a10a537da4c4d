include = ["signoff/plp_slice.limits.toml", "signoff/plp_slice.feed.toml", "signoff/plp_slice.budgets.toml",
           "signoff/plp_slice.common.toml"]

[vars]
layout = "build/plp_slice"
