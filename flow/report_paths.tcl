# Worst setup path into each unit at the slow corner, and the worst paths overall

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(REPORT_DB)
read_libraries
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Setup is worst at the slow corner and hold at the fast one.
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3

# Units by instance prefix
set units {
  field_model u_core.u_fit_engine.u_field.
  mac u_core.u_fit_engine.u_mac.
  solver u_core.u_fit_engine.u_solver.
  gatherer u_core.u_fit_engine.u_gather.
  sequencer u_core.u_fit_engine.u_seq.
  receiver u_core.u_receiver.
  spi u_core.u_spi_slave.
  regfile u_core.u_regfile.
  mem_system u_core.u_mem_system.
  pose_tx u_core.u_pose_tx.
}

puts "\nunit | slack ns | depth | start | end | cells"
dict for {unit prefix} $units {
  set cells [get_cells -quiet "${prefix}*"]
  if {[llength $cells] == 0} {
    error "no instance starts with $prefix"
  }
  # Data pins only, since the reset release has its own bound
  set endpoints [get_pins -of_objects $cells -filter "direction == input && lib_pin_name != RESET_B"]
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1 -to $endpoints]
  if {[llength $path_ends] == 0} {
    puts "$unit | unconstrained"
    continue
  }
  set path_end [lindex $path_ends 0]
  set masters {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend masters [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  # The launching register or macro is the first output on the path.
  set depth [expr {[llength $masters] - 1}]
  puts [format "%s | %.3f | %d | %s | %s | %s" $unit [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [join $masters " "]]
}
