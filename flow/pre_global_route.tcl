source [file join [file dirname [info script]] padding.tcl]

# Lower layers carry the pin access under the dense filter logic, so they keep more room free.
# met2 gives up a little less than met1, because the coefficient and capture buses climb through
# the middle gap of the carrier-memory row on it, and a cut of 0.35 left about 190 gcell edges
# there over the adjusted capacity.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Repair on the global routes keeps 40% of each slew limit in hand, since routed slews at ss came
# out up to 1.2 times the estimates after a repair with 30%. It is set for this step alone:
# placement with such a margin grew the rx_clk tree by 0.1 ns, and 50% here left a synchronizer
# with no room in its region.
set ::env(SLEW_MARGIN) 40
