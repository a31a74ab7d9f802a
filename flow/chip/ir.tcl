set results $::env(RESULTS_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
read_lef $::env(CORE_LEF)
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_def $results/3_route.def

# The partition is a box here: its current enters at its TopMetal1 pins.
set_pdnsim_inst_power -inst $::env(CORE_INSTANCE) -power $::env(CORE_POWER_W)

# sources at the pad end of each supply strap
set table [open $::env(CHIP_SOURCES)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] net layer x y width
  lappend points($net) [list $x $y $width]
}
close $table

foreach net {VDD VSS} {
  set volts [expr {$net == "VDD" ? $::env(CORE_SUPPLY_V) : 0.0}]
  set vsrc $::env(CHIP_REPORTS)/${net}_sources.vsrc
  set file [open $vsrc w]
  foreach point $points($net) {
    lassign $point x y width
    puts $file "$x,$y,$width,$volts"
  }
  close $file
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $::env(CHIP_REPORTS)/${net}_voltage.csv \
    -enable_em -em_outfile $::env(CHIP_REPORTS)/${net}_current.csv
}
