# The bench at another core period, for make bench-period

include = "signoff/rpb.limits.toml"
name = "bench_period"
design = "$bench/design.json"

# Folder of the description that make bench-period writes
[vars]
bench = "build/rpb/bench_period"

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
