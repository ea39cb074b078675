source [file join [file dirname [info script]] load.tcl]

read_db $::env(ROUND_DB_IN)
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ROUND_DB_OUT)
