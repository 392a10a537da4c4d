design = "designs/plp_top.json"

[files]
synth = "build/synth/plp_top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/plp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plp_top.sdc"]

[timing]
max_delay_ns = 1.25

# MACROS
# The slice's views come from its own layout, one timing view per corner.
[[macro]]
name = "plp_slice"
lef = "$slice/views/plp_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/plp_slice_ss.lib", typical = "$slice/views/plp_slice_tt.lib", fast = "$slice/views/plp_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset is released through a two-flop reset synchronizer in every domain that it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["pm_holdup"]
reason = "the power manager's hold-up level enters a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cross_request", "u_regs.cross_ack"]
reason = "request and acknowledge of the four-phase ring handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_load", "u_ring.cross_write", "u_ring.cross_address", "u_ring.cross_write_data",
        "u_ring.cost_fragment", "u_ring.cost_parity", "u_ring.cost_manifest", "u_regs.cross_read_data"]
reason = "held steady from before the request rises until the acknowledge is seen, and taken only behind the synchronized handshake"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hw_tuser[14]", "hw_tuser[15]"]
reason = "reserved bits of the host stream's user field, which the host keeps at zero"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement; the RTL ties the top's scan outputs low"
