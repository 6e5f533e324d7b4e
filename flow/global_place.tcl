# Global placement

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(BUILD_DIR)/4_grid.odb
read_libraries
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
source $::env(FLOW_DIR)/corner_rc.tcl
corner_rc {slow fast}
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

repair_tie_fanout -separation 5.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5.0 sg13g2_tiehi/L_HI

# One timing-driven reweight only. On the netlist with prefix-tree adders the second one,
# at 19% overflow, stopped twice in the rebuffering of its resizer pass with an
# assertion inside the required-time search (RequiredCmp::requiredsSave, signal 6).
global_placement -timing_driven -timing_driven_net_reweight_overflow {64} -density $place_density
source $::env(FLOW_DIR)/macro_regions.tcl

# Scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/tie_share.tcl

# The timing-driven pass leaves its buffers where their drivers sit, some of them on the
# keep-out edge, and the rail check needs cells on rows, so the stage ends legalized.
detailed_placement

# New buffers and ties join the supply nets
global_connect

write_db $::env(BUILD_DIR)/5_global_place.odb
