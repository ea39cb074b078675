source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/4_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
set_placement_padding -global -left 1 -right 1

# GLOBAL ROUTING
# Signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the supplies only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router itself decides: without -allow_congestion it stops with an
# error if overflow is left after its iterations, and the stage then stops
# before detailed routing. The report file also lists gcells that were over
# during the iterations, so it shows where, but its size decides nothing.
proc route_or_stop {report} {
  global flow_dir
  file delete -force $report
  if {[catch {global_route -congestion_report_file $report -congestion_iterations 20 -verbose} message]} {
    write_db $flow_dir/5_grt_failed.odb
    error "grt: global routing left overflow ($message), see $report"
  }
}

route_or_stop $report_dir/5_grt_congestion.rpt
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
# repaired again before detailed routing. The incremental router takes the
# repaired nets the short way, and timing on its routes read 100 ps better
# than on a fresh route of the same database, so each round ends with the
# whole database routed again and judged on those routes.
proc repair_round {round} {
  global report_dir
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
  set_dont_use_cells
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 50
  mend_scan_hold $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  route_or_stop $report_dir/5_grt_congestion_$round.rpt
  estimate_parasitics -global_routing
}

foreach round {1 2} {
  repair_round $round
  set handle [open $timing a]
  puts $handle "\nGlobal-route parasitics, after repair round $round and a fresh global route"
  close $handle
  report_worst_slack -max >> $timing
  report_worst_slack -min >> $timing
  report_tns >> $timing
}
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $timing
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_stage 5_grt
