# Revision A of the top under the 900 MHz grade's limits. Release 2.0's
# layouts are built for the 900 MHz grade and judged at both.
include = ["signoff/plp_top_900.limits.toml", "signoff/plp_top.common.toml"]
name = "plp_top_900"
design = "designs/plp_top_900.json"

[vars]
layout = "build/plp_top"
slice = "build/plp_slice"

# MODES
# The core clock at 1111 ps, the 900 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/plp_top.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/plp_top.sdc"]
vars = { CORE_PERIOD = "1111" }

# The bounds on the asynchronous inputs and the clock crossing are one core
# cycle of the grade.
[timing]
max_delay_ns = 1.111

# The slice's views come from its own layout, one timing view per corner; its
# run at the same grade gives its power and the levels check.
[[macro]]
name = "plp_slice"
lef = "$slice/views/plp_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/plp_slice_ss.lib", typical = "$slice/views/plp_slice_tt.lib", fast = "$slice/views/plp_slice_ff.lib" }
report = "build/signoff/plp_slice_900/report.json"

# FROZEN
# Drop-in: the outline and pins of release 1.4's revision A, cut from its
# final DEF by scripts/pins_def.py (the generated file names the DEF's sum).
[frozen]
start = "base/release-1.4/plp_top.ref.def"
keep = ["pins", "pin_order", "outline"]
reason = "a speed grade drops in for release 1.4: the top keeps release 1.4's outline, pin shapes, pin layers and pin order, so that chip integration swaps the views and nothing else"
