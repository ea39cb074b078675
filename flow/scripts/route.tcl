source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/4_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]

# GLOBAL ROUTING
# Signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the supplies only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
# The router is allowed to end with overflow, so that the report shows where,
# and the stage then stops before detailed routing.
file delete -force $report_dir/5_route_congestion.rpt
global_route -congestion_report_file $report_dir/5_route_congestion.rpt -congestion_iterations 20 \
  -allow_congestion -verbose
if {[file exists $report_dir/5_route_congestion.rpt] && [file size $report_dir/5_route_congestion.rpt] > 0} {
  write_db $flow_dir/5_route_global_failed.odb
  error "route: global routing left overflow, see $report_dir/5_route_congestion.rpt"
}
estimate_parasitics -global_routing
set timing $report_dir/5_route_global_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Routed wires are longer than the placement estimate, so setup and hold are
# repaired again before detailed routing, and the touched nets rerouted.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set_dont_use_cells
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 50
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns >> $timing

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so
# the repair runs only if the check finds something.
set antenna_nets [check_antennas -report_file $report_dir/5_route_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
}

# DETAILED ROUTING
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
set markers 0
if {[file exists $report_dir/5_route_drc.rpt]} {
  set handle [open $report_dir/5_route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match violation* $line]} {
      incr markers
    }
  }
  close $handle
}
puts "route: $markers DRC markers after detailed routing"
if {$markers} {
  error "route: detailed routing left $markers DRC markers, see $report_dir/5_route_drc.rpt"
}

# FILL
# Every row is filled around the taps.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_stage 5_route
