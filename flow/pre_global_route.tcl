source [file join [file dirname [info script]] padding.tcl]

# Lower layers carry the pin access under the dense filter logic, so they keep more room free.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
