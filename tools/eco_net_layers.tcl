# LAYERS OF THE ECO NETS (laypnr set_net_routing)
# The rx_clk and hclk trunks run on met3 and met4, and a changed net beside a trunk added up to
# 7 fF to it, so the nets that the ECO routes or extends keep to met1 and met2.
proc eco_net_layers {layers names} {
  set_net_routing -layers $layers $names
}
eco_net_layers $::env(ECO_NET_LAYERS) $eco_route_nets
puts "eco net layers: [llength $eco_route_nets] nets kept to $::env(ECO_NET_LAYERS)"
eco_net_layers $::env(ECO_BRANCH_LAYERS) $branch_nets
puts "eco net layers: [llength $branch_nets] clock branch nets kept to $::env(ECO_BRANCH_LAYERS)"
