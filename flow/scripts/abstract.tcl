source [file join [file dirname [info script]] load.tcl]

# ABSTRACT
read_db $::env(HANDOFF_SOURCE)/6_final.odb
set lef $::env(HANDOFF_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# SUPPLY LAYERS
# The bloated abstract also blocks every layer above the signal layers over
# the whole outline, M8 and M9 included, where the supply pins are. Those
# obstructions are dropped, so that the level above can reach the pins.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set handle [open $lef]
set lines [split [read $handle] \n]
close $handle
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
  set word [string trim $line]
  if {$word eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $word eq "END"} {
    set in_obstruction 0
    set dropping 0
  } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;$} $word -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    set dropping [expr {[$layer getRoutingLevel] > $top_level}]
  }
  if {!$dropping} {
    lappend kept $line
  }
}
set handle [open $lef w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "abstract: [expr {[llength $lines] - [llength $kept]}] lines of obstruction above $::env(MAX_ROUTING_LAYER) dropped"
