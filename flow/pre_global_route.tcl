# Before global routing

# The platform keeps a quarter of every layer's tracks in reserve. The upper
# layers carry few pins, so they keep less, which leaves room for the wires
# that pass the keep-out's east side. This is set here and not at the
# floorplan, so that placement still spreads cells by the platform's reserve.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05
