# The slice under the 900 MHz grade's limits. Release 2.0's layout is built
# for the 900 MHz grade and judged at both.
include = ["signoff/plp_slice_900.limits.toml", "signoff/plp_slice.feed.toml", "signoff/plp_slice.budgets.toml",
           "signoff/plp_slice.common.toml"]
name = "plp_slice_900"
design = "designs/plp_slice_900.json"

[vars]
layout = "build/plp_slice"

# MODES
# The core clock at 1111 ps, the 900 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/plp_slice.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/plp_slice.sdc"]
vars = { CORE_PERIOD = "1111" }
