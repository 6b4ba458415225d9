source [file join [file dirname [info script]] padding.tcl]

# Lower layers carry the pin access under the dense filter logic, so they keep more room free.
# met2 gives up a little less than met1, because the coefficient and capture buses climb through
# the middle gap of the carrier-memory row on it, and a cut of 0.35 left about 190 gcell edges
# there over the adjusted capacity.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
