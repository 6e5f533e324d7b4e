# Electrical repair and detailed placement

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(BUILD_DIR)/5_global_place.odb
read_libraries
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
source $::env(FLOW_DIR)/corner_rc.tcl
corner_rc {slow fast}
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

source $::env(FLOW_DIR)/scan_enable_tree.tcl
estimate_parasitics -placement
# The flow's constraints bound signal slews at 0.7 ns, so repair_design buffers or
# sizes weak drivers of long wires.
repair_design

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns

# New buffers and ties join the supply nets
global_connect

write_db $::env(BUILD_DIR)/6_place.odb
