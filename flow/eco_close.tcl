# Closing ECO on the routed database: the last slews, loads and antennas
#
# The ECO stage routes every net anew, so the slews and loads that its repairs judged
# on the first routing's parasitics change with the new wires, and the new routing
# breaks the antenna ratio on nets of its own. On sixth_pass, after that stage, the
# sign-off found u_decay's A_DIN[5] at 0.648 ns of slew (600 um of wire from an
# sg13g2_buf_2), u_decay's A_DOUT[13] at 65.6 fF (its two diodes included) and 27 nets
# over the antenna ratio. This session repairs them on the extracted parasitics of that
# routing and routes only what it changes: every other net keeps its wires.

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(BUILD_DIR)/10_eco.odb
read_libraries
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
source $::env(FLOW_DIR)/corner_rc.tcl
corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

proc routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/10_close_before.$corner.spef
  }
}
routed_parasitics

proc report_state {label} {
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  puts [format "close %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $label \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state routed

# Core clock skew
# Our clock report holds core_clk's sinks, flops and SRAM clock pins, within 0.6 ns of
# each other at the slow corner. On sixth_pass the routing left 0.645 ns: three flops
# hung on seventh-level buffers of the tree came at 2.730 ns, and 369 sinks behind the
# field model's g_load[17] gates and the solver's word gates after 3.30 ns, while the
# SRAMs lead their interface registers from 2.756 ns (design review F4). Flops ahead of
# the latest sink by more than the bound less a margin get a delay cell of their own at
# their clock pin, and each clock buffer that drives a sink later than the earliest
# remaining sink by as much is sized up one step.
set skew_limit 0.6
set skew_margin 0.05
set skew_delay_cell sg13g2_dlygate4sd1_1
# An SRAM clock pin ahead of the bound gets a small buffer of its own instead, about
# 0.15 ns at the slow corner. On run r18 the SRAMs came at 2.677 to 2.776 ns and led
# their earliest read registers by 0.218 to 0.307 ns, so they still lead them after it.
set sram_skew_cell sg13g2_buf_1
proc clock_arrival_ns {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set ns [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    if {$latest eq "" || $ns > $latest} {
      set latest $ns
    }
  }
  $paths finish
  return $latest
}
proc core_clock_sinks {} {
  set sinks {}
  foreach cell [all_registers -edge_triggered -cells] {
    set ref [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $ref] || [string match sg13g2_*lgcp_* $ref]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set ns [clock_arrival_ns $pin core_clk]
    if {$ns ne ""} {
      lappend sinks [list $ns [get_full_name $pin] flop]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] -filter "lib_pin_name =~ *CLK"] {
    set ns [clock_arrival_ns $pin core_clk]
    if {$ns ne ""} {
      lappend sinks [list $ns [get_full_name $pin] macro]
    }
  }
  return [lsort -real -index 0 $sinks]
}
set sinks [core_clock_sinks]
set skew [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
puts [format "close: core clock %.3f to %.3f ns, skew %.3f ns at %d sinks" [lindex $sinks 0 0] \
  [lindex $sinks end 0] $skew [llength $sinks]]
set delayed_pins {}
set delayed_macros [dict create]
set upsized {}
if {$skew > $skew_limit - $skew_margin} {
  set bound [expr {[lindex $sinks end 0] - ($skew_limit - $skew_margin)}]
  set rest_early ""
  foreach sink $sinks {
    lassign $sink ns name kind
    if {$ns < $bound && $kind eq "flop"} {
      lappend delayed_pins $name
    } elseif {$ns < $bound && $kind eq "macro"} {
      dict lappend delayed_macros [get_full_name [get_nets -of_objects [get_pins $name]]] $name
    } elseif {$rest_early eq ""} {
      set rest_early $ns
    }
  }
  set late_bound [expr {$rest_early + $skew_limit - $skew_margin}]
  foreach sink $sinks {
    lassign $sink ns name kind
    if {$ns <= $late_bound} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    set inst [get_cells -of_objects $driver]
    if {[regexp {^sg13g2_buf_(2|4|8)$} [get_property $inst ref_name] -> drive]} {
      dict set upsized [get_full_name $inst] sg13g2_buf_[expr {2 * $drive}]
    }
  }
  puts [format "close: %d flops ahead of %.3f ns get a delay cell, %d clock buffers behind %.3f ns are sized up" \
    [llength $delayed_pins] $bound [dict size $upsized] $late_bound]
  puts "close: [dict size $delayed_macros] SRAM clock nets ahead of the bound get a buffer"
}

# Antennas of the routing, on its own wires
# repair_antennas reads the routed wires and puts each diode beside its gate. Every other
# cell is locked, so that no routed pin moves.
proc routed_diodes {block cell} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[check_antennas]} {
    repair_antennas $cell -ratio_margin 10
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
remove_fillers
routed_diodes $block $antenna_cell

# Diodes at the SRAMs' inputs
# check_antennas leaves out the SRAM's own metal behind an input pin (ANTENNAMAXAREACAR in
# its LEF), which the kit's deck adds to the ratio of the gate inside. On release 1.0 a
# stricter copy of that deck, which gives no credit for a diode that only a higher metal
# joins, read two such gates at 243 and 250 against 200, and the routed ratio plus the
# pin's share matched it within 0.4. Each pin within the margin of the limit gets a diode
# beside it, and its net is routed again.
set sram_antenna_margin 20
proc sram_pin_ratios {} {
  global sram_dir srams
  set ratios {}
  foreach sram $srams {
    set channel [open $sram_dir/lef/$sram.lef]
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> value]} {
        if {![dict exists $ratios $sram/$pin] || [dict get $ratios $sram/$pin] < $value} {
          dict set ratios $sram/$pin $value
        }
      }
    }
    close $channel
  }
  return $ratios
}
proc pin_ratio_excess {net pin_name own report} {
  check_antennas -net [$net getName] -verbose -report_file $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set inside 0
  set ratio ""
  set worst ""
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set inside [expr {$name eq $pin_name}]
    } elseif {$inside && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {$inside && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
      if {$limit > 0 && $ratio ne ""} {
        set excess [expr {$ratio + $own - $limit}]
        if {$worst eq "" || $excess > $worst} {
          set worst $excess
        }
      }
    }
  }
  return $worst
}
proc sram_inputs_near_limit {block margin} {
  set ratios [sram_pin_ratios]
  set report $::env(BUILD_DIR)/10_close_sram_antenna.rpt
  set near {}
  set checked 0
  # The check of each net would use up the ANT messages' print limit, and the session's
  # last check then prints no count.
  suppress_message ANT 1
  suppress_message ANT 2
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set key $master/[[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"
          || ![dict exists $ratios $key]} {
        continue
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set excess [pin_ratio_excess $net $pin_name [dict get $ratios $key] $report]
      if {$excess eq ""} {
        error "no cumulative ratio for $pin_name in $report"
      }
      incr checked
      if {$excess > -$margin} {
        lappend near [list $excess $pin_name $iterm]
        puts [format "close: %s on %s at %.1f of the limit" $pin_name [$net getName] $excess]
      }
    }
  }
  unsuppress_message ANT 1
  unsuppress_message ANT 2
  puts "close: [llength $near] of $checked SRAM inputs within $margin of the antenna limit"
  return $near
}
proc sram_input_diodes {block cell margin} {
  set near [sram_inputs_near_limit $block $margin]
  if {[llength $near] == 0} {
    return
  }
  set master [[ord::get_db] findMaster $cell]
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set index 0
  set nets {}
  foreach entry $near {
    set iterm [lindex $entry 2]
    while {[$block findInst sram_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master sram_diode_$index]
    lassign [$iterm getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  puts "close: [llength $near] diodes at SRAM inputs, [dict size $nets] nets routed again"
}
sram_input_diodes $block $antenna_cell $sram_antenna_margin

# SRAM outputs on long wires
# The resizer places its repeaters by its own estimate of a net's wire, and leaves a net
# that the estimate finds within its limits. On run r11 u_offset's A_DOUT[30] reached its
# first buffer 253 um away, and its routed wire read 114 fF against the pin's 64 fF, which
# repair_design left as it was. An SRAM output over its limit on the extracted wires gets
# a buffer close to the pin that takes every load of the net.
proc macro_output_overloads {block} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set found "$inst_name/$pin_name" $iterm
    }
  }
  return [dict values $found]
}
set macro_output_cell sg13g2_buf_4
set macro_output_step 8.0
proc macro_output_buffers {iterms cell step} {
  set count 0
  foreach iterm $iterms {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || [$load isOutputSignal]} {
        continue
      }
      lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {[llength $loads] == 0} {
      continue
    }
    # One step from the pin towards the loads' centre, into the rows that face the pins
    lassign [$iterm getAvgXY] found pin_x pin_y
    set dx [expr {$sum_x / [llength $loads] - $pin_x}]
    set dy [expr {$sum_y / [llength $loads] - $pin_y}]
    set length [expr {max(1.0, hypot($dx, $dy))}]
    set reach [expr {min(1.0, [ord::microns_to_dbu $step] / $length)}]
    set at_x [ord::dbu_to_microns [expr {round($pin_x + $dx * $reach)}]]
    set at_y [ord::dbu_to_microns [expr {round($pin_y + $dy * $reach)}]]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $at_x $at_y] -buffer_name macro_output_
    incr count
    puts [format "close: %s/%s over its load limit, buffer at (%.1f, %.1f) for %d loads" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $at_x $at_y [llength $loads]]
  }
  return $count
}
set macro_overloads [macro_output_overloads $block]
puts "close: [llength $macro_overloads] SRAM outputs over their load limit"

# Slews and loads on the extracted wires
set slew_failing [sta::max_slew_violation_count]
set cap_failing [sta::max_capacitance_violation_count]
if {$slew_failing + $cap_failing > 0 || [llength $delayed_pins] > 0 || [dict size $upsized] > 0
    || [dict size $delayed_macros] > 0
    || [sta::worst_slack_cmd max] < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  foreach name $delayed_pins {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell $skew_delay_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_skew_
  }
  dict for {net pins} $delayed_macros {
    lassign [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getAvgXY] found x y
    insert_buffer -buffer_cell $sram_skew_cell -load_pins [get_pins $pins] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_clock_skew_
  }
  dict for {name master} $upsized {
    replace_cell [get_cells $name] $master
  }
  macro_output_buffers $macro_overloads $macro_output_cell $macro_output_step
  # The resizer refuses nets changed after the last estimate (EST-0104), so the estimate
  # comes after the diodes, and the routed parasitics are read again over it.
  estimate_parasitics -placement
  routed_parasitics
  repair_design -slew_margin 10 -cap_margin 10
  # The resizer counts a diode as a load, so nets with diodes over the kit's fanout of 8
  # get fanout buffers here: on sixth_pass 37 of them, one of which (an sg13g2_buf_2 on
  # 162 fF) took setup to -0.167 ns. Sizing then mends setup, as in the ECO, and hold
  # comes last.
  # Captures clocked early against their launches are delayed at their leaves, no later
  # than the latest sink, so that the clock report's bounds hold. The delays count from
  # early arrivals, so the bound is the latest sink's early arrival.
  source $::env(FLOW_DIR)/useful_skew.tcl
  proc load_parasitics {} {}
  # The resizer's edits leave no arrivals at the clock pins until timing is updated.
  sta::worst_slack_cmd max
  set skew_latest [skew_clock_latency [get_pins [lindex $sinks end 1]] min]
  if {$skew_latest eq ""} {
    error "no early core clock arrival at [lindex $sinks end 1]"
  }
  useful_skew close
  repair_timing -setup -setup_margin 0.0 -skip_buffering -skip_buffer_removal
  # Without buffer removal, sizing left run r11's ECO at -0.215 ns on 30 field-model
  # endpoints (weak gates at 0.4 to 0.57 ns of slew, and the launch clock 0.34 ns late),
  # so what sizing leaves may be buffered.
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
  }

  # Rebuffer chains
  # On run r18 this buffering strung up to 47 sg13g2_buf_1 rebuffer cells in a row on the
  # field model's held values, which its estimate here put at -0.037 ns and the sign-off
  # at -2.673 ns. As in the global routing stage, chains of four or more are taken out
  # and sizing repairs what they held.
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
  set longest 0
  dict for {head next} $next_rebuffer {
    if {[dict exists $has_previous $head]} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next_rebuffer [lindex $chain end]]} {
      lappend chain [dict get $next_rebuffer [lindex $chain end]]
    }
    set longest [expr {max($longest, [llength $chain])}]
    if {[llength $chain] >= 4} {
      lappend chained {*}$chain
    }
  }
  puts "close: [llength $chained] cells of rebuffer chains removed, longest chain $longest"
  # The net that joins a chain's driver to its loads again is routed anew.
  set rejoined {}
  foreach name $chained {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && ![string match rebuffer* [[$driver getInst] getName]]} {
            lappend rejoined [[$driver getInst] getName]
          }
        }
      }
    }
  }
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    routed_parasitics
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.0 -skip_buffering -skip_buffer_removal
  }
  repair_timing -hold -hold_margin 0.02
  # Buffers left driving nothing stop the router (DRT-0222), as in the ECO.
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
  puts "close: $dead buffers that drove nothing removed"
  set sinks [core_clock_sinks]
  puts [format "close: core clock %.3f to %.3f ns after the repairs, by estimate, skew %.3f ns" \
    [lindex $sinks 0 0] [lindex $sinks end 0] [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]

  # Only new and resized cells move.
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

  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name]
        eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $rejoined {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "close: $changed cells changed, [dict size $touched] nets routed again"
  global_route -end_incremental
}

# Routing of the diodes and the changed nets
filler_placement $fill_cells
check_placement -verbose
set_thread_count $route_threads
detailed_route -output_drc $::env(BUILD_DIR)/10_close_drc.rpt -droute_end_iter 24 -verbose 1

# Antennas of the nets routed here
# On sixth_pass this routing left 5 nets over the ratio, 4 of them nets of the repair's
# new buffers, which had no routed wires when the diodes went in. Each round puts in
# their diodes and routes again.
set close_antenna_rounds 2
for {set round 0} {$round < $close_antenna_rounds && [check_antennas]} {incr round} {
  remove_fillers
  routed_diodes $block $antenna_cell
  filler_placement $fill_cells
  detailed_route -output_drc $::env(BUILD_DIR)/10_close_drc.rpt -droute_end_iter 24 -verbose 1
}
global_connect
check_antennas
sram_inputs_near_limit $block $sram_antenna_margin

write_db $::env(BUILD_DIR)/final.odb
