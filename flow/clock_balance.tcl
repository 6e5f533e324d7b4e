# Core clock balancing after the tree is built
#
# The tree builder hangs the clock gates on one tree and the ungated flops on another
# and does not balance the gated subtrees (two to five buffer levels) against each other
# or against the ungated flops. We measure the mean latency behind each clock gate and
# behind the ungated tree's root, and delay the early ones with delay cells at that point.
# The SRAM clock pins and the test legs of the clock muxes were taken off the tree before
# it was built. Each gets a buffer chain from the ungated tree that arrives a little
# early, and delay cells then set it to its target. An SRAM is clocked ahead of its
# interface registers, because its input hold at the slow corner is longer than a flop's
# clock-to-output. A test leg is set so that its domain's registers centre on the core
# flops' mean in shift, where the sign-off holds every register within its port skew.

# Latency of core_clk's rising edge at a pin at the slow corner, midway between early
# and late, in ns; empty where core_clk does not reach
proc slow_latency {pin_name {clock core_clk}} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found $clock slow]} {
    return ""
  }
  return [expr {1e9 * [dict get $found $clock slow]}]
}

proc is_delay_master {name} {
  return [regexp {^sg13g2_(buf|dlygate4sd[123])_} $name]
}

# The pin where a sink's subtree can be delayed: the clock pin of the nearest clock gate
# above it, else the first pin below the clk_i pad on a net that branches, which is the
# root of the ungated tree or a delay cell ahead of it. Sinks that clk_i reaches only
# through a clock mux, or not at all, give nothing.
proc balance_point {iterm} {
  set pin $iterm
  set path {}
  set gate ""
  while {1} {
    set driver [net_driver [$pin getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isPad]} {
      set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
      if {$port ne "clk_i"} {
        return ""
      }
      if {$gate ne ""} {
        return $gate
      }
      foreach candidate [lreverse $path] {
        if {[llength [net_loads [$candidate getNet]]] > 1} {
          return $candidate
        }
      }
      return [lindex $path 0]
    }
    if {[string match *lgcp* [$master getName]]} {
      if {$gate eq ""} {
        set gate [$inst findITerm CLK]
      }
      set pin [$inst findITerm CLK]
      continue
    }
    if {![is_delay_master [$master getName]]} {
      return ""
    }
    set pin [$inst findITerm A]
    lappend path $pin
  }
}

# Sample sinks of each flop group, since timing every flop's clock pin in each round
# takes over a minute. Groups are found again in each round from the samples, because
# a delay cell at the ungated root moves that group's point.
proc sample_sinks {} {
  global balance_samples
  set members {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set point [balance_point $iterm]
    if {$point ne ""} {
      dict lappend members $point $iterm
    }
  }
  set samples {}
  dict for {point iterms} $members {
    set step [expr {max(1, [llength $iterms] / $balance_samples)}]
    for {set index 0} {$index < [llength $iterms]} {incr index $step} {
      lappend samples [lindex $iterms $index]
    }
  }
  return $samples
}

# Flop groups as {point {latencies}} at the slow corner, from the samples
proc flop_groups {} {
  global sinks
  set groups {}
  foreach iterm $sinks {
    set latency [slow_latency [iterm_name $iterm]]
    set point [balance_point $iterm]
    if {$latency ne "" && $point ne ""} {
      dict lappend groups $point $latency
    }
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc group_target {groups} {
  set target 0.0
  dict for {point latencies} $groups {
    set target [expr {max($target, [mean $latencies])}]
  }
  return $target
}

# Tap sources: nets of the core tree above every clock gate, with room for one more
# load, as {net x y ns}. Nets below a point in avoid are left out, since a delay cell
# at that point would move the tap with it.
proc tap_sources {{avoid {}}} {
  global clock_max_fanout clock_buffers
  set sources {}
  foreach net [clock_nets] {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [net_loads $net]] >= $clock_max_fanout} {
      continue
    }
    # A late gate's own tap would come later with every load hung on it.
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $clock_buffers || [string match clock_late_* [$inst getName]]} {
      continue
    }
    set point [balance_point [$inst findITerm A]]
    if {$point eq "" || [string match *lgcp* [[[$point getInst] getMaster] getName]] || $point in $avoid} {
      continue
    }
    set latency [slow_latency [iterm_name $driver]]
    if {$latency eq ""} {
      continue
    }
    lassign [iterm_location $driver] x y
    lappend sources [list $net $x $y $latency]
  }
  return $sources
}

# A chain of buffers from the nearest source that arrives early enough to the sinks,
# one buffer every tap segment along an L-shaped path
proc tap {sinks target name {avoid {}}} {
  global clock_tap_buffer clock_tap_segment clock_tap_stage
  set block [ord::get_db_block]
  lassign [iterm_location [lindex $sinks 0]] sink_x sink_y
  set segment [ord::microns_to_dbu $clock_tap_segment]
  set best ""
  set earliest ""
  foreach source [tap_sources $avoid] {
    lassign $source net x y latency
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    set stages [expr {max(1, int(ceil(double($distance) / $segment)))}]
    set arrival [expr {$latency + $stages * $clock_tap_stage}]
    if {$arrival <= $target && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $source $distance $stages $arrival]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 3]} {
      set earliest [list $source $distance $stages $arrival]
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  lassign $best source distance stages arrival
  lassign $source net x y latency
  set master [[ord::get_db] findMaster $clock_tap_buffer]
  # The first buffer stands at the source, so that the source net takes one short load
  # and not the tap's wire: on run r12 the taps' wires made three solver groups 0.16 ns
  # later than the rest after balancing. Each buffer drives one segment.
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$distance * ($stage - 1) / $stages}]
    set run [expr {abs($sink_x - $x)}]
    if {$along <= $run} {
      set at_x [expr {$x + ($sink_x >= $x ? $along : -$along)}]
      set at_y $y
    } else {
      set at_x $sink_x
      set at_y [expr {$y + ($sink_y >= $y ? 1 : -1) * ($along - $run)}]
    }
    set inst [odb::dbInst_create $block $master ${name}_$stage]
    $inst setLocation $at_x $at_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$stage]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
  }
  foreach sink $sinks {
    $sink connect $net
  }
  puts [format "clock tap %s: %d buffers over %.0f um from %s at %.3f ns, estimated %.3f ns for a target of %.3f ns" \
    $name $stages [ord::dbu_to_microns $distance] [[lindex $source 0] getName] $latency $arrival $target]
}

# Clock pins of the flops that take an SRAM's outputs through buffers and of those
# that drive its inputs through buffers
proc interface_pins {inst} {
  set found {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach load [net_loads [lindex $queue $index]] {
      set cell [$load getInst]
      if {[$cell findITerm CLK] ne "NULL" && ![string match *lgcp* [[$cell getMaster] getName]]} {
        dict set found [$cell findITerm CLK] 1
      } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        lappend queue [[$cell findITerm X] getNet]
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "" && [regexp {^sg13g2_(buf|dlygate4sd[123])_} [[[$driver getInst] getMaster] getName]]} {
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "" && [[$driver getInst] findITerm CLK] ne "NULL"} {
      dict set found [[$driver getInst] findITerm CLK] 1
    }
  }
  return [dict keys $found]
}

proc sram_target {pins} {
  global sram_lead
  set latencies {}
  foreach pin $pins {
    set latency [slow_latency [iterm_name $pin]]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  return [expr {[mean $latencies] - $sram_lead}]
}

# Delay cells
# Each round adds at most one cell at each point short of its target by more than the
# tolerance, the largest that overshoots by no more than the tolerance, by the cells'
# delay at the slow corner.
set delay_estimate {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.34 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.12}
set inserted 0

# Points as {point {pins latency target}}
proc balance_points {} {
  global flop_target sram_points leg_points sram_lead
  set points {}
  dict for {point latencies} [flop_groups] {
    dict set points $point [list [list $point] [mean $latencies] $flop_target]
  }
  dict for {point sram} $sram_points {
    lassign $sram pins interface
    dict set points $point [list $pins [slow_latency [iterm_name $point]] [sram_target $interface]]
  }
  dict for {point leg} $leg_points {
    lassign $leg output target
    dict set points $point [list [list $point] [slow_latency [iterm_name $output]] $target]
  }
  return $points
}

# In a settling round a point that comes late by more than the tolerance has its nearest
# delay cell changed for a smaller one. The cells are not legalized between rounds, since
# the estimate then stops on its own state (EST-0104); legalizing the tree stage's cells
# moved them 0.1 um on average and 41 um at most on r11's placement.
proc balance_rounds {label {settle 0}} {
  global balance_rounds balance_tolerance delay_estimate inserted flop_target
  set block [ord::get_db_block]
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set points [balance_points]
    set short 0
    set smaller 0
    dict for {point values} $points {
      lassign $values pins latency target
      set missing [expr {$target - $latency}]
      if {$settle && -$missing > $balance_tolerance} {
        # The point's own chain of delay cells, nearest first; the cell and size that
        # take back the most without coming early by more than the tolerance
        set chain {}
        set net [[lindex $pins 0] getNet]
        while {1} {
          set driver [net_driver $net]
          if {$driver eq ""} {
            break
          }
          set inst [$driver getInst]
          if {![string match clock_balance_* [$inst getName]]
              || ![dict exists $delay_estimate [[$inst getMaster] getName]]} {
            break
          }
          lappend chain $inst
          set net [[$inst findITerm A] getNet]
        }
        set best ""
        set best_cut 0.0
        foreach inst $chain {
          set current [dict get $delay_estimate [[$inst getMaster] getName]]
          dict for {candidate delay} $delay_estimate {
            set cut [expr {$current - $delay}]
            if {$cut > $best_cut && $cut <= -$missing + $balance_tolerance} {
              set best [list $inst $candidate]
              set best_cut $cut
            }
          }
        }
        if {$best ne ""} {
          lassign $best inst cell
          replace_cell [$inst getName] $cell
          incr smaller
        }
        continue
      }
      if {$missing <= $balance_tolerance} {
        continue
      }
      incr short
      set cell ""
      dict for {candidate delay} $delay_estimate {
        if {$delay <= $missing + $balance_tolerance} {
          set cell $candidate
          break
        }
      }
      if {$cell eq ""} {
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins [lmap pin $pins {sta::find_pin [iterm_name $pin]}] \
        -location [center_of $pins] -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
      [[lindex $pins 0] getNet] setSigType CLOCK
      incr inserted
    }
    puts [format "clock balance, %s, round %d: target %.3f ns, %d of %d points short, %d made smaller, %s" \
      $label $round $flop_target $short [dict size $points] $smaller [clock format [clock seconds] -format %T]]
    if {$short == 0 && $smaller == 0} {
      break
    }
  }
}

# The flop groups' spread, for the log: the latest groups, the median and the earliest
proc report_groups {label} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ranked {}
  dict for {point latencies} [flop_groups] {
    lappend ranked [list [mean $latencies] [[$point getInst] getName]]
  }
  set ranked [lsort -real -index 0 $ranked]
  set count [llength $ranked]
  puts [format "clock groups, %s: earliest %.3f ns, median %.3f ns, latest %.3f ns over %d groups" $label \
    [lindex $ranked 0 0] [lindex $ranked [expr {$count / 2}] 0] [lindex $ranked end 0] $count]
  foreach entry [lrange [lreverse $ranked] 0 2] {
    puts [format "clock groups, %s: %.3f ns behind %s" $label {*}$entry]
  }
}

# Late gated groups
# Every group is delayed to the latest one, so a single gate whose flops spread widely
# sets the clock for the whole chip. On run r11 u_gather's capture gate (176 flops over
# 1.5 by 0.8 mm) came at 3.639 ns against a median group of 2.910 ns, every flop was
# delayed to it, and the core clock reached 3.86 ns after routing. A gate whose group
# comes more than the margin after the median takes its clock from a tap that is early
# by the excess.
set clock_late_margin 0.35
proc retap_late_gates {groups} {
  global clock_late_margin
  set ranked {}
  dict for {point latencies} $groups {
    lappend ranked [list $point [mean $latencies] [llength $latencies]]
  }
  set ranked [lsort -real -index 1 $ranked]
  set median [lindex $ranked [expr {[llength $ranked] / 2}] 1]
  set bound [expr {$median + $clock_late_margin}]
  # The ungated tree gets its delay cells at its own point, so a late gate's tap comes
  # from the gates' tree, which no delay cell precedes.
  set ungated {}
  foreach entry $ranked {
    set point [lindex $entry 0]
    if {![string match *lgcp* [[[$point getInst] getMaster] getName]]} {
      lappend ungated $point
    }
  }
  set count 0
  foreach entry [lreverse $ranked] {
    lassign $entry point latency samples
    set inst [$point getInst]
    puts [format "clock balance, group behind %s: %.3f ns over %d samples" [$inst getName] $latency $samples]
    if {$latency <= $bound} {
      break
    }
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [slow_latency [iterm_name $point]]
    tap [list $point] [expr {$arrival - ($latency - $bound)}] clock_late_[incr count] $ungated
  }
  puts [format "clock balance: median group %.3f ns, %d gates later than %.3f ns taken earlier" $median $count $bound]
  return $count
}

# Leaf trims
# Within a group the leaves spread by up to half a nanosecond, from the tree's uneven
# wires and the leaf sizes. A leaf buffer (one that drives only sinks) whose flops come
# early against its group's mean gets a delay cell at its input, and one whose flops come
# late the next larger size. This comes before the groups are balanced, since the larger
# leaves and the trunk sized up behind them make every group earlier, each by its own
# amount: on r11's placement by 0.5 ns at the median, which spread the balanced groups
# over 0.56 ns again.
estimate_parasitics -placement
sta::worst_slack_cmd max
set sinks [sample_sinks]
proc leaf_points {} {
  set means {}
  dict for {point latencies} [flop_groups] {
    dict set means $point [mean $latencies]
  }
  set leaves {}
  set targets {}
  set pure {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![is_delay_master [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {![dict exists $pure [$driver getInst]]} {
      set only_sinks 1
      foreach load [net_loads [$iterm getNet]] {
        if {[is_delay_master [[[$load getInst] getMaster] getName]]} {
          set only_sinks 0
        }
      }
      dict set pure [$driver getInst] $only_sinks
    }
    set point [balance_point $iterm]
    if {![dict get $pure [$driver getInst]] || $point eq "" || ![dict exists $means $point]} {
      continue
    }
    set latency [slow_latency [iterm_name $iterm]]
    if {$latency ne ""} {
      set leaf [[$driver getInst] findITerm A]
      dict lappend leaves $leaf $latency
      dict set targets $leaf [dict get $means $point]
    }
  }
  set points {}
  dict for {point latencies} $leaves {
    dict set points $point [list [list $point] [mean $latencies] [dict get $targets $point]]
  }
  return $points
}

set upsized 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set trims {}
  set larger {}
  dict for {point values} [leaf_points] {
    lassign $values pins latency target
    set missing [expr {$target - $latency}]
    set leaf [$point getInst]
    set size [lsearch $clock_buffers [[$leaf getMaster] getName]]
    if {-$missing > $leaf_tolerance && $size >= 0 && $size < [llength $clock_buffers] - 1} {
      lappend larger $leaf [lindex $clock_buffers [expr {$size + 1}]]
    } elseif {$missing > $leaf_tolerance} {
      dict for {candidate delay} $delay_estimate {
        if {$delay <= $missing} {
          lappend trims $point $candidate
          break
        }
      }
    }
  }

  # Sizes change before any cell is inserted, since the insertion keeps its own
  # parasitics up to date and stops on a cell changed behind it.
  foreach {leaf master} $larger {
    replace_cell [$leaf getName] $master
  }
  estimate_parasitics -placement
  foreach {point cell} $trims {
    insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin [iterm_name $point]]] \
      -location [center_of [list $point]] -buffer_name clock_trim_$inserted -net_name clock_trim_net_$inserted
    [$point getNet] setSigType CLOCK
    incr inserted
  }
  incr upsized [expr {[llength $larger] / 2}]
  puts [format "clock balance, leaves, round %d: %d leaves trimmed, %d larger, %s" \
    $round [expr {[llength $trims] / 2}] [expr {[llength $larger] / 2}] \
    [clock format [clock seconds] -format %T]]
  if {[llength $trims] == 0 && [llength $larger] == 0} {
    break
  }
}

# Leaves made larger load their parents more.
size_clock_buffers 0
report_groups "leaves trimmed"

# Flop groups
estimate_parasitics -placement
sta::worst_slack_cmd max
if {[retap_late_gates [flop_groups]] > 0} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sinks [sample_sinks]
}
set flop_target [group_target [flop_groups]]
set sram_points {}
set leg_points {}
report_groups "late gates taken earlier"
balance_rounds flops
report_groups "flops balanced"

# SRAM taps
# Taps are made once the flops are balanced, so that no later delay cell at the ungated
# root moves them. Each SRAM's target is the mean latency of its interface registers
# less the lead.
estimate_parasitics -placement
sta::worst_slack_cmd max
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm A_CLK] eq "NULL"} {
    continue
  }
  set pins {}
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      lappend pins $iterm
    }
  }
  set interface [interface_pins $inst]
  tap $pins [expr {[sram_target $interface] - $clock_tap_slack}] clock_tap_[$inst getName]
  dict set sram_points [lindex $pins 0] [list $pins $interface]
}

# Test legs
# A mux's domain takes its latency after the mux from its functional leg, so the mux
# output's target in shift is the core flops' mean latency less the centre of that
# domain's register latencies, counted from the mux output. The constraints hold the mux on its functional
# leg in operation. It is switched to the test leg here, so that the balancing reads
# core_clk at the mux output as shift will see it, and switched back afterwards.
set flop_latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend flop_latencies [expr {1e9 * [dict get $corners slow]}]
  }
}
set flop_mean [mean $flop_latencies]
set leg_points {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_leg [$inst findITerm A1]
  set output [$inst findITerm X]
  if {[$test_leg getNet] ne "NULL" || [[$inst findITerm A0] getNet] eq "NULL"} {
    continue
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin [iterm_name $output]] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {[dict size $found] != 1} {
    continue
  }
  set domain [lindex [dict keys $found] 0]
  set output_arrival [expr {1e9 * [dict get $found $domain slow]}]
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $domain] {
    lappend latencies [expr {1e9 * [dict get $corners slow]}]
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set target [expr {$flop_mean - ($low + $high) / 2 + $output_arrival}]
  puts [format "clock balance: %s domain %s, %.3f to %.3f ns, mux output at %.3f ns, target in shift %.3f ns" \
    [$inst getName] $domain $low $high $output_arrival $target]
  tap [list $test_leg] [expr {$target - $clock_mux_delay - $clock_tap_slack}] clock_tap_$domain
  set_case_analysis 1 [get_pins [$inst getName]/S]
  unset_disable_timing -from A1 -to X [get_cells [$inst getName]]
  dict set leg_points $test_leg [list $output $target]
}

report_groups "SRAM and test leg taps made"
balance_rounds "SRAMs and test legs"
report_groups "SRAMs and test legs balanced"
balance_rounds "settling" 1
report_groups "settled"

dict for {point leg} $leg_points {
  set name [[$point getInst] getName]
  unset_case_analysis [get_pins $name/S]
  set_disable_timing -from A1 -to X [get_cells $name]
}

puts "clock balance: $inserted delay cells, $upsized leaves larger"
