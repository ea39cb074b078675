source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/$::env(FINAL_SOURCE).odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
set_propagated_clock [all_clocks]

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $flow_dir/6_final.v
write_sdc $flow_dir/6_final.sdc

# PARASITICS
# The kit has one set of extraction rules, which serve every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef

# TIMING
# 6_final_timing.rpt comes from sessions of one corner and one mode each
# (corner_timing.tcl), which read the SDC as sign-off reads it.

# AREA AND CELLS
report_design_area > $report_dir/6_final_area.rpt
report_cell_usage -verbose -file $report_dir/6_final_cell_usage.rpt
set counts {all 0 flops 0 clock_gates 0 buffers 0 clock_buffers 0 hold_buffers 0 fill 0 taps 0 R 0 L 0 SL 0}
set areas {cells 0.0 fill 0.0 macros 0.0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
    dict set areas fill [expr {[dict get $areas fill] + $area}]
    continue
  }
  dict incr counts all
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match SDF* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers }
  if {[regexp {^(clkbuf|clkload|delaybuf|macro_clock|clock_slew)} [$inst getName]]} { dict incr counts clock_buffers }
  if {[string match hold* [$inst getName]]} { dict incr counts hold_buffers }
  regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour
  dict incr counts $flavour
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
set handle [open $report_dir/6_final_cells.rpt w]
puts $handle [format "cells %d (flops %d, clock gates %d, buffers and inverters %d, clock tree buffers %d, hold buffers %d), area %.1f um2" \
  [dict get $counts all] [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts buffers] \
  [dict get $counts clock_buffers] [dict get $counts hold_buffers] [dict get $areas cells]]
puts $handle [format "macros %.1f um2, core %.1f um2, utilization %.1f%% (cells and macros)" \
  [dict get $areas macros] $core_area [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
puts $handle [format "taps %d, fill and decap cells %d (%.1f um2)" [dict get $counts taps] [dict get $counts fill] [dict get $areas fill]]
foreach flavour {R L SL} {
  puts $handle [format "%-3s %6d  %5.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / [dict get $counts all]}]]
}
close $handle
