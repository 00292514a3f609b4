# GLOBAL ROUTING CAPACITY
# About 2,350 lane wires and the clock tree's 113 mm run along the 70 um
# spine, and M6 over the partitions is open only in the reserved bands, so
# M7 over the partitions helps little. At the platform's 25% reserve on every
# layer the first global route overflowed by 5,800 tracks, mostly on M3 to
# M5 in the spine's middle rows, with M7 18% used. The wires in the spine
# reach cell pins only on M2, which keeps the platform's reserve, and the
# layers above keep 10%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
