# synthesis of vimba_chip: pads around the core partition, which stays a box
# words: output netlist; CHIP_RTL names the RTL files
set out [lindex $argv 0]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/sg13g2_io.lef

read_rtl -top vimba_chip -blackbox vimba_core {*}$::env(CHIP_RTL)

# pads stand only where the RTL places them
set_dont_use {sg13g2_IOPad*}

synthesize
write_netlist $out
report_cell_usage > [file rootname $out].cells.rpt
