# ECO on the routed database, shift mode: the scan output gates and hold
#
# The flow's own constraints time the design as in operation, so two kinds of shift-mode
# path are never repaired before this stage:
# - The scan output gates took the scan enable at the leaves of its tree, behind the port
#   delay chain that holds the enable's input hold window. From scan_en_i to scan_out_o
#   both tester windows fall on the path, and 8 ns remain for two pads, the gate and the
#   wire (I/O budget sheet, section Scan): run fifth_pass missed it by 2.60 ns. Each gate
#   now takes the enable straight from its pad. The output gates need no hold delay, since
#   their path ends at a pad whose hold window the output pad alone covers.
# - Crossings between the functional domains are asynchronous in operation, but in shift
#   and capture one clock drives every tree, each tree with its own insertion, so a
#   synchronizer's first stage can miss hold (run fifth_pass: -0.25 ns at 12 endpoints).
#   Hold is repaired here under the shift constraints that the sign-off uses.
# Cells are placed and the changed nets are listed, and the ECO stage that follows
# (flow/eco.tcl) routes them with its own changes. Nothing is routed here.

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(BUILD_DIR)/9_route.odb
read_libraries
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/corner_rc.tcl
corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Parasitics of the routed database, from the extraction session before this one
proc routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/10_eco_before.$corner.spef
  }
}
routed_parasitics

# Cells and connections as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched {}

# Scan output gates on the enable's pad net
set enable_pad [$block findInst u_pad_s_scan_en]
if {$enable_pad eq "NULL"} {
  error "no scan enable pad u_pad_s_scan_en"
}
set pad_net [[$enable_pad findITerm p2c] getNet]
if {$pad_net eq "NULL"} {
  error "the scan enable pad drives no net"
}
set gates 0
foreach inst [$block getInsts] {
  if {![string match scan_out_gate_* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm B]
  set old [$pin getNet]
  incr gates
  if {$old ne "NULL" && [$old getId] == [$pad_net getId]} {
    continue
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $pin disconnect
  }
  $pin connect $pad_net
  dict set touched [$pad_net getName] 1
}
if {$gates != 4} {
  error "expected 4 scan output gates, found $gates"
}
puts "ECO shift: $gates scan output gates on [$pad_net getName]"
# The wires of the changed nets are still those as routed, so this path is an estimate.
report_checks -from [get_ports scan_en_i] -to [get_ports {scan_out_o[*]}] -path_delay max -format end

report_worst_slack -min
set hold_slack [expr {1e9 * [sta::worst_slack_cmd min]}]
set hold_failing [sta::endpoint_violation_count min]
puts [format "ECO shift: hold %.3f ns at %d endpoints" $hold_slack $hold_failing]
# The ECO stage then routes every net anew and the closing session routes its own changes,
# and neither times shift: on run r11 that took the SPI write data into the register file
# from +0.02 ns here to -0.013 ns at the fast corner at sign-off. Shift hold is repaired
# here to a margin that covers it.
set shift_hold_margin 0.06
if {$hold_slack < $shift_hold_margin && $hold_slack >= -$eco_max_miss && $hold_failing <= $eco_max_endpoints} {
  remove_fillers
  # The repair estimates the nets that it changes from the placement, with the routed
  # parasitics over the rest (flow/eco.tcl).
  estimate_parasitics -placement
  routed_parasitics
  repair_timing -hold -hold_margin $shift_hold_margin
  detailed_placement
  check_placement -verbose
  report_worst_slack -min
} elseif {$hold_slack < 0} {
  puts "ECO shift: hold beyond an ECO's reach (limits $eco_max_miss ns, $eco_max_endpoints endpoints)"
}

# Nets of new, resized or moved cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set file [open $::env(BUILD_DIR)/10_eco_shift_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "ECO shift: [dict size $touched] nets to route again"

write_db $::env(BUILD_DIR)/10_eco_shift.odb
