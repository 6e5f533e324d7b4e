# DEF and outline of the routed database for streaming

source $::env(FLOW_DIR)/settings.tcl

read_db $::env(GDS_DB)
set block [ord::get_db_block]
write_def $::env(GDS_WORK)/final.def

# Die and keep-out in microns, read by the stream, fill and check steps
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set file [open $::env(GDS_WORK)/outline.json w]
puts $file [format {{"top": "%s", "die": [%.3f, %.3f, %.3f, %.3f], "keepout": [%.3f, %.3f, %.3f, %.3f]}} \
  [$block getName] \
  [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] \
  $core_x $core_y [expr {$core_x + $keepout_size}] [expr {$core_y + $keepout_size}]]
close $file
