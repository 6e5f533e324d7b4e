# ECO on the routed database: extracted timing, then a repair round with incremental routing
# when any setup, hold, slew or capacitance check fails
#
# It starts from the shift-mode ECO (flow/eco_shift.tcl), whose cells are placed but not
# routed, and routes its listed nets with its own.

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

read_db $::env(BUILD_DIR)/10_eco_shift.odb
read_libraries
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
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

# Access points of every pin as routed
# The router stores the access point that it chose for each pin. Run again, it chooses
# them anew for each row of abutting cells, so a change in a row can move the access
# point of a pin whose net is unchanged, and the router then stops on that pin's old
# wire (DRT-1231): on fifth_pass 4 to 7 such pins of unchanged cells a run, in no fixed
# relation to the changed ones.
# Diodes in place, every other cell locked
# The diodes' legalization moves neighbours otherwise, and once their wires are gone a
# moved pin lies outside its net's global route: the router stopped on such a pin
# (DRT-0222, sixth_pass's ECO).
proc diodes_in_place {block cell args} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas $cell {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc access_points {block} {
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict set points $name/[[$iterm getMTerm] getName] \
        [lmap point [$iterm getPrefAccessPoints] {list [$point getPoint] [[$point getLayer] getName]}]
    }
  }
  return $points
}
set access_before [access_points $block]

# Nets that the shift-mode ECO changed
set shift_nets {}
set file [open $::env(BUILD_DIR)/10_eco_shift_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "shift-mode ECO net $name is not in the database"
  }
  lappend shift_nets $net
}
close $file

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
set slew_failing [sta::max_slew_violation_count]
set cap_failing [sta::max_capacitance_violation_count]
# The timer gives seconds.
set setup_slack [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold_slack [expr {1e9 * [sta::worst_slack_cmd min]}]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts [format "ECO: setup %.3f ns at %d endpoints, hold %.3f ns at %d endpoints, %d slew and %d capacitance misses" \
  $setup_slack $setup_failing $hold_slack $hold_failing $slew_failing $cap_failing]

# An ECO mends the last few paths. Larger hold misses go back to the stages that
# caused them, since buffering a routed database for them would move many cells.
set mend_hold [expr {$hold_slack < 0 && $hold_slack >= -$eco_max_miss && $hold_failing <= $eco_max_endpoints}]
set mend_setup [expr {$setup_slack < 0 && $setup_failing <= $eco_max_setup_endpoints}]
if {$hold_slack < 0 && !$mend_hold} {
  puts "ECO: hold beyond an ECO's reach (limits $eco_max_miss ns, $eco_max_endpoints endpoints)"
}
if {$setup_slack < 0 && !$mend_setup} {
  puts "ECO: setup beyond an ECO's reach (limit $eco_max_setup_endpoints endpoints)"
}

# Slews and loads read from the extracted wires, such as those of the SRAM data inputs in
# run fifth_pass (0.84 ns against 0.595 ns), are repaired by buffering or sizing. The
# output pads' pins always count among the misses, at the board's 10 pF, and no repair
# touches a pad, so the round runs whenever anything is counted.
set mend_design [expr {$slew_failing + $cap_failing > 0}]

if {$mend_hold || $mend_setup || $mend_design || [llength $shift_nets] > 0} {
  # Cells as routed
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  # The shift-mode ECO's nets are marked for the incremental router by connecting one of
  # their pins again, since it changed them before this session.
  foreach net $shift_nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  # The repairs estimate the nets that they change from the placement, with the routed
  # parasitics read again over the rest. Without an estimate they fell back on wire load
  # models, which this kit lacks, so new buffers saw no wire: on fifth_pass repair_design
  # put sg13g2_buf_1 cells 340 um from u_decay's data pins (1.23 ns of slew once routed)
  # and sizing read +0.004 ns of setup, where sign-off found -0.112 ns. The estimate
  # comes after the last edit above, since the resizer refuses to start on nets changed
  # after it (EST-0104).
  estimate_parasitics -placement
  routed_parasitics
  if {$mend_design} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  # Removing a buffer joins two nets, which the incremental router could not do on run
  # r11: the first move stopped with GRT-0703, no routed segment at the pin position.
  # Captures clocked early against their launches are delayed at their leaves first
  # (flow/useful_skew.tcl). The resizer keeps the parasitics of its own edits.
  # The delays count from early arrivals, so they are bound by the latest core clock
  # sink's early arrival. Bound by the latest launch's late arrival, run r17's ECO put
  # captures 0.33 ns after the latest sink (skew 0.891 ns on its routed wires).
  if {$mend_setup} {
    source $::env(FLOW_DIR)/useful_skew.tcl
    proc load_parasitics {} {}
    sta::worst_slack_cmd max
    set latest_sink ""
    set latest_arrival ""
    foreach cell [all_registers -edge_triggered -cells] {
      if {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *CLK"] {
        set arrival [skew_clock_latency $pin max]
        if {$arrival ne "" && ($latest_arrival eq "" || $arrival > $latest_arrival)} {
          set latest_arrival $arrival
          set latest_sink $pin
        }
      }
    }
    if {$latest_sink eq ""} {
      error "ECO: no core clock arrival at any register"
    }
    set skew_latest [skew_clock_latency $latest_sink min]
    puts [format "ECO: latest core clock sink %s at %.3f ns late, %.3f ns early" \
      [get_full_name $latest_sink] $latest_arrival $skew_latest]
    useful_skew ECO
    repair_timing -setup -setup_margin 0.0 -skip_buffering -skip_buffer_removal
  }
  # Hold comes last, since sizing for slew and setup speeds some short paths up.
  if {$hold_slack >= -$eco_max_miss && $hold_failing <= $eco_max_endpoints} {
    repair_timing -hold -hold_margin 0.02
  }
  # Buffers left driving nothing
  # A repair can hand every load of a buffer to another driver. The router stops on a
  # net with its driver alone (DRT-0222 on wire38104/X in sixth_pass's ECO).
  set dead 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr dead
      set found 1
    }
  }
  puts "ECO: $dead buffers that drove nothing removed"
  puts "ECO: [macro_output_diodes $block $antenna_cell] diodes at gates that the SRAMs drive"

  # Only new and resized cells move, so that their neighbours keep their wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets of new, resized or moved cells lose their wires and are routed again.
  set touched {}
  foreach net $shift_nets {
    if {[$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "ECO: $changed cells changed"
  foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: [dict size $touched] nets lose their wires"
  global_route -end_incremental
  set_thread_count $route_threads

  # Antennas of the first routing
  # Detailed routing moves long nets off their global routes and breaks the ratio on some
  # of them (51 nets on run fifth_pass). Their diodes go in now, so that one routing
  # serves them and the ECO's own nets. Each call of the router on a routed database
  # runs its passes over the whole die again: on fifth_pass an antenna round of its own,
  # ahead of this stage, still had 3,534 violations after 50 minutes. The rounds below
  # catch what this routing breaks again.
  if {[check_antennas]} {
    diodes_in_place $block $antenna_cell -ratio_margin 10
  }

  # Routing anew
  # On fifth_pass the routing of the changed nets alone read 64,430 violations at 80% of
  # its 0th pass and stopped on yet another pin (DRT-1231). With eco_route_all every
  # signal and clock net loses its wires and is routed from its global route, as at the
  # first routing.
  if {$eco_route_all} {
    set cleared 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO: every net routed anew, $cleared more nets lose their wires"

    # Antennas of the new routing, judged on its global routes
    # The new routing breaks the ratio on nets of its own (fifth_pass: 24 nets, after the
    # 51 of the first routing had their diodes), and a round after it is another whole
    # routing. The global route's estimate reads low against the routed
    # wires, since the global stage's repair at a 30% margin left none and routing then
    # broke 51, so the margin here is wider.
    diodes_in_place $block $antenna_cell -iterations 5 -ratio_margin 50
    check_placement -verbose
  }

  # Clock nets' double spacing on Metal2
  # Both routings of fifth_pass ended on a Metal2 marker between a clock net and a signal
  # beside a pin (a short, then a spacing). Clock nets reach Metal2 only at their pins,
  # so the rule keeps its double spacing on the clock layers alone.
  set metal2 [[[ord::get_db] getTech] findLayer Metal2]
  set clock_rule [$block findNonDefaultRule clock_double_spacing]
  if {$clock_rule ne "NULL" && [$clock_rule getLayerRule $metal2] ne "NULL"} {
    [$clock_rule getLayerRule $metal2] setSpacing [$metal2 getSpacing]
  }

  # Fillers go in before the router computes pin access, as they stood at the first
  # routing. Without them two sg13g2_a22oi_1 of fifth_pass, unchanged and each a site away
  # from its neighbour where a filler had stood, had an input that the router could not
  # reach (DRT-1231), though pin access had given it an access point.
  filler_placement $fill_cells

  # Pins whose access point moved lose their nets' wires too, and the router then
  # takes the access points as computed here.
  pin_access
  set moved 0
  dict for {pin points} [access_points $block] {
    if {![dict exists $access_before $pin] || [dict get $access_before $pin] eq $points} {
      continue
    }
    incr moved
    set slash [string last / $pin]
    set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] \
                findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: $moved pins of unchanged nets have a new access point"
  set rerouted 0
  set missing 0
  foreach pin $eco_reroute_pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
      incr missing
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO: $rerouted nets of the listed pins routed anew, $missing pins not in the database"

  # A pin without any access point stops the router after its pin access, so it is
  # reported here with its row neighbours, ahead of the routing.
  set blocked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      if {[llength [$iterm getPrefAccessPoints]] > 0} {
        continue
      }
      incr blocked
      set box [$inst getBBox]
      set near {}
      foreach other [$block getInsts] {
        set o [$other getBBox]
        if {[$o yMin] == [$box yMin] && [$o xMax] >= [$box xMin] && [$o xMin] <= [$box xMax] && $other ne $inst} {
          lappend near "[$other getName] ([[$other getMaster] getName])"
        }
      }
      puts "ECO: no access point for [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]), beside [join $near {, }]"
    }
  }
  if {$blocked > 0} {
    error "ECO: $blocked pins without an access point"
  }

  # Both routings of fifth_pass ended with 2 markers after 16 iterations, the last few
  # taking seconds each, so this one may run longer.
  set eco_route_end_iterations 24
  detailed_route -no_pin_access -output_drc $::env(BUILD_DIR)/10_eco_drc.rpt \
    -droute_end_iter $eco_route_end_iterations -verbose 1
  for {set round 0} {$round < $eco_antenna_rounds && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $antenna_cell -ratio_margin 10
    filler_placement $fill_cells
    detailed_route -output_drc $::env(BUILD_DIR)/10_eco_drc.rpt \
      -droute_end_iter $route_end_iterations -verbose 1
  }
  global_connect
  check_antennas
}

# Supply shapes of one net closer than the layer's spacing
source $::env(FLOW_DIR)/supply_notches.tcl
close_supply_notches $block {VDD VSS} {TopMetal1 TopMetal2}

write_db $::env(BUILD_DIR)/10_eco.odb
