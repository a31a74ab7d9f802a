source [file join [file dirname [info script]] design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# the read selector's region only steers global placement; the legalizer
# keeps every other cell out of a region, which would leave that part of the
# spine to its 64 cells and then to decap that no later legalization can move
set block [ord::get_db_block]
odb::dbGroup_destroy [$block findGroup read_select]
odb::dbRegion_destroy [$block findRegion read_select]

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
