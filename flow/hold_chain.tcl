# a chain of delay cells in front of a port's loads or a single pin, grown
# until the fast corner meets hold through it by the margin
proc hold_chain {name object cell margin most} {
  set added 0
  while {$added < $most} {
    set path [lindex [find_timing_paths -path_delay min -corner fast -through $object] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} break
    if {[get_ports -quiet $object] ne ""} {
      set net [get_full_name [get_nets -of_objects [get_ports $object]]]
      set buffer [insert_buffer -buffer_cell $cell -net $net -buffer_name ${name}_hold -net_name ${name}_hold]
    } else {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $object] -buffer_name ${name}_hold \
        -net_name ${name}_hold]
    }
    set_dont_touch $buffer
    incr added
  }
  set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  puts "hold chain $object: $added cells, hold slack $slack"
}
