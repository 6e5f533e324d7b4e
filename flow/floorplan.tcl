# Floorplan: outline from the synthesized area, macros, south-west keep-out, rows and tracks

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/settings.tcl

foreach file $lef_files {
  read_lef $file
}
read_libraries
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design olivinex_pe
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc

# Synthesis buffers
# ABC's buffers are sized for a wire load it never sees, so placement rebuffers from scratch.
remove_buffers

# Scan flops
# Every flop takes its scan twin before the outline is sized, so the core allows for
# their area. The chains are stitched after placement.
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# Outline
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is fixed at RTL freeze. It was sized for 53% utilization of the frozen
# netlist (cells after scan replacement and macros, over the core less the keep-out),
# rounded up to the shared grid below, and the stage fails if the netlist needs a
# larger core at the utilization that the outline is now held to.
set grid 30.24
set core_side $frozen_core_side
set sized_side [expr {sqrt(($cell_area + $macro_area) / $utilization + $keepout_size * $keepout_size)}]
if {ceil($sized_side / $grid) * $grid > $core_side} {
  error [format "the netlist needs a core of %.2f um at %.0f%% utilization, above the frozen %.2f um" \
    $sized_side [expr {100 * $utilization}] $core_side]
}
set core_x [expr {round($pad_ring_depth / $grid) * $grid}]
set core_y $core_x
set die_side [expr {2 * $core_x + $core_side}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f um, die %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_side $die_side \
  [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side - $keepout_size * $keepout_size)}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

# Tracks
# Metal1 to Metal5 follow the cells' own grid (0.48 site, 0.42 pin rows), which the
# platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

# Macro rows
# Every macro's pin edge faces open core area, and no two pin edges share a channel.
# The frame buffers stand on the west edge turned R90 (pins east), with a gap between
# them for the sensor clock and strobe pads. The calibration tables run along the north
# edge with their pins facing south, starting east of u_fb1, with a gap facing the
# clock pad. The field-model tables run along the south edge, east of the keep-out,
# with their pins facing north.
set core_top [expr {$core_y + $core_side}]
set north_y [expr {$core_top - $macro_gap - [macro_height [find_macro u_offset]]}]
set fb_width [macro_height [find_macro u_fb0]]
set fb_length [macro_width [find_macro u_fb0]]
set west_x [expr {$core_x + $macro_gap}]
set fb0_y [expr {$core_y + $keepout_size + $macro_gap}]
set fb1_y [expr {$north_y - $macro_gap - $fb_length}]
if {$fb1_y - ($fb0_y + $fb_length) < $sensor_gap} {
  error "the west edge leaves [expr {$fb1_y - $fb0_y - $fb_length}] um between the frame buffers"
}
place_macro -macro_name [[find_macro u_fb0] getName] -location [list $west_x $fb0_y] -orientation R90
place_macro -macro_name [[find_macro u_fb1] getName] -location [list $west_x $fb1_y] -orientation R90

set x [expr {$west_x + $fb_width + $macro_gap}]
foreach {name space} [list u_offset $clock_gap u_gain $macro_gap u_trim 0] {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  set x [expr {$x + [macro_width $inst] + $space}]
}
if {$x > $core_x + $core_side - $macro_gap} {
  error "the north row needs [expr {$x - $core_x}] um of core width"
}

set x [expr {$core_x + $keepout_size + $macro_gap}]
set y [expr {$core_y + $macro_gap}]
foreach name {u_coef u_decay} {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX
  set x [expr {$x + [macro_width $inst] + $macro_gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# South-west keep-out
# The process monitor goes here at tape-out, so nothing below TopMetal2 may enter:
# no cells, and an obstruction on every routing, cut and front-end layer.
set keepout [list [ord::microns_to_dbu $core_x] [ord::microns_to_dbu $core_y] \
  [ord::microns_to_dbu [expr {$core_x + $keepout_size}]] [ord::microns_to_dbu [expr {$core_y + $keepout_size}]]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq $top_supply_layer} {
    break
  }
  if {[$layer getType] in {ROUTING CUT MASTERSLICE} && ![string match LOCKED* [$layer getName]]} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# Rows
# cut_rows cuts around macros only, so the rows over the keep-out are trimmed here.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
set keepout_east [lindex $keepout 2]
set keepout_north [lindex $keepout 3]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_north || [$box xMin] >= $keepout_east} {
    continue
  }
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set x_end [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$x_end > $keepout_east} {
    set sites [expr {($x_end - $keepout_east) / $site_dbu}]
    odb::dbRow_create $block $name $site $keepout_east $y $orientation HORIZONTAL $sites $site_dbu
  }
}

write_db $::env(BUILD_DIR)/2_floorplan.odb
