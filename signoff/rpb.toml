# Molecule-RPB sign-off, one flat level

include = "signoff/rpb.limits.toml"
design = "design.json"

[files]
synth = "build/rpb/synth/rpb_top.v"
def = "build/rpb/final/rpb_top.def"
gds = "build/rpb/final/rpb_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with our own models because the kit ships empty stubs for some
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL declares the scan ports and ties scan_out to 0"

# Crossings in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "both edges of each reset pass a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_slave.request", "u_regs.u_core.acknowledge", "u_regs.u_core.irq", "u_reset.u_core.ports_open"]
modes = ["func"]
reason = "four-phase register handshake, interrupt and the core's reset seen by the fabric, each through rpb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.request_word", "u_regs.u_slave.request_write", "u_regs.u_slave.request_wdata", "u_regs.u_core.response_rdata"]
modes = ["func"]
reason = "register address, write data and read data are held stable from before the request toggles until the acknowledge returns"

# Structure
[[allow]]
what = "unread_input"
names = ["rsp_tkeep"]
reason = "every response beat is written whole, so the interface leaves rsp_tkeep unused"
