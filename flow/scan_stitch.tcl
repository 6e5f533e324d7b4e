# Scan chains: stitched by placement, with a lockup latch between clock trees

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set strip_height [ord::microns_to_dbu 30.24]
set clock_ports {clk_i core sensor_clk_i sensor spi_sck_i spi}
set domain_order {sensor spi core}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The pad cell on a port, and its pin on the core side
proc pad_pin {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm $pin]
    if {[[[$iterm getInst] getMaster] isPad] && $core_side ne "NULL" && $core_side ne ""} {
      return $core_side
    }
  }
  error "port $port has no pad with a $pin pin"
}

# The clock port behind a net, through buffers, inverters, clock gates and the test
# muxes' A0 leg, with the number of inversions on the way
proc clock_source {net} {
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} {
      set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
      return [list $port [expr {$inversions % 2}]]
    }
    if {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(inv|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_mux2} $master]} {
      set net [[$inst findITerm A0] getNet]
    } else {
      error "clock net [$net getName] is driven by $master ([$inst getName])"
    }
  }
}

# Clock tree and edge of a flop
# Traced net by net, and remembered, since thousands of flops share each leaf net.
set clock_of_net [dict create]
proc flop_clock {inst} {
  global clock_of_net clock_ports
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $clock_of_net $name]} {
    lassign [clock_source $net] port inverted
    if {![dict exists $clock_ports $port]} {
      error "flop [$inst getName] is clocked from $port"
    }
    dict set clock_of_net $name [list [dict get $clock_ports $port] [expr {$inverted ? "fall" : "rise"}]]
  }
  return [dict get $clock_of_net $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine in a U: up the west half in strips, then down the east half
proc u_order {items} {
  global strip_height
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set strip [expr {$y / $strip_height}]
    if {$x < $middle} {
      set half 0
      set along [expr {$strip % 2 ? -$x : $x}]
    } else {
      set half 1
      set strip [expr {-$strip}]
      set along [expr {$strip % 2 ? -$x : $x}]
    }
    lappend keyed [list $half $strip $along $item]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# A synchronizer's first stage must not end a chain or feed a lockup latch, since the
# crossing check then sees it drive more than the next stage.
proc first_stage {inst} {
  return [regexp {(^|[./])first_stage([^A-Za-z0-9]|$)} [$inst getName]]
}

proc move_first_stage_back {segment} {
  set last [expr {[llength $segment] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex [lindex $segment $index] 0]]} {
      break
    }
  }
  if {$index < 0} {
    error "a segment holds only synchronizer first stages"
  }
  if {$index < $last} {
    set item [lindex $segment $index]
    set segment [lreplace $segment $index $index]
    lappend segment $item
  }
  return $segment
}

proc new_inst {master_name name location} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  set pins [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]
  if {"SCD" in $pins && "SCE" in $pins && "CLK" in $pins} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}

# Four columns by x, one chain each
set items {}
foreach inst $flops {
  lappend items [list $inst {*}[centre $inst]]
}
set items [lsort -integer -index 1 $items]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend chains [lrange $items $first $last]
}

# Chain order
# Each tree is one run of the chain, the small trees first, so that a chain changes trees
# at most twice. Falling-edge flops lead the chain: a rising-edge flop ahead of one would
# pass its bit on in the same cycle and lose a shift stage.
set ordered {}
foreach members $chains {
  set groups [dict create]
  foreach item $members {
    dict lappend groups [flop_clock [lindex $item 0]] $item
  }
  set segments {}
  foreach edge {fall rise} {
    foreach domain $domain_order {
      if {[dict exists $groups [list $domain $edge]]} {
        set segment [move_first_stage_back [u_order [dict get $groups [list $domain $edge]]]]
        lappend segments [list $domain $edge $segment]
      }
    }
  }
  if {[dict size $groups] != [llength $segments]} {
    error "flops on clocks [dict keys $groups]"
  }
  lappend ordered $segments
}

# Old scan inputs
# scan_replace leaves SCD and SCE open, and the scan output pads sit on the RTL's tie
# cell. Whatever they held is taken off, and a tie left without loads is removed.
set old_nets [dict create]
foreach inst $flops {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      dict set old_nets [$net getName] $net
      $iterm disconnect
    }
  }
}

# Scan enable
set scan_enable [[pad_pin scan_en_i p2c] getNet]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
  error "the scan enable pad drives no net"
}
foreach inst $flops {
  [$inst findITerm SCE] connect $scan_enable
}

# Stitch
set records {}
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_out [pad_pin "scan_in_i\[$chain\]" p2c]
  set previous [$head_out getNet]
  if {$previous eq "NULL" || $previous eq ""} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $head_out connect $previous
  }

  set position 0
  set lockup_index 0
  set segments [lindex $ordered $chain]
  foreach segment $segments next [lrange $segments 1 end] {
    lassign $segment domain edge members
    foreach item $members {
      set inst [lindex $item 0]
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q "scan_${chain}_q_$position"]
      lappend records [list $chain $position [$inst getName] $domain $edge false]
      incr position
    }

    # Lockup latch on the launching flop's clock, open while that clock is low
    # A falling edge hands over to a rising one half a cycle later, which covers the
    # skew between trees, and a latch there would race.
    if {$next eq "" || [lindex $next 0] eq $domain || ($edge eq "fall" && [lindex $next 1] eq "rise")} {
      continue
    }
    set location [$inst getLocation]
    set name "scan_lockup_${chain}_$lockup_index"
    set latch [new_inst sg13g2_dllrq_1 $name $location]
    set tie [new_inst sg13g2_tiehi "${name}_tie" $location]
    set tie_net [odb::dbNet_create $block "${name}_reset_b"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $previous
    lappend records [list $chain $position $name $domain $edge true]
    incr position
    incr lockup_index
    incr lockup_count
  }

  # Tail, quiet while the scan enable is low
  set tail_in [pad_pin "scan_out_o\[$chain\]" c2p]
  set tied [$tail_in getNet]
  if {$tied ne "NULL" && $tied ne ""} {
    dict set old_nets [$tied getName] $tied
    $tail_in disconnect
  }
  set gate [new_inst sg13g2_and2_1 "scan_out_gate_$chain" [$inst getLocation]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set tail_net [odb::dbNet_create $block "scan_out_$chain"]
  [$gate findITerm X] connect $tail_net
  $tail_in connect $tail_net
}

# Ties and nets left without loads
set removed 0
dict for {name net} $old_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    incr removed
  } elseif {$driver ne ""} {
    continue
  }
  odb::dbNet_destroy $net
}

# Chain order for the tests
set lengths {}
set domains [dict create]
set file [open $::env(BUILD_DIR)/scan_chains.json w]
puts $file "\["
set separator ""
foreach record $records {
  lassign $record chain position instance domain edge lockup
  puts -nonewline $file [format "%s  {\"chain\": %d, \"position\": %d, \"instance\": %s, \"domain\": \"%s\", \"edge\": \"%s\", \"lockup\": %s}" \
    $separator $chain $position [json_string $instance] $domain $edge $lockup]
  set separator ",\n"
  dict incr lengths $chain
  if {!$lockup} {
    dict incr domains "$domain $edge"
  }
}
puts $file "\n\]"
close $file

puts "scan chains: $flop_count flops, lengths [dict values $lengths], $lockup_count lockup latches,\
  flops by domain $domains, $removed ties removed"
