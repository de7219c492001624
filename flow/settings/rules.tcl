# Manufacturability rules of the product

# Every fourth track of these layers belongs to the chip's own routing
set rules_reserved_layers {M6 M7}
set rules_reserved_every 4
set rules_reserved_phase 3

# One site each side of flip-flops, clock gates and cells of four or more inputs
set rules_padding_sites 1
set rules_padding_min_inputs 4

# Clock nets from the root down to the last buffer level
set rules_clock_layers M6-M7
