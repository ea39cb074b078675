source [file join [file dirname [info script]] load.tcl]

read_stage 3_place
read_constraints
set_parasitics
set_dont_use_cells
set_max_fanout 32 [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -global -left 1 -right 1

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# CHAINS
source [file join [file dirname [info script]] .. .. scripts scan_stitch.tcl]
global_connect

# LEGALIZATION AND REPAIR
# The port buffers and the longer scan nets need legal places and buffering.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set timing $report_dir/3_scan_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Scan wire per chain, as the half-perimeter of each SI net
set block [ord::get_db_block]
set handle [open $report_dir/3_scan_chains.rpt w]
dict for {chain order} $chains {
  set length 0.0
  foreach flop $order {
    set box [[[[lindex $flop 0] findITerm SI] getNet] getTermBBox]
    set length [expr {$length + double([$box dx] + [$box dy]) / $dbu}]
  }
  puts $handle [format "chain %d  %-4s  %5d flops  %8.1f um of SI net half-perimeter" \
    $chain [expr {$chain == $hclk_chain ? "hclk" : "clk"}] [llength $order] $length]
}
close $handle

write_stage 3_scan_unmirrored
write_verilog $flow_dir/3_scan.v
