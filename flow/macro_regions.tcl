# Read registers by band: every register that takes a macro's read data, directly or
# through one gate, goes to a band in front of the macro's pin edge, since the slow
# corner's read leaves about 0.7 ns for the wire. Global placement diverged (GPL-0305)
# with these registers in small regions, and the detailed placer could not legalize
# them as groups (DPL-0017), so each register is moved after global placement to the
# middle of the band in front of the pins that it reads, and later legalization moves
# it only a few sites. The floorplan check holds each one to its band. A register that
# reads both frame buffers (the buffer select) sits between its two pins.

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dll)} [[$inst getMaster] getName]]
}

proc register_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          set next [$load getInst]
          if {[$load isInputSignal] && [is_register $next] && [[$load getMTerm] getName] eq "D"} {
            lappend found $next
          }
        }
      }
    }
  }
  return $found
}

# The band in front of the pin edge, and the point at its middle depth in front of a pin
proc read_band {inst} {
  global read_region_depth macro_halo
  set box [$inst getBBox]
  set depth [ord::microns_to_dbu $read_region_depth]
  set halo [ord::microns_to_dbu $macro_halo]
  switch [$inst getOrient] {
    R90 { return [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $depth}] [$box yMax]] }
    R0 { return [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]] }
    MX { return [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]] }
  }
  error "no read band for [$inst getName] in [$inst getOrient]"
}

# Pins at a macro's ends are pulled 20 um inside the band, so that the register stays in
# it after legalization.
proc read_point {inst iterm} {
  lassign [read_band $inst] x0 y0 x1 y1
  set margin [ord::microns_to_dbu 20.0]
  set pin [$iterm getBBox]
  set pin_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, $x0 + $margin), $x1 - $margin)}]
  set pin_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, $y0 + $margin), $y1 - $margin)}]
  if {[$inst getOrient] eq "R90"} {
    return [list [expr {($x0 + $x1) / 2}] $pin_y]
  }
  return [list $pin_x [expr {($y0 + $y1) / 2}]]
}

set block [ord::get_db_block]
set readers [dict create]
set points [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach register [register_loads [$iterm getNet]] {
        dict lappend readers [$register getName] $inst
        dict lappend points [$register getName] [read_point $inst $iterm]
      }
    }
  }
}

set moved 0
dict for {name macros} $readers {
  set xs [lmap point [dict get $points $name] {lindex $point 0}]
  set ys [lmap point [dict get $points $name] {lindex $point 1}]
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  # The check holds the register's centre to its band, so the centre goes on the point.
  set register [$block findInst $name]
  set master [$register getMaster]
  $register setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved
}
puts "read registers moved to their bands: $moved"
