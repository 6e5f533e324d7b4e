# Shared tie cells
#
# repair_tie_fanout gives every tied pin a tie cell of its own, and the netlist ties the
# reset of each of its 6,800 flops without one, which cost 49,000 um2 (1.3 points of
# utilization) on run fifth_pass. Tied pins in one square of the grid below share a tie,
# up to the kit's fanout limit. Each kept tie stays where the placement put it, beside
# one of its loads.

set tie_fanout 8
set tie_square [ord::microns_to_dbu 50.0]

set block [ord::get_db_block]
set before 0
set after 0
foreach master {sg13g2_tiehi sg13g2_tielo} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [$inst getLocation] x y
    dict lappend groups [list [expr {$x / $tie_square}] [expr {$y / $tie_square}]] [list $inst $net $loads]
    incr before
  }

  dict for {square ties} $groups {
    set keeper ""
    set count 0
    foreach tie $ties {
      lassign $tie inst net loads
      if {$keeper eq "" || $count + [llength $loads] > $tie_fanout} {
        set keeper $net
        set count [llength $loads]
        incr after
        continue
      }
      foreach load $loads {
        $load disconnect
        $load connect $keeper
      }
      incr count [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
puts "tie cells: $before before sharing, $after after"
