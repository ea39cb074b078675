source [file join [file dirname [info script]] load.tcl]

# MIRRORING
# optimize_mirroring visits its nets in an order that follows their
# addresses. At the end of the tree's session, one input gave two placements
# from one run to the next, depending on the folder. In a session that only
# reads the database, it gives one.
set stage $::env(MIRROR_STAGE)
read_db $flow_dir/${stage}_unmirrored.odb
optimize_mirroring
check_placement -verbose
global_connect
write_stage $stage
