source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/5_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED TIMING
# Both corners read the routed database's extraction, so that the repair
# sees the wires as routed.
read_spef -corner slow $flow_dir/5_route.spef
read_spef -corner fast $flow_dir/5_route.spef

set timing $report_dir/5_eco_timing.rpt
set handle [open $timing w]
puts $handle "Extracted parasitics of the routed database, before the ECO"
close $handle
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_tns -min >> $timing
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $timing
report_checks -scenes fast -path_delay min -group_path_count 20 -format end >> $timing

# PLACEMENT BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Only new and resized cells are to move, so every other cell is locked
# around the legalisation.
# A database read from disk holds no global routes, so the repaired nets are
# routed globally once before the incremental router takes over.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 20
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
set_dont_use_cells
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10

set handle [open $timing a]
puts $handle "\nAfter the repair (extracted wires, new nets estimated)"
close $handle
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# A net whose pins were resized, moved or added loses its wires, and the
# incremental routers connect it again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt
detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter $::env(ECO_DR_END_ITER) \
  -drc_report_iter_step 1 -verbose 1

set markers [drc_markers $report_dir/5_eco_drc.rpt]
puts "eco: $markers DRC markers after detailed routing"
# Markers left after the last iteration do not stop the flow, so that sign-off
# judges the layout and its DRC check lists them.
if {$markers} {
  puts "eco: WARNING: detailed routing left $markers DRC markers, see $report_dir/5_eco_drc.rpt"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_stage 5_eco
