set results $::env(RESULTS_DIR)
read_db $results/2_place.odb

# plain fill cells close the diode rows; decap cells would break M1.b
filler_placement $::env(ROW_FILL_CELLS)
global_connect
check_placement -verbose

# the partition's strap via stacks reach 0.31 um past its north and south
# edges on Metal5 and 0.145 um on Metal4, which its clamped abstract does not
# show, so the router keeps off a band as deep as the unclamped abstract
set block [ord::get_db_block]
set core_box [[$block findInst $::env(CORE_INSTANCE)] getBBox]
set reach [expr {round($::env(CORE_EDGE_BAND) * [$block getDefUnits])}]
foreach name {Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [$core_box xMin] [expr {[$core_box yMin] - $reach}] \
    [$core_box xMax] [$core_box yMin]
  odb::dbObstruction_create $block $layer [$core_box xMin] [$core_box yMax] \
    [$core_box xMax] [expr {[$core_box yMax] + $reach}]
}

# signals stay on Metal2 to Metal5, on the cells' track grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
global_route -guide_file $results/3_route.guide \
  -congestion_report_file $::env(CHIP_REPORTS)/congestion.rpt -verbose

# more diodes where the partition's abstract shows an antenna fault
repair_antennas $::env(DIODE_CELL) -ratio_margin 10
check_placement -verbose

detailed_route -output_drc $::env(CHIP_REPORTS)/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

check_antennas -report_file $::env(CHIP_REPORTS)/antenna.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/3_route.odb
write_def $results/3_route.def
