# Molecule-RPB, one flat level: the specification's limits

kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 instances

[limits]
ir_drop_pct = 2.5              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram7_256x256 = 9.0, fakeram7_64x256 = 5.0, fakeram_256x64 = 3.0, fakeram7_64x28 = 1.0 }

[timing]
max_delay_ns = 1.0             # clock-domain crossings and asynchronous resets

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# scan shift: both clock ports run the 100 MHz shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# response ingress from the transport
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# read descriptors from the transport
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# read credits and receiver-not-ready to the transport
[[timing.port]]
name = "flow_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# drain stream to the flash back end
[[timing.port]]
name = "drn_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# drain acknowledge from the flash back end
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# AHB-Lite and interrupt, on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# any other port in functional mode (scan outputs among them)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# throughput on the sustained workload, in beats per thousand cycles
[[goal]]
figure = "bench_land_permille"
min = 950

[[goal]]
figure = "bench_drain_permille"
min = 950

# uncontended placement, ingress port to bank write
[[goal]]
figure = "bench_place_latency_cycles"
max = 8

# outline frozen at RTL freeze: 464.724 x 357.48 um box, L at 48% of its own area
[[goal]]
figure = "die_area_um2"
min = 166000
max = 166200
