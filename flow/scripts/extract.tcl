source [file join [file dirname [info script]] load.tcl]

# Extraction runs in a session of its own and writes no database, because
# it drops the router's patches from the one it reads.
read_db $flow_dir/$::env(EXTRACT_STAGE).odb
read_libraries
set_parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$::env(EXTRACT_STAGE).spef
