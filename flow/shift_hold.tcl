# Hold in shift mode, with the trees built
#
# The flow's own constraints time the design as in operation, where the crossings
# between functional domains are asynchronous. In shift and capture one clock drives
# every tree, each with its own insertion, so a synchronizer's first stage can miss
# hold (run fifth_pass: -0.25 ns at 12 endpoints after routing). Hold is repaired here
# under the sign-off's shift constraints, before routing, with the margin of the other
# stages.

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(BUILD_DIR)/8_cts.odb
read_libraries
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/corner_rc.tcl
corner_rc {slow fast} $clock_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

estimate_parasitics -placement
report_worst_slack -min

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_design_area

# New buffers join the supply nets
global_connect

write_db $::env(BUILD_DIR)/8_shift.odb
