source [file join [file dirname [info script]] corners.tcl]

# Extraction runs in a session of its own and writes no database, because
# it drops the router's patches from the one it reads.
set stage $::env(EXTRACT_STAGE)
read_db $flow_dir/$stage.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$stage.spef

# EXTRACTED TIMING
# The kit has one set of extraction rules, so the SPEF serves both corners.
# Sign-off holds every pin to 320 ps at both corners, as the Liberty does.
read_spef -corner slow $flow_dir/$stage.spef
read_spef -corner fast $flow_dir/$stage.spef
set_max_transition 320 [current_design]

set timing $report_dir/${stage}_extracted_timing.rpt
set handle [open $timing w]
puts $handle "Extracted parasitics of $stage.odb (ps)\n"
puts $handle [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach min_max {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
  }
  puts $handle [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner {*}$figures]
}
puts $handle "\nmax slew violations, both corners: [sta::max_slew_violation_count] pins"
puts $handle "max capacitance violations: [sta::max_capacitance_violation_count] pins\n"
close $handle
report_checks -scenes slow -path_delay max -group_path_count 10 -format end >> $timing
report_checks -scenes fast -path_delay min -group_path_count 10 -format end >> $timing
report_check_types -max_slew -max_capacitance -violators >> $timing
