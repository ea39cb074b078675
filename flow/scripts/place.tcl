source [file join [file dirname [info script]] load.tcl]

read_stage 2_pdn
read_constraints
set_parasitics
set_dont_use_cells
# Fanout bound for the repairs only; it keeps the scan_en and reset trees shallow.
set_max_fanout 32 [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# A first pass without pins, then the pins again next to their logic
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_io
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# The legaliser keeps the same site of padding on each side, which leaves
# room for M2 line ends between neighbouring cells.
set_placement_padding -global -left 1 -right 1

# TIE CELLS
# The scan input ties stay as they are until stitching replaces them.
set_dont_touch [get_cells scan_tie_lo_*]
set_dont_touch [get_nets scan_tie_lo_*]
repair_tie_fanout -separation 1.0 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout -separation 1.0 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose

# Supply pins of the cells added above
global_connect

# REPORTS
estimate_parasitics -placement
set timing $report_dir/3_place_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
set worst {}
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack] 0 19] {
  lappend worst [$path_end pin]
}
foreach pin $worst {
  report_checks -path_delay max -to $pin -fields {slew cap fanout input_pins} -digits 1 >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
check_setup -verbose > $report_dir/3_place_check_setup.rpt
report_cell_usage -verbose -file $report_dir/3_place_cell_usage.rpt

# Cell counts by kind and flavour; taps and end caps left out
set counts {all 0 flops 0 clock_gates 0 buffers 0 R 0 L 0 SL 0}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  dict incr counts all
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[string match SDF* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers }
  regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour
  dict incr counts $flavour
}
set handle [open $report_dir/3_place_cells.rpt w]
puts $handle [format "cells %d (flops %d, clock gates %d, buffers and inverters %d), area %.1f um2" \
  [dict get $counts all] [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts buffers] $cell_area]
foreach flavour {R L SL} {
  puts $handle [format "%-3s %6d  %5.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / [dict get $counts all]}]]
}
close $handle

write_stage 3_place_unmirrored
