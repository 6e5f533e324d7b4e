# Power of a routed database on the replayed workload, then static IR drop and supply currents

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl

set out_dir $::env(POWER_DIR)
set supply_volts $::env(POWER_SUPPLY_V)
set min_registers_pct $::env(POWER_MIN_REGISTERS_PCT)
set sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set activity_table $::env(POWER_ACTIVITY)
foreach path [list $::env(POWER_DB) $::env(POWER_SPEF) $sdc $activity_table $out_dir/VDD.sources $out_dir/VSS.sources \
  {*}$lib_files(typ)] {
  if {![file isfile $path]} {
    error "no file $path"
  }
}

# Design and parasitics at the typical corner
foreach file $lib_files(typ) {
  read_liberty $file
}
read_db $::env(POWER_DB)
read_sdc $sdc
# The SDC's board load is timed wrongly until the SPEF is read after it.
read_spef $::env(POWER_SPEF)
report_parasitic_annotation

# Activity by RTL name
set activity [dict create]
set file [open $activity_table]
while {[gets $file line] >= 0} {
  lassign $line name density duty
  dict set activity $name [list $density $duty]
}
close $file
puts "activity table: [dict size $activity] bits"

# A bit is matched when the netlist keeps its name, as a net whose drivers take its activity,
# or as the pin of a cell that the RTL instantiates (pads, clock gates, memories).
set annotated [dict create]
set matched [dict create]
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    continue
  }
  lassign [dict get $activity $name] density duty
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && ![$pin is_hierarchical]} {
      sta::set_power_pin_activity $pin $density $duty
      dict set annotated [get_full_name $pin] 1
      dict set matched $name 1
    }
  }
  $pins finish
}
set net_matches [dict size $matched]

set instances [dict create]
foreach inst [get_cells *] {
  dict set instances [string map {\\ {}} [get_full_name $inst]] $inst
}
dict for {name values} $activity {
  set split [string last . $name]
  if {$split < 0} {
    continue
  }
  set inst_name [string range $name 0 [expr {$split - 1}]]
  if {![dict exists $instances $inst_name]} {
    continue
  }
  set pin [[dict get $instances $inst_name] find_pin [string range $name [expr {$split + 1}] end]]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  lassign $values density duty
  sta::set_power_pin_activity $pin $density $duty
  dict set annotated [get_full_name $pin] 1
  dict set matched $name 1
}
puts [format "activity matched: %d of %d bits (%.1f%%), %d as nets and %d as cell pins, on %d pins" \
  [dict size $matched] [dict size $activity] [expr {100.0 * [dict size $matched] / [dict size $activity]}] \
  $net_matches [expr {[dict size $matched] - $net_matches}] [dict size $annotated]]

# Registers whose outputs took their activity from the replay. Synthesis names a flop after its
# RTL register (name$_DFF_P_), while its output net may carry the name of another signal that
# it drives, so a register left over is matched by its own name.
set registers [dict create]
foreach pin [all_registers -output_pins] {
  set inst [get_full_name [$pin instance]]
  if {![dict exists $registers $inst]} {
    dict set registers $inst {}
  }
  dict lappend registers $inst $pin
}
set register_matches 0
dict for {inst pins} $registers {
  set hit 0
  foreach pin $pins {
    if {[dict exists $annotated [get_full_name $pin]]} {
      set hit 1
    }
  }
  set name [string map {\\ {}} [lindex [split $inst $] 0]]
  if {!$hit && [dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    foreach pin $pins {
      if {[get_property $pin lib_pin_name] eq "Q_N"} {
        sta::set_power_pin_activity $pin $density [expr {1.0 - $duty}]
      } else {
        sta::set_power_pin_activity $pin $density $duty
      }
      dict set annotated [get_full_name $pin] 1
    }
    dict set matched $name 1
    incr register_matches
    set hit 1
  }
  dict set registers $inst $hit
}
puts "registers matched by their own name: $register_matches"
set unannotated [open $out_dir/unannotated_registers.txt w]
set register_hits 0
dict for {inst hit} $registers {
  if {$hit} {
    incr register_hits
  } else {
    puts $unannotated $inst
  }
}
close $unannotated
set register_pct [expr {[dict size $registers] ? 100.0 * $register_hits / [dict size $registers] : 0.0}]
puts [format "registers annotated: %d of %d (%.1f%%), the rest in %s" $register_hits [dict size $registers] \
  $register_pct $out_dir/unannotated_registers.txt]
report_activity_annotation
if {$register_pct < $min_registers_pct} {
  error [format "the activity annotates %.1f%% of the registers, under %g%%" $register_pct $min_registers_pct]
}

# Power by group
report_power -digits 4

# Static drop and segment currents, fed at the supply pads
# The feed points become the net's only pins, since the solver takes a net's pins as its sources.
# A -vsrc file would hold them only on the net's top layer, TopMetal2, and seven of the VSS pads
# end on TopMetal1. Each point is a square as wide as the wire under it. The database on disk is
# not changed.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set pin [odb::dbBPin_create $port]
  set file [open $out_dir/$net_name.sources]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line layer_name x y
    set layer [$tech findLayer $layer_name]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] \
            && [$box yMin] <= $y && $y <= [$box yMax]} {
          set under $box
          break
        }
      }
      if {$under ne ""} {
        break
      }
    }
    if {$under eq ""} {
      error "feed point $line of $net_name lies on no wire of the net"
    }
    set width [expr {min([$under getDX], [$under getDY])}]
    set left [expr {min(max($x - $width / 2, [$under xMin]), [$under xMax] - $width)}]
    set bottom [expr {min(max($y - $width / 2, [$under yMin]), [$under yMax] - $width)}]
    odb::dbBox_create $pin $layer $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]
    incr count
  }
  close $file
  $pin setPlacementStatus FIRM
  puts "$net_name fed at $count points"

  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv \
    -enable_em -em_outfile $out_dir/$net_name.current.csv
}
