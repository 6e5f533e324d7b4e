# Diodes at the gates that the SRAMs drive
#
# The SRAMs' LEFs carry no antenna values, so check_antennas cannot judge a net that an
# SRAM output drives, while the kit's stricter antenna deck found 6 such gates over the
# ratio on run fourth_pass's GDS (u_coef 4, u_fb0 2). Each standard-cell input on such a
# net gets a diode placed on it, for the next legalization to move beside it. A net that
# already has a diode beside a gate keeps it, so the step can run twice.

proc macro_output_diodes {block cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no diode cell $cell"
  }
  set count 0
  set index 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach output [$macro getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set gates {}
      set diodes 0
      foreach load [$net getITerms] {
        set name [[[$load getInst] getMaster] getName]
        if {$name eq $cell} {
          incr diodes
        } elseif {[$load isInputSignal] && [[[$load getInst] getMaster] isCore]} {
          lappend gates [$load getInst]
        }
      }
      if {$diodes >= [llength $gates]} {
        continue
      }
      foreach gate $gates {
        while {[$block findInst macro_diode_$index] ne "NULL"} {
          incr index
        }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        lassign [$gate getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  return $count
}
