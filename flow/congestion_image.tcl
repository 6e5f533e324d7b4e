# Global-route congestion of the clock-tree database as a heat map; run under openroad -gui

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl
read_db $::env(IMAGE_DB)
set_routing_layers -signal $signal_layers -clock $signal_layers

# The same layer adjustments as the routing stage
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 50 -allow_congestion

set block [ord::get_db_block]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set side [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -area [list 0 0 $side $side] -width 900 $::env(IMAGE_FILE)
exit
