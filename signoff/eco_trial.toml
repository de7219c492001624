# Metal-only ECO trial on the routed block: the change in tests/cases/eco_admit_invert.txt

include = "signoff/rpb.limits.toml"
design = "design.json"
patience = 2

# Folder of the routed start; make check-eco gives it ECO_FROM's folder
[vars]
start = "build/rpb/final"

[files]
synth = "build/rpb/synth/rpb_top.v"
def = "build/rpb/eco/rpb_top.def"
gds = "build/rpb/eco/rpb_top.gds"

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

# The change uses spare cells alone, so the base layers, every placement, the
# pins and the outline stay as routed, and its nets are routed on M1 to M5, so
# the upper masks stay too. Its logic changes on purpose, so logic is not kept.
[frozen]
start = "$start/rpb_top.def"
keep = ["base_layers", "placement", "pins", "outline"]
layers = ["M6", "M7", "M8", "M9", "V6", "V7", "V8"]
