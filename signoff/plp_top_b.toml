# Revision B of the top under the 800 MHz grade's limits. Release 2.0's
# layouts are built for the 900 MHz grade and judged at both.
include = ["signoff/plp_top_b.limits.toml", "signoff/plp_top.common.toml"]
name = "plp_top_b"
design = "designs/plp_top.json"

[vars]
layout = "build/plp_top_b"
slice = "build/plp_slice"

# MODES
# The core clock at 1250 ps, the 800 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/plp_top.sdc"]
vars = { CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/plp_top.sdc"]
vars = { CORE_PERIOD = "1250" }

# The bounds on the asynchronous inputs and the clock crossing are one core
# cycle of the grade.
[timing]
max_delay_ns = 1.25

# The slice's views come from its own layout, one timing view per corner; its
# run at the same grade gives its power and the levels check.
[[macro]]
name = "plp_slice"
lef = "$slice/views/plp_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/plp_slice_ss.lib", typical = "$slice/views/plp_slice_tt.lib", fast = "$slice/views/plp_slice_ff.lib" }
report = "build/signoff/plp_slice/report.json"

# FROZEN
# Revision B cedes its strip from release 2.0's revision A, whose routed
# layout it starts from; its drop-in against release 1.4's revision B is
# judged by plp_top_b_900 on the same layout.
[frozen]
start = "build/plp_top/final.def"
keep = ["logic", "pins", "pin_order"]
except = ["pm_*"]
reason = "the power manager's pins move with the east edge onto the new outline, on their own layer, at their old heights and in their order"
