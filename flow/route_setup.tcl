# Every vertical route between the logic bands runs in the sram channels and the end columns, and the
# first global route overflowed there on Metal2 and Metal4 against the placement's adjustments while
# real tracks stayed free. The routing layers keep more of their tracks for routing.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
