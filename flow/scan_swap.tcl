# every flop becomes its scan twin: SCE on scan_en, SCD on its own Q until the
# chains are stitched after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[12])$} $master -> flop]} continue
  set scan_master [$db findMaster sg13g2_s$flop]
  set name [$inst getName]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  $inst rename "${name}_swap"
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} {
    $group addInst $scan
  }

  [$scan findITerm SCE] connect $scan_enable
  set q [$scan findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan findITerm SCD] connect [$q getNet]
  incr swapped
}
puts "scan swap: $swapped flops"
