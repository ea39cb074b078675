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
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router is allowed to end with overflow, so that the report shows where,
# and the stage then stops before detailed routing.
file delete -force $report_dir/5_grt_congestion.rpt
global_route -congestion_report_file $report_dir/5_grt_congestion.rpt -congestion_iterations 20 \
  -allow_congestion -verbose
if {[file exists $report_dir/5_grt_congestion.rpt] && [file size $report_dir/5_grt_congestion.rpt] > 0} {
  write_db $flow_dir/5_grt_failed.odb
  error "grt: global routing left overflow, see $report_dir/5_grt_congestion.rpt"
}
estimate_parasitics -global_routing
set timing $report_dir/5_grt_timing.rpt
set handle [open $timing w]
puts $handle "Global-route parasitics, before repair"
close $handle
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $timing

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Routed wires are longer than the placement estimate, so setup and hold are
# repaired again before detailed routing, and the touched nets rerouted.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
set_dont_use_cells
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 50
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_incremental.rpt
estimate_parasitics -global_routing

set handle [open $timing a]
puts $handle "\nGlobal-route parasitics, after repair"
close $handle
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $timing
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_stage 5_grt
