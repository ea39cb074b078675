source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# One routing round of the ECO after the first, in a session of its own. The
# nets of the round keep their wires and guides and are shown to the router as
# signal nets, so that it checks them against each other and reroutes what
# breaks a rule. Every other net is held as special wiring.
read_db $::env(ROUND_DB_IN)
set block [ord::get_db_block]
set handle [open $::env(ROUND_NETS)]
set rerouted [dict create]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco round: no net $name"
  }
  dict set rerouted [$net getName] $net
}
close $handle

clear_pin_access
hold_nets $rerouted
puts "eco round: [dict size $rerouted] nets routed, [llength $held] nets held as special wiring"
set markers [route_nets $::env(ROUND_LOG) $::env(ROUND_DRC)]
release_nets
puts "eco round: $markers markers from the router"
write_db $::env(ROUND_DB_OUT)
