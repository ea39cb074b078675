source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set round $::env(ECO_ROUND)
set source_stage $::env(ECO_SOURCE)
read_db $flow_dir/$source_stage.odb
read_corner_libraries {slow fast typical}
# The repair needs every corner in one session, where the SDC's
# at_mean_arrival takes another reference register than sign-off takes at
# each corner alone; the margins that decide a round are therefore judged
# in sessions of their own (corner_timing.tcl, margins.py), and the hold
# allowance covers the difference (doc/flow.rst).
set ::clock_tree_built 1
read_constraints
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use_cells
set block [ord::get_db_block]

# PARASITICS
# Nets that the repair changes are estimated from placement, and every other
# net keeps its extracted values. Without the estimate, the repair sees the
# changed nets without wires (EST-0027), and a swap of a cell that drives a
# long wire then looked 140 ps better than it was after routing. Fillers go
# first, since removing them later leaves the estimate inconsistent
# (EST-0104). The kit has one set of extraction rules, so the routed
# database's SPEF serves every corner.
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast typical} {
  read_spef -corner $corner $flow_dir/$source_stage.spef
}

# PORT REFERENCES
# The SDC chose each clock's reference register before the parasitics, as
# the one nearest the mean over three corners, while sign-off times each
# corner alone and takes the register nearest that corner's mean. On the
# routed base an input then read 12.8 ps less hold at FF in sign-off's
# reading than here. Every port therefore also gets its zero minimum delay
# against each corner's own register, and hold repair sees the worse of the
# two readings.
set inputs {}
foreach port [all_inputs -no_clocks] {
  lappend inputs $port
}
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set nearest {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      set off [expr {abs([dict get $rising $name $corner] - $mean)}]
      if {![llength $nearest] || $off < [lindex $nearest 0]} {
        set nearest [list $off $pin]
      }
    }
    set pin [lindex $nearest 1]
    puts "eco: $clock reference at $corner: [get_full_name $pin]"
    set_input_delay -add_delay -min 0 -clock $clock -reference_pin $pin $inputs
    set_output_delay -add_delay -min 0 -clock $clock -reference_pin $pin [all_outputs]
  }
}

# Sign-off holds every pin to 320 ps at both corners, as the Liberty does.
set_max_transition 320 [current_design]

# TIMING BEFORE
set timing $report_dir/5_eco_timing.rpt

proc report_corners {file title} {
  set handle [open $file a]
  puts $handle "$title\n"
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
}

report_corners $timing "Round $round: extracted parasitics of $source_stage.odb, before the repair, as the repair session reads them (three corners loaded, ps)"
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $timing
report_checks -scenes fast -path_delay min -group_path_count 20 -format end >> $timing
report_check_types -max_slew -max_capacitance -violators >> $timing

# STATE BEFORE
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

set clock_target [expr {$::env(ECO_CLOCK_SLEW) - $::env(ECO_CLOCK_ALLOWANCE)}]
set setup_target [expr {$::env(BASE_SETUP_MARGIN) + $::env(ECO_SETUP_ALLOWANCE)}]
set hold_target [expr {$::env(BASE_HOLD_MARGIN) + $::env(ECO_HOLD_ALLOWANCE)}]

# REPAIR
# The global router keeps the guides of the routed database and reroutes
# only the nets that the repair and the legalisation touch. A whole-die
# global route is not needed and would rewrite every guide.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# LEAF BUFFERS
# The leaves are split on the extraction, less the allowance for the route
# after the repair.
set clock_summary [split_slow_leaves $clock_target $::env(ECO_CLOCK_BUFFER) clock_slew_$round]
puts "eco: $clock_summary"

# Slew is repaired with 5% to spare for the estimate of the changed nets.
repair_design -slew_margin 5
repair_timing -setup -setup_margin $setup_target -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_target -max_buffer_percent 10
mend_scan_hold $hold_target 0

report_corners $timing "After the repair, before rerouting (extracted wires, changed nets estimated from placement)"
report_check_types -max_slew -max_capacitance -violators >> $timing

# LEGALISATION
# Only new and resized cells move, so every other cell is locked around
# the legalisation. New cells keep a site from their neighbours, as in the
# earlier stages. The padding is dropped right after, because
# check_placement would apply it to every cell of the routed rows.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net is rerouted if its pins changed, if one of its cells is new, moved or
# of another master, or if it lost its wire. The repair drops the wires of
# some nets whose pins stay, such as those of a cell that only changed its Vt
# flavour, so a net without a wire is rerouted too.
proc flavourless {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}

set touched [dict create]
set new_cells 0
set resized_cells 0
set swapped_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
  } else {
    lassign [dict get $cells_before $name] location master_before
    if {$location eq [$inst getLocation] && $master eq $master_before} continue
    if {$location ne [$inst getLocation]} {
      incr moved_cells
    }
    if {$master ne $master_before} {
      if {[flavourless $master] eq [flavourless $master_before]} {
        incr swapped_cells
      } else {
        incr resized_cells
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set removed_cells 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name $net
  } elseif {[$net getWire] eq "NULL" && [llength $pins] > 1} {
    dict set touched $name $net
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set summary [format "cells: %d new, %d removed, %d of another size, %d of another Vt, %d moved; nets rerouted: %d" \
  $new_cells $removed_cells $resized_cells $swapped_cells $moved_cells [dict size $touched]]
puts "eco: $summary"
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

# ROUTING
# The touched nets have lost their wires and every other net keeps its own.
# The router, in a session of its own, routes the unwired nets first and
# then repairs its markers with every net as an ordinary signal net, which
# may reroute neighbours of the touched nets. With ECO_ROUTE=full every
# signal wire is removed and the whole database routed again.
clear_pin_access
set ::env(ROUND_DB_IN) $flow_dir/5_eco_round${round}_repaired.odb
set ::env(ROUND_DB_OUT) $flow_dir/5_eco_round$round.odb
set ::env(ROUND_DRC) $report_dir/5_eco_round${round}_drc.rpt
write_db $::env(ROUND_DB_IN)
set droute_start [clock seconds]
exec openroad -no_init -no_splash -exit -threads $::env(ROUTE_THREADS) -log $report_dir/5_eco_round${round}_route.log \
  [file dirname [info script]]/eco_route.tcl >@ stdout 2>@ stderr
file delete $::env(ROUND_DB_IN)
set handle [open $timing a]
puts $handle "ECO round $round: $clock_summary"
puts $handle "ECO round $round: $summary"
puts $handle [format "ECO round %d: %s routing in %d s, %d DRC markers" $round $::env(ECO_ROUTE) \
  [expr {[clock seconds] - $droute_start}] [drc_markers $::env(ROUND_DRC)]]
close $handle
