# Scan enable buffer tree
#
# repair_design takes over 20 minutes on the scan enable's 13,000 loads, so we build
# the tree here: loads are grouped by location, eight to a buffer, level by level,
# until the pad drives eight or fewer. The scan output gates stay on the pad's net (see
# the tree stage). Leaves drive eight scan enable pins within a few tens of um, which an
# sg13g2_buf_2 does within the slew bound, at two thirds of the area of an sg13g2_buf_4.

set enable_fanout 8
set enable_leaf_buffer sg13g2_buf_2

proc scan_enable_net {} {
  set block [ord::get_db_block]
  set net [[[$block findBTerm scan_en_i] getNet] getName]
  foreach iterm [[$block findNet $net] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "no input pad on scan_en_i"
}

set net [scan_enable_net]
set level 0
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_out_gate_* [[$iterm getInst] getName]]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $enable_fanout} {
    break
  }

  # Vertical strips, each walked bottom to top, cut into groups of eight
  set groups [expr {([llength $loads] + $enable_fanout - 1) / $enable_fanout}]
  set strips [expr {max(1, int(sqrt($groups)))}]
  set per_strip [expr {$enable_fanout * (($groups + $strips - 1) / $strips)}]
  set loads [lsort -integer -index 0 $loads]
  set index 0
  for {set start 0} {$start < [llength $loads]} {incr start $per_strip} {
    set strip [lsort -integer -index 1 [lrange $loads $start [expr {$start + $per_strip - 1}]]]
    for {set first 0} {$first < [llength $strip]} {incr first $enable_fanout} {
      set group [lrange $strip $first [expr {$first + $enable_fanout - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load x y iterm
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
      insert_buffer -buffer_cell [expr {$level == 0 ? $enable_leaf_buffer : "sg13g2_buf_8"}] -load_pins $pins \
        -location [list $x $y] -buffer_name scan_enable_${level}_$index -net_name scan_enable_net_${level}_$index
      incr index
    }
  }
  puts "scan enable tree level $level: $index buffers"
  incr level
}
