# Manufacturability rules of the product

# Every fourth track of these layers belongs to the chip's own routing
set rules_reserved_layers {M6 M7}
set rules_reserved_every 4
set rules_reserved_phase 3

# One site each side of flip-flops, clock gates and cells of four or more inputs
set rules_padding_sites 1
set rules_padding_min_inputs 4
# Clock gates get more room: each carries two nets that are unbuffered until
# the tree is built (the clock and its gated clock, hundreds of pins each), and
# on t6's placement the seven gates of the drain's spare rows, packed into
# 2 um beside a supply strap's via column, overflowed the global route there.
set rules_gate_padding_sites 4

# Clock nets from the root down to the last buffer level
set rules_clock_layers M6-M7
