# Global route for congestion

set route_signal_layers M2-M7
set route_top_signal_layer M7

# Capacity kept back for detailed routing, by layer. The cells' pins are all
# on M1 and are reached on M2 and M3, so only those keep a share back. The
# reserved quarter of M6 and M7 is already out of the track grid.
set route_layer_adjustments {M2-M3 0.10 M4-M7 0.0}

# Setup repair on the global routes, then an incremental route of what moved
set route_setup_margin 0
