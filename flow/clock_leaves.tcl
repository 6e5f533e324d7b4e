# Clock nets within the kit's fanout limit, and clock buffers sized for their load

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Loads split in halves across the longer side of their box until each part has at
# most size pins
proc split_by_location {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[iterm_location $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [split_by_location [lrange $sorted $half end] $size]]
}

proc center_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pads
# An input pad drives a long wire slowly (0.59 ns of slew into 1.3 mm at the slow
# corner), so a pad whose clock net reaches further than one tap segment gets a
# buffer right behind it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 10.0]
foreach net [clock_nets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![[[$driver getInst] getMaster] isPad]} {
    continue
  }
  lassign [iterm_location $driver] x y
  set reach 0
  foreach load [net_loads $net] {
    lassign [iterm_location $load] load_x load_y
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {$reach <= [ord::microns_to_dbu $clock_tap_segment]} {
    continue
  }
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set name [[$driver getInst] getName]
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets -of_objects [sta::find_pin [iterm_name $driver]]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_pad_$name -net_name clock_pad_net_$name
  [[[[lindex [net_loads $net] 0] getInst] findITerm X] getNet] setSigType CLOCK
  puts [format "clock pad %s: buffer behind it, loads up to %.0f um away" $name [ord::dbu_to_microns $reach]]
}

# Fanout
# The tree builder leaves some gated roots driving 16 leaf buffers. Their loads are
# split by location under new buffers.
set block [ord::get_db_block]
set split_count 0
foreach net [clock_nets] {
  set loads [net_loads $net]
  if {[llength $loads] <= $clock_max_fanout || [net_driver $net] eq ""} {
    continue
  }
  foreach group [split_by_location $loads $clock_max_fanout] {
    set pins [lmap iterm $group {sta::find_pin [iterm_name $iterm]}]
    insert_buffer -buffer_cell $clock_split_buffer -load_pins $pins -location [center_of $group] \
      -buffer_name clock_split_$split_count -net_name clock_split_net_$split_count
    [[lindex $group 0] getNet] setSigType CLOCK
    incr split_count
  }
}
puts "clock fanout: $split_count buffers added"

# Spread leaves
# The tree builder clusters sinks within 100 um, but a gated group with few, scattered
# flops can end on one leaf that spans half a millimetre: on run r11 an sg13g2_buf_16
# behind the field model's g_load[18] gate drove six flops up to 600 um apart, and two of
# them read 192 ps of clock slew at the typical corner against the sign-off's 150 ps.
# A leaf net whose sinks spread further than the span (half the perimeter of their box)
# is split by location under new leaf buffers, each within the span. On r11's tree 23 of
# 2,389 leaf nets spanned more than 400 um, and 266 more than 200 um.
proc split_by_span {loads span} {
  if {[llength $loads] <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span} {
    return [list $loads]
  }
  set halves [split_by_location $loads [expr {([llength $loads] + 1) / 2}]]
  set groups {}
  foreach half $halves {
    lappend groups {*}[split_by_span $half $span]
  }
  return $groups
}
set clock_leaf_span 400.0
set spread_count 0
foreach net [clock_nets] {
  set driver [net_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} {
    continue
  }
  set loads [net_loads $net]
  set sinks_only 1
  foreach load $loads {
    if {[[[$load getInst] getMaster] getName] in $clock_buffers} {
      set sinks_only 0
    }
  }
  if {!$sinks_only || [llength $loads] < 2} {
    continue
  }
  set groups [split_by_span $loads [ord::microns_to_dbu $clock_leaf_span]]
  if {[llength $groups] < 2} {
    continue
  }
  foreach group $groups {
    set pins [lmap iterm $group {sta::find_pin [iterm_name $iterm]}]
    insert_buffer -buffer_cell $clock_split_buffer -load_pins $pins -location [center_of $group] \
      -buffer_name clock_spread_$spread_count -net_name clock_spread_net_$spread_count
    [[lindex $group 0] getNet] setSigType CLOCK
    incr spread_count
  }
}
puts "clock spread leaves: $spread_count buffers added"

# Buffer sizes
# The slew at a buffer's output grows with its load at about the Liberty slope of each
# size (slow corner, ns/pF, with the slew at no load), so the load is taken from the
# worst slew that the buffer now gives at its loads, and each buffer gets the smallest
# size that keeps that slew at the target. Counting the wire's own slew as load errs
# towards the larger size on long nets. Buffers that drive buffers keep a lower target,
# since their delay adds up along the tree. The balancing sizes leaves up later, so it
# runs this again with smaller sizes barred.
proc size_clock_buffers {smaller} {
  global clock_leaf_slew clock_trunk_slew
  estimate_parasitics -placement
  set slopes {sg13g2_buf_4 {1.46 0.030} sg13g2_buf_8 {0.74 0.022} sg13g2_buf_16 {0.37 0.022}}
  set sizes {}
  set changed 0
  foreach net [clock_nets] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $slopes $master]} {
      continue
    }
    set target $clock_leaf_slew
    foreach load [net_loads $net] {
      if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        set target $clock_trunk_slew
      }
    }
    set slew [get_property [sta::find_pin [iterm_name $driver]] slew_max]
    foreach load [net_loads $net] {
      set slew [expr {max($slew, [get_property [sta::find_pin [iterm_name $load]] slew_max])}]
    }
    lassign [dict get $slopes $master] slope intrinsic
    set load [expr {max(0.0, $slew - $intrinsic) / $slope}]
    set chosen sg13g2_buf_16
    dict for {candidate model} $slopes {
      lassign $model slope intrinsic
      if {$intrinsic + $slope * $load <= $target} {
        set chosen $candidate
        break
      }
    }
    set order [dict keys $slopes]
    if {!$smaller && [lsearch $order $chosen] < [lsearch $order $master]} {
      set chosen $master
    }
    dict incr sizes $chosen
    if {$chosen ne $master} {
      replace_cell [$inst getName] $chosen
      incr changed
    }
  }
  puts "clock buffer sizes: $sizes, $changed changed"
}

size_clock_buffers 1
