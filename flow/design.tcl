# reload a saved stage
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
