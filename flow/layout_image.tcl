# Layout picture of a placed database, flops coloured by unit; run under openroad -gui

set database $::env(IMAGE_DB)
set image $::env(IMAGE_FILE)
read_db $database
set block [ord::get_db_block]

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Only the TopMetal2 straps, so the cells show through the grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Flops by unit, one highlight group each
set units {
  u_core.u_fit_engine.u_field. u_core.u_fit_engine.u_mac. u_core.u_fit_engine.u_solver.
  u_core.u_fit_engine.u_gather. u_core.u_fit_engine.u_seq. u_core.u_receiver.
  u_core.u_mem_system. u_core.u_pose_tx.
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set group 0
  foreach prefix $units {
    if {[string first $prefix $name] == 0} {
      gui::highlight_inst [$inst getName] $group
      break
    }
    incr group
  }
}

set side [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -area [list 0 0 $side $side] -width 560 $image
exit
