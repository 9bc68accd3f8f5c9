# Global route settings

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep more of M2 and M3 for pin access and move wires up. With the
# platform's 0.25 on every layer the first global route used 36% of M2, 32%
# of M3, 14% of M4, 8% of M5, 4% of M6 and 0.4% of M7, with no overflow.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

source $::env(FLOW_DIR)/repair.tcl
