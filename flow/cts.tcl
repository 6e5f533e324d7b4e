# Clock trees, then timing repair with the trees built

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(BUILD_DIR)/7_repair.odb
read_libraries
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
source $::env(FLOW_DIR)/corner_rc.tcl
corner_rc {slow fast} $clock_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# SRAM clock pins and test legs
# The tree builder would hang the SRAMs among the clock gates, and the clock mux test
# legs among the flops. Both are taken off clk_i here and joined to the built tree at
# their own latency by the balancing.
proc pad_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] isPad]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set pins {}
  if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL"} {
    set pins {A_CLK A_BIST_CLK}
  } elseif {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [pad_driven [$inst findITerm A0]]
            && [pad_driven [$inst findITerm A1]]} {
    set pins {A1}
  }
  foreach pin $pins {
    [$inst findITerm $pin] disconnect
  }
}

# Clock trees
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
  -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -dont_use_dummy_load -apply_ndr none

set_placement_padding -global -left 0 -right 0
detailed_placement

# Port budgets count from the mean arrival of the built trees, so the constraints are
# read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc

source $::env(FLOW_DIR)/clock_leaves.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
detailed_placement

# Port hold
source $::env(FLOW_DIR)/port_delay.tcl

# Scan output gates on the enable's pad net
# The path from scan_en_i to scan_out_o carries both tester windows, and 8 ns remain
# for two pads, the gate and the wire (I/O budget sheet, "Scan"). Behind the port delay
# chain and the enable tree it missed by 2.60 ns on run fifth_pass. The gates need no
# hold delay, since their paths end at pads whose hold window the output pad covers.
set enable_pad [$block findInst u_pad_s_scan_en]
if {$enable_pad eq "NULL"} {
  error "no scan enable pad u_pad_s_scan_en"
}
set enable_pad_net [[$enable_pad findITerm p2c] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {[string match scan_out_gate_* [$inst getName]]} {
    set pin [$inst findITerm B]
    $pin disconnect
    $pin connect $enable_pad_net
    incr gates
  }
}
if {$gates != 4} {
  error "expected 4 scan output gates, found $gates"
}
detailed_placement

read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Timing repair
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffering
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_groups "tree stage end"

# Clock routing rule
# Clock nets keep twice the minimum spacing on the routing layers, so that coupling
# after routing moves the tree's skew little.
create_ndr -name clock_double_spacing -spacing $clock_ndr_spacing
foreach net [clock_nets] {
  assign_ndr -ndr clock_double_spacing -net [$net getName]
}

# New buffers join the supply nets
global_connect

write_db $::env(BUILD_DIR)/8_cts.odb
