# CI checks of one mode: complete constraints and names that match

source $::env(FLOW_DIR)/views.tcl

set mode $::env(MODE)
read_db $::env(CHECK_DB)
read_libraries
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc

set failures 0

# Constraints
# A forwarded clock's own port can take no output delay against the clock defined on it,
# so check_setup's items on such a port are left out.
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      lappend forwarded [get_full_name $source]
    }
  }
}

# The reserved pads' ports carry no signal and take no port budget, as the sign-off's
# analog ports, so check_setup's items on them are left out too.
set analog {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_IOPadAnalog" *] -filter "lib_pin_name == pad"] {
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
    lappend analog [get_full_name $port]
  }
}

# Until the chains are stitched, each scan flop's SCD and SCE pins are open, so they
# are counted apart rather than failed. Once connected, they are checked like any pin.
set unstitched 0
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set items {}
  foreach item [lrange $problem 1 end] {
    if {$item in $forwarded || $item in $analog} {
      continue
    }
    set pin [sta::find_pin $item]
    if {$pin ne "NULL" && [get_property $pin lib_pin_name] in {SCD SCE}
        && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr unstitched
      continue
    }
    lappend items $item
  }
  if {[llength $items] > 0} {
    puts "check_setup ($mode): [lindex $problem 0]"
    foreach item $items {
      puts "  $item"
    }
    incr failures
  }
}

puts "mode $mode: $unstitched open scan pins wait for the chains"

if {$failures > 0} {
  error "$failures problems in mode $mode"
}
puts "mode $mode: constraints complete"
