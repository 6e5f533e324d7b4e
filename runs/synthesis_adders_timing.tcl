# Field model paths at the slow corner with zero wire load, before placement
source $::env(FLOW_DIR)/views.tcl
set_thread_count 1

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top $::env(TIMING_TOP)
if {$top eq "olivinex_pe"} {
  foreach file $lef_files {
    read_lef $file
  }
  foreach file $lib_files(slow) {
    read_liberty $file
  }
  read_verilog $::env(TIMING_NETLIST)
  link_design $top
  read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
  set prefix u_core.u_fit_engine.u_field.
  set near_limit 1.0
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_verilog $::env(TIMING_NETLIST)
  link_design $top
  create_clock -name clk -period 7.142857 [get_ports clk]
  set_max_transition 0.7 [current_design]
  set prefix ""
  set near_limit 2.0
}
set_wire_load_model -name Zero

proc cell_area {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      incr count
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return "cells $count area [format %.0f $area]"
}

# Worst path into each group, with the count of endpoints below the near limit
proc report_groups {stage} {
  global prefix near_limit
  puts "STAGE $stage [cell_area]"
  foreach {group pattern} {held_value *held_value*/D hold *g_sine*hold*/D combined *combined*/D field */D} {
    set pins [get_pins -quiet $prefix$pattern]
    set near 0
    foreach pin $pins {
      if {[get_property $pin slack_max] < $near_limit} {
        incr near
      }
    }
    puts "GROUP $stage $group endpoints [llength $pins] near $near"
    if {[llength $pins] > 0} {
      report_checks -to $pins -path_delay max -digits 3
    }
  }
}

puts "STAGE synthesized [cell_area]"

# ABC's buffers come out as in the floorplan stage, and repair_design puts back
# what the slew bound and the kit's fanout limit ask for.
remove_buffers
report_groups unbuffered
repair_design
report_groups repaired

if {$top eq "olivinex_pe"} {
  set_dft_config -max_chains 4 -clock_mixing clock_mix
  scan_replace
  puts "STAGE scan [cell_area]"
}
