# Global route for congestion

set route_signal_layers M2-M7
set route_top_signal_layer M7
set route_layer_adjustment 0.10
