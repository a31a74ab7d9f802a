# budgets at the chip pins, as the specification gives them, against the clock
# at its pin
set against pin
set budget(sample_max) 28.0
set budget(sample_min) 2.0
set budget(ring_in_max) 50.0
set budget(ring_in_min) 0.0
set budget(ring_out_max) 50.0
set budget(ring_out_min) 0.0
set budget(status_max) 7.0
set budget(status_min) 0.0
set budget(scan_in_max) 16.0
set budget(scan_in_min) 0.0
set budget(scan_out_max) 16.0
set budget(scan_out_min) 0.0
set budget(sample_test_max) 8.0

set port_load 10.0
set hier "u_core/"

source [file join [file dirname [info script]] modes.sdc]
