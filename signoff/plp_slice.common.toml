[files]
synth = "build/synth/plp_slice/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
# Each configuration names its design and its modes, which set the core
# clock's period for the grade that it judges.

# PORT BUDGETS
# The top's budgets at the die pins, carried to the slice pins (see the
# constraints for the derivation).
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["hw_word*"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["rp_word*"]
modes = ["func"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = ["pg_word*"]
modes = ["func"]
output_ns = [0.0, 0.48]

# The pins that the top drives from registers (the crossbar, commands, insert
# bus and core reset) have hold budgets from the top's layout; their entries
# are generated with the budgets (signoff/plp_slice.budgets.toml).

[[timing.port]]
name = ["xi_col*", "xe_lane*", "crc_lane*", "hdr_lane*"]
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["hw_word*", "rp_word*"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["pg_word*", "xi_col*", "xe_lane*", "crc_lane*", "hdr_lane*"]
modes = ["shift"]
output_pct = [0, 40]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The manifest SRAMs belong to the top, whose RTL the slice's bench runs.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement; the RTL ties scan_out low"
