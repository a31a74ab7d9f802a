source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(STAGE_IN)
set out [file dirname $::env(STAGE_OUT)]

# the final database and its hand-off netlist and layout
write_db $::env(STAGE_OUT)
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "final: %d cells, %.0f um2 of cells outside the SRAMs, fill and decap" $cells $area]
