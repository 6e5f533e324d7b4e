# Global routing, antenna repair and fill

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(BUILD_DIR)/8_shift.odb
read_libraries
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
source $::env(FLOW_DIR)/corner_rc.tcl
corner_rc {slow fast}
# Clock nets keep the tree stage's double-spacing rule and stay on Metal3 to Metal5,
# whose resistance the tree was balanced for. The first pass took the rule off, since
# its overflowing routes never settled with it; the revised floorplan has no overflow.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Global routing
# Metal2 and Metal3 keep the most room free, since crowding them slows detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/9_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics
# Setup reads worse here than after the tree, so drivers of long routed nets are sized
# and buffered now. Incremental routing stopped inside repair_timing (GRT-0229, an edge
# usage of 65,288 against 2,800), and a full route takes under two minutes, so the
# repaired placement is routed again from scratch.
# The frame buffers' read nets to the frame-word registers between them came out at
# 68 to 75 fF once routed, against the macro's 64 fF limit, so repair keeps a margin.
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup -setup_margin $setup_margin

# Rebuffer chains
# repair_timing strung chains of up to 34 sg13g2_buf_1 rebuffer cells on side paths
# (the field model's carry inputs in run second_pass), which cost 1.1 ns once routed.
# Chains of four or more are taken out, and sizing alone then repairs what they held.
set block [ord::get_db_block]
set next_rebuffer [dict create]
set has_previous [dict create]
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
        dict set next_rebuffer [$inst getName] [[[lindex $loads 0] getInst] getName]
        dict set has_previous [[[lindex $loads 0] getInst] getName] 1
      }
    }
  }
}
set chained {}
dict for {head next} $next_rebuffer {
  if {[dict exists $has_previous $head]} {
    continue
  }
  set chain [list $head]
  while {[dict exists $next_rebuffer [lindex $chain end]]} {
    lappend chain [dict get $next_rebuffer [lindex $chain end]]
  }
  if {[llength $chain] >= 4} {
    lappend chained {*}$chain
  }
}
puts "rebuffer chains: [llength $chained] cells removed"
# Taking a chain out leaves its net long again, so repair_design buffers the nets that
# now break the slew bound before sizing repairs the rest (run third_pass had no such
# step, and its worst path ran through an sg13g2_xnor2_1 at 1.19 ns of slew).
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -global_routing
  repair_design -cap_margin 20 -slew_margin 20
  repair_timing -setup -setup_margin $setup_margin -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/9_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Antennas
repair_antennas $antenna_cell -iterations $antenna_rounds -ratio_margin 30
check_antennas

# Fill
# Decap cells are left out because they break Metal1 spacing rules beside some cells.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/9_global_route.odb
