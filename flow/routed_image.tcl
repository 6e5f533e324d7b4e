# Pictures of the routed chip: the whole die and the south-west corner; run under openroad -gui

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set side [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -area [list 0 0 $side $side] -width 900 $::env(IMAGE_DIR)/routed.png

# South-west corner: the keep-out with its neighbours and the pads beside it
set core [$block getCoreArea]
set corner_side [expr {2.2 * $keepout_size}]
set x [ord::dbu_to_microns [$core xMin]]
set y [ord::dbu_to_microns [$core yMin]]
save_image -area [list 0 0 [expr {$x + $corner_side}] [expr {$y + $corner_side}]] -width 900 \
  $::env(IMAGE_DIR)/routed_southwest.png
exit
