# Molecule-RPB sign-off, one flat level

include = "signoff/rpb.limits.toml"
design = "design.json"

# Twice every tool's time-out. On closing run closure_c the clock and exception
# checks' audit of every port's paths in func at SS took about 55 of its 60
# minutes, and on a trial run with other jobs on the machine it timed out.
patience = 2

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "desc_data[62]", "desc_data[63]"]
reason = "no register holds write data above bit 11, AHB-Lite's NONSEQ and SEQ are taken alike so HTRANS[0] is not needed, and the descriptor's two reserved bits are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the lockup latch where the scan chain passes from the clk_fab flops to the clk_core flops"
