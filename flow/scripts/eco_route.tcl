source [file join [file dirname [info script]] load.tcl]

# One ECO round's detailed route, in a session of its own. Nets that keep
# their wires are read as routed, and the router's first passes route only
# the nets without one.
read_db $::env(ROUND_DB_IN)
set block [ord::get_db_block]
if {$::env(ECO_ROUTE) eq "full"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco route: $destroyed wires removed"
}

detailed_route -output_drc $::env(ROUND_DRC) -droute_end_iter $::env(DR_END_ITER) \
  -drc_report_iter_step 1 -verbose 1
puts "eco route: [drc_markers $::env(ROUND_DRC)] DRC markers after detailed routing"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ROUND_DB_OUT)
