# Abstract of the die with its bond pads as pins

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set pad_layer [[ord::get_db_tech] findLayer TopMetal2]

# Bond pads
# A signal port's pin lies on its pad cell's pad pin at the outer edge, on a layer that
# signal routing may use, and a supply net has a pin on one of its pads only. In this
# session's copy, pins off the bond pads go, and each bond pad gets a pin on TopMetal2
# over the whole pad, which is where the package bonds. The reserved pads' bond pads are
# pins of reserved_io, as the signal pads' are of their ports.
proc covers {box pad} {
  expr {[$box xMin] <= [$pad xMin] && [$box yMin] <= [$pad yMin] && [$box xMax] >= [$pad xMax] && [$box yMax] >= [$pad yMax]}
}
# Bond pads of each net, and pins that cover none of them go, since the package bonds
# at the bond pads only.
set net_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70" && [[lindex [$inst getITerms] 0] getNet] ne "NULL"} {
    dict lappend net_pads [[[lindex [$inst getITerms] 0] getNet] getName] [$inst getBBox]
  }
}
set dropped 0
dict for {name pads} $net_pads {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set on_pad 0
      foreach pad $pads {
        if {[covers [$bpin getBBox] $pad]} {
          set on_pad 1
        }
      }
      if {!$on_pad} {
        odb::dbBPin_destroy $bpin
        incr dropped
      }
    }
  }
}
puts "pins off the bond pads dropped: $dropped"

set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "bond pad [$inst getName] is on [$net getName], which has [llength $bterms] ports"
  }
  set bterm [lindex $bterms 0]
  set pad [$inst getBBox]
  set covered 0
  foreach bpin [$bterm getBPins] {
    if {[covers [$bpin getBBox] $pad]} {
      set covered 1
    }
  }
  if {!$covered} {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pad_layer [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]
    $bpin setPlacementStatus FIRM
    incr added
  }

  # The bond pad's own shapes would cover its pin as an obstruction, so the pin stands
  # for it. This changes only the session's copy of the database.
  odb::dbInst_destroy $inst
}
puts "pins added on $added bond pads"

write_abstract_lef $::env(VIEW_FILE)
