source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design vimba_core
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source $::env(PLAN_TCL)

# square core with no margin; the chip's ring lies outside the partition
initialize_floorplan -die_area "0 0 $core_side $core_side" -core_area "0 0 $core_side $core_side" -site CoreSite
# tracks on the cells' grid: sites 0.48 um wide, pins on 0.42 um in y; the
# platform's pitches miss it and slow detailed routing
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM strips, found by master and by the index in their generate scope
set block [ord::get_db_block]
foreach slot $macro_slots {
  lassign $slot name master index x y orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {$index ne "" && [string first "\[$index\]" [string map {\\ {}} [$inst getName]]] < 0} continue
    lappend found $inst
  }
  if {[llength $found] != 1} {
    error "slot $name: [llength $found] instances of $master match index '$index'"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set strip($name) $inst
  puts "slot $name: [$inst getName] at $x $y $orient"
}

# rows stop a halo short of every strip
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins on the edge nearest their logic
foreach side $pin_sides {
  lassign $side edge low high patterns
  set_io_pin_constraint -pin_names [get_ports $patterns] -region "$edge:$low-$high"
}

# pins on the north and south edges keep clear of the TopMetal1 straps, whose
# via stacks land on Metal2 at the rails along the edge
set strap_step [expr {$::env(PDN_TOP_PITCH) / 2.0}]
set strap_clear 3.0
set excluded {}
for {set x $::env(PDN_TOP_OFFSET)} {$x < $core_side} {set x [expr {$x + $strap_step}]} {
  set low [expr {max(0.0, $x - $::env(PDN_TOP_WIDTH) - $strap_clear)}]
  set high [expr {min($core_side, $x + $::env(PDN_TOP_WIDTH) + $strap_clear)}]
  lappend excluded -exclude top:$low-$high -exclude bottom:$low-$high
}
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 4 {*}$excluded

# no cell under a port's pin: a cell pin beneath it has no via access, which
# stopped the router on a cell in the north row under ring_clk
set dbu [$block getDbUnitsPerMicron]
set pin_clear [expr {round(1.0 * $dbu)}]
set pin_depth [expr {round(4.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $pin_clear)}] [expr {max(0, [$box yMin] - $pin_depth)}] \
      [expr {[$box xMax] + $pin_clear}] [expr {[$box yMax] + $pin_depth}]
  }
}

# fence of the north band for its own units; without it the band's cell
# budget is held by the floorplan check alone
foreach entry $region_boxes {
  lassign $entry name boxes units
  if {!$::env(FP_NORTH_FENCE)} continue
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set top [lindex [split [$inst getName] /] 0]
    if {[string match u_* $top] && [string range $top 2 end] in $units} {
      $group addInst $inst
      incr members
    }
  }
  puts "region $name: $members cells"
}

# the read selector's registers and the gates that drive them stay in the
# spine beside the C6/C7 mouth; left to the placer they went into that
# channel, so the other channels' read data ran in through its mouth and the
# selected word ran back out, which overflowed the mouth at global route
set lower [$strip(C6) getBBox]
set upper [$strip(C7) getBBox]
set x1 [expr {[$lower xMin] - round($halo * $dbu)}]
set x0 [expr {$x1 - round($::env(FP_READ_SELECT_WIDTH) * $dbu)}]
set region [odb::dbRegion_create $block read_select]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 [$lower yMax] $x1 [$upper yMin]
set group [odb::dbGroup_create $region read_select]
foreach inst [$block getInsts] {
  if {![string match {u_fft/u_read_select.word*} [$inst getName]]} continue
  $group addInst $inst
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] eq "NULL"} {
      $group addInst [$iterm getInst]
    }
  }
}
puts "region read_select: [llength [$group getInsts]] cells"

source [file join [file dirname [info script]] scan_swap.tcl]

write_db $::env(STAGE_OUT)
