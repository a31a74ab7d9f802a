read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
read_lef $::env(CORE_LEF)
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Physical/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Rows" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)

if {[info exists ::env(IMAGE_CORNER_PNG)]} {
  set block [ord::get_db_block]
  set die [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set span [expr {$die * 0.22}]
  save_image -area [list 0 0 $span $span] -width $::env(IMAGE_WIDTH) $::env(IMAGE_CORNER_PNG)
}
