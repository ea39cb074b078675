source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/5_grt.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]

# GLOBAL ROUTING
# The repaired database is routed globally again to give the detailed router
# its guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 20 -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so
# the repair runs only if the check finds something.
set antenna_nets [check_antennas -report_file $report_dir/5_route_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
}

# DETAILED ROUTING
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $::env(DR_END_ITER) \
  -drc_report_iter_step 1 -verbose 1
set markers [drc_markers $report_dir/5_route_drc.rpt]
puts "route: $markers DRC markers after detailed routing"
# Markers left after the last iteration do not stop the flow, so that sign-off
# judges the layout and its DRC check lists them.
if {$markers} {
  puts "route: WARNING: detailed routing left $markers DRC markers, see $report_dir/5_route_drc.rpt"
}

# The routed database is kept before fill, so that a failure after this point
# does not cost the detailed route.
write_db $flow_dir/5_route_unfilled.odb

# FILL
# Every row is filled around the taps.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_stage 5_route
