[files]
synth = "build/synth/plp_top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
# Each configuration names its design and its modes, which set the core
# clock's period for the grade that it judges.

# MACROS
# The slice's entry names the slice's run of the same grade, so each
# configuration gives it.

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
