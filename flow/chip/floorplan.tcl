source $::env(CHIP_PAD_TCL)
set results $::env(RESULTS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
read_lef $::env(CORE_LEF)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CHIP_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block findInst $::env(CORE_INSTANCE)]
set core_master [$core getMaster]
set core_width [ord::dbu_to_microns [$core_master getWidth]]
set core_height [ord::dbu_to_microns [$core_master getHeight]]
lassign $chip_core_origin core_x core_y
puts "floorplan: die $chip_die_size um square, $::env(CORE_MACRO) $core_width x $core_height um at ($core_x, $core_y)"

# rows only in a band around the partition, for the antenna diodes
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] != "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set band_y [expr {$::env(DIODE_ROWS) * $row_height}]
set band_x [expr {ceil($band_y / $site_width) * $site_width}]
set row_area [list \
  [expr {$core_x - $band_x}] [expr {$core_y - $band_y}] \
  [expr {$core_x + $core_width + $band_x}] [expr {$core_y + $core_height + $band_y}]]
initialize_floorplan -die_area [list 0 0 $chip_die_size $chip_die_size] \
  -core_area $row_area -site $::env(PLACE_SITE)

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supply rules come ahead of the pad ring: connect_by_abutment otherwise
# gives the pads' rails nets of its own, apart from VDD and VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad ring
set io_length [ord::dbu_to_microns [[[ord::get_db] findMaster $::env(IO_CORNER_CELL)] getHeight]]
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $::env(PAD_INSET)

chip_place_pads
place_corners $::env(IO_CORNER_CELL)

# fillers keep every supply pad off its neighbours
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
global_connect
connect_by_abutment

set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
set bond_y [expr {-[ord::dbu_to_microns [[[ord::get_db] findMaster $::env(IO_BONDPAD_NAME)] getHeight]]}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list $::env(IO_BONDPAD_OFFSET_X) $bond_y] $pads

# One port a pad, on the bond pad's Metal5: signals stay on Metal5 and
# below, ports included, and the router takes only one pin a port.
set port_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  set bond {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$bond == {} || [$box getDX] * [$box getDY] > [lindex $bond 4]} {
        set bond [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$box getDX] * [$box getDY]}]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {$bond == {}} {
    utl::error FLW 4 "port [$bterm getName] has no bond pad"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer {*}[lrange $bond 0 3]
  $bpin setPlacementStatus FIRM
}
remove_io_rows

# partition
$core setOrient R0
$core setOrigin [expr {round($core_x * $dbu)}] [expr {round($core_y * $dbu)}]
$core setPlacementStatus FIRM
cut_rows -halo_width_x $::env(DIODE_ROW_HALO) -halo_width_y $::env(DIODE_ROW_HALO)

global_connect

# core ring, top straps and diode rails
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} \
  -widths $::env(CORE_RING_WIDTH) -spacings $::env(CORE_RING_SPACING) \
  -core_offsets $::env(CORE_RING_OFFSET)
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# the partition's TopMetal1 pins meet the top straps
define_pdn_grid -name partition -macro -instances $::env(CORE_INSTANCE) -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
source [file join [file dirname [info script]] pad_straps.tcl]
source [file join [file dirname [info script]] ring_copies.tcl]

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
