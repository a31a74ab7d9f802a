read_db $::env(CORE_DB)

set block [ord::get_db_block]
if {[$block getName] != $::env(CORE_MACRO)} {
  utl::error FLW 20 "$::env(CORE_DB) holds [$block getName], not $::env(CORE_MACRO)"
}

# the chip needs the supply pins, which the partition's grid makes
foreach net {VDD VSS} {
  set found 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getName] == $net && [llength [$bterm getBPins]] > 0} {
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 21 "$::env(CORE_DB) has no $net pin yet"
  }
}

write_abstract_lef -bloat_occupied_layers $::env(CORE_LEF)
