# Core clock balancing after the tree is built
#
# The tree builder hangs the 146 clock gates and the SRAMs on one tree and the ungated
# flops on another, and does not balance the gated subtrees (two to five buffer levels)
# against each other or against the ungated flops. We measure the mean latency behind
# each clock gate, behind the ungated tree's root and at each SRAM clock pin, and delay
# the early ones with delay cells at that point. SRAMs are kept a little ahead of the
# flops, since their read data must go straight into a register.

set balance_tolerance 0.08
set sram_lead 0.4
set balance_rounds 6

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The pin where a sink's subtree can be delayed: a macro's own clock pin, else the
# clock pin of the nearest clock gate above it, else the input of the topmost buffer
# below the clk_i pad. Sinks of other clocks give nothing.
proc balance_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return $iterm
  }
  set pin $iterm
  set top ""
  while {1} {
    set driver [clock_driver [$pin getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isPad]} {
      set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
      return [expr {$port eq "clk_i" ? $top : ""}]
    }
    if {[string match *lgcp* [$master getName]]} {
      return [$inst findITerm CLK]
    }
    if {![regexp {^sg13g2_(buf|clkbuf)_} [$master getName]]} {
      return ""
    }
    set pin [$inst findITerm A]
    set top $pin
  }
}

# {point {latencies}} at the slow corner, midway between early and late
proc balance_groups {} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "core_clk"} {
      continue
    }
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set point [balance_point [sta::sta_to_db_pin $pin]]
      if {$point ne ""} {
        dict lappend groups $point [dict get $corners slow]
      }
    }
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set delay_estimate {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.12}
set inserted 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set groups [balance_groups]
  set flop_target 0.0
  dict for {point latencies} $groups {
    if {![[[$point getInst] getMaster] isBlock]} {
      set flop_target [expr {max($flop_target, [mean $latencies])}]
    }
  }
  set flop_target [expr {$flop_target * 1e9}]
  set short 0
  dict for {point latencies} $groups {
    set target $flop_target
    if {[[[$point getInst] getMaster] isBlock]} {
      set target [expr {$flop_target - $sram_lead}]
    }
    set missing [expr {$target - 1e9 * [mean $latencies] - $balance_tolerance / 2}]
    if {$missing < $balance_tolerance / 2} {
      continue
    }
    incr short
    # The largest cell that does not overshoot, and no long delay cell before a macro,
    # where an overshoot would put the macro behind its read registers
    set cell ""
    set candidates $delay_cells
    if {[[[$point getInst] getMaster] isBlock]} {
      set candidates [lrange $delay_cells 1 end]
    }
    foreach candidate $candidates {
      if {[dict get $delay_estimate $candidate] <= $missing + $balance_tolerance / 2} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      continue
    }
    # A macro's BIST clock pin is no register clock to the timer, so it follows its
    # functional clock pin.
    set inst [$point getInst]
    set pins [list [$point getMTerm]]
    if {[[$inst getMaster] isBlock] && [$inst findITerm A_BIST_CLK] ne "NULL"} {
      lappend pins [[$inst findITerm A_BIST_CLK] getMTerm]
    }
    lassign [$inst getLocation] x y
    foreach mterm $pins {
      insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/[$mterm getName]"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
      incr inserted
    }
  }
  puts [format "clock balance round %d: target %.3f ns, %d of %d points short" \
    $round $flop_target $short [dict size $groups]]
  if {$short == 0} {
    break
  }
}
puts "clock balance: $inserted delay cells"
