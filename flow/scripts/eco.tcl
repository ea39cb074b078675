source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_db $flow_dir/5_route.odb
read_corner_libraries {slow fast typical}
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
  read_spef -corner $corner $flow_dir/5_route.spef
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

file delete $timing
report_corners $timing "Extracted parasitics of the routed database, before the ECO (ps)"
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

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps at the typical corner, which
# the tree builder does not see. A leaf with flops over ECO_CLOCK_SLEW gets a
# buffer beside them, which takes them over. Clock gates are left alone,
# because a buffer ahead of one delays its whole branch. On this block
# such a leaf is one whose buffer was left in the centre band while its flops
# sit beyond a bank.
set typical [sta::find_scene typical]
proc typical_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $transition [list $::typical] max 0 3])}]
    }
  }
  return $worst
}

proc slow_clock_leaves {target} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    set slew [typical_slew [get_pins "[$inst getName]/CLK"]]
    if {$slew > $target} {
      dict lappend leaves [[$iterm getNet] getName] [list $inst $slew]
    }
  }
  return $leaves
}

set clock_leaves [slow_clock_leaves $::env(ECO_CLOCK_SLEW)]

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
set clock_buffers 0
set clock_slew_before 0.0
set dbu [$block getDbUnitsPerMicron]
dict for {name sinks} $clock_leaves {
  set pins {}
  set x 0.0
  set y 0.0
  set leaf_worst 0.0
  foreach sink $sinks {
    lassign $sink inst slew
    set leaf_worst [expr {max($leaf_worst, $slew)}]
    lappend pins [get_pins "[$inst getName]/CLK"]
    set x [expr {$x + [lindex [$inst getLocation] 0]}]
    set y [expr {$y + [lindex [$inst getLocation] 1]}]
  }
  set clock_slew_before [expr {max($clock_slew_before, $leaf_worst)}]

  # The buffer goes to the sink nearest the centre, since the centre of a
  # leaf can lie in a bank.
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set nearest {}
  foreach sink $sinks {
    lassign [[lindex $sink 0] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $sink_x $sink_y]
    }
  }
  set location [list [expr {double([lindex $nearest 1]) / $dbu}] [expr {double([lindex $nearest 2]) / $dbu}]]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pins -location $location \
    -buffer_name clock_slew_$clock_buffers -net_name clock_slew_net_$clock_buffers
  set leaf_net [[[lindex $sinks 0 0] findITerm CLK] getNet]
  $leaf_net setSigType CLOCK
  puts [format "eco: %s: %d sinks up to %.1f ps at typical moved to a leaf buffer at %.1f %.1f um" \
    $name [llength $sinks] $leaf_worst {*}$location]
  incr clock_buffers
}
set clock_summary [format "clock pins over %s ps at typical: %d on %d leaves, worst %.1f ps, %d leaf buffers added" \
  $::env(ECO_CLOCK_SLEW) [llength [concat {*}[dict values $clock_leaves]]] [dict size $clock_leaves] $clock_slew_before $clock_buffers]
puts "eco: $clock_summary"

# Slew is repaired with 5% to spare for the estimate of the changed nets.
repair_design -slew_margin 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
mend_scan_hold $::env(ECO_HOLD_MARGIN) 0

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

# CHECK AGAINST HELD WIRES
# The router does not check corner spacing (M2.S.6, M3.S.6) against special
# wiring, so a rerouted net can end diagonally too close to a held one. With
# the held nets restored, the database is checked by drt::check_drc in
# vertical strips in a session of its own, which keeps its memory under
# 20 GB. The check also reports markers on one net alone and some between held
# nets (27 corner spacings on the routed database) that the router and
# sign-off, which read the wires from a DEF, do not see. Only markers between
# two signal nets of which one was rerouted count.
set script_dir [file dirname [info script]]
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: a marker names net $name, which the database does not have"
  }
  return $net
}

# Markers of a report that touch a rerouted net: their count, their nets and
# their boxes.
proc read_markers {report rerouted single} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set nets [dict create]
  set boxes {}
  set names {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
      continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} continue
    if {[llength $names] < 2 && !$single} continue
    set own 0
    set supply 0
    set marker_nets {}
    foreach name $names {
      set net [find_net $name]
      lappend marker_nets $net
      if {[$net getSigType] in {POWER GROUND}} {
        set supply 1
      } elseif {[dict exists $rerouted [$net getName]]} {
        set own 1
      }
    }
    set names {}
    if {$supply || !$own} continue
    incr count
    foreach net $marker_nets {
      dict set nets [$net getName] $net
    }
    lappend boxes [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  }
  close $handle
  return [list $count $nets $boxes]
}

proc check_rerouted {database rerouted report} {
  set ::env(CHECK_DB) $database
  set ::env(CHECK_REPORT) $report
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $report.log \
    $::script_dir/eco_check.tcl >@ stdout 2>@ stderr
  if {![file exists $report]} {
    error "eco: the check wrote no report, see $report.log"
  }
  return [read_markers $report $rerouted 0]
}

# FULL ROUTE
# With ECO_ROUTE=full every signal net is routed again from its guides in a
# session of its own (eco_route.tcl), as in the route stage, since routing
# against held wires leaves corner-spacing markers.
if {$::env(ECO_ROUTE) eq "full"} {
  clear_pin_access
  set ::env(ROUND_DB_IN) $flow_dir/5_eco_repaired.odb
  set ::env(ROUND_DB_OUT) $flow_dir/5_eco.odb
  set ::env(ROUND_DRC) $report_dir/5_eco_drc.rpt
  write_db $::env(ROUND_DB_IN)
  set droute_start [clock seconds]
  exec openroad -no_init -no_splash -exit -threads $::env(ROUTE_THREADS) -log $report_dir/5_eco_route.log \
    $script_dir/eco_route.tcl >@ stdout 2>@ stderr
  file delete $::env(ROUND_DB_IN)
  set handle [open $timing a]
  puts $handle "ECO: $clock_summary"
  puts $handle "ECO: $summary"
  puts $handle [format "ECO: every signal net routed again in %d s, %d DRC markers" \
    [expr {[clock seconds] - $droute_start}] [drc_markers $report_dir/5_eco_drc.rpt]]
  puts $handle "Timing after routing is judged on a new extraction of 5_eco.odb (extract.tcl)."
  close $handle
  exit
}

# ROUTING ROUNDS
# The first round routes the touched nets in this session. Each later one
# routes both nets of every marker that the router or the check found, so
# that the router sees the two as signal nets, in a session of its own
# (eco_round.tcl) on the database of the round before. A second detailed
# route in one session stopped on guides that it did not take (DRT-0218),
# as drt::check_drc there reported nothing. A round whose routing fails
# leaves the database of the round before, and ends the rounds.
set droute_log $report_dir/5_eco_droute.log
set droute_start [clock seconds]
set round_summaries {}

clear_pin_access
hold_nets $touched
puts "eco: round 1: [dict size $touched] nets rerouted, [llength $held] nets held as special wiring"
set failed [catch {route_nets $droute_log.1 $report_dir/5_eco_drc.rpt.1} router_markers]
if {$failed} {
  error "eco: detailed routing stopped in round 1 with $router_markers, see $droute_log.1"
}
release_nets
set database $flow_dir/5_eco_round1.odb
write_db $database
set rerouted $touched

for {set round 1} {1} {incr round} {
  lassign [check_rerouted $database $rerouted $report_dir/5_eco_check.rpt.$round] pairs next
  lassign [read_markers $report_dir/5_eco_drc.rpt.$round $rerouted 1] router_markers router_nets
  set last_markers [expr {$pairs + $router_markers}]
  lappend round_summaries "round $round: [dict size $rerouted] nets, $router_markers router markers, $pairs markers against held nets"
  puts "eco: [lindex $round_summaries end]"
  if {$last_markers == 0 || $round == $::env(ECO_ROUTE_ROUNDS)} break

  set next_round [expr {$round + 1}]
  set rerouted [dict merge $next $router_nets]
  set handle [open $report_dir/5_eco_nets.$next_round w]
  puts $handle [join [dict keys $rerouted] \n]
  close $handle
  set ::env(ROUND_DB_IN) $database
  set ::env(ROUND_DB_OUT) $flow_dir/5_eco_round$next_round.odb
  set ::env(ROUND_NETS) $report_dir/5_eco_nets.$next_round
  set ::env(ROUND_LOG) $droute_log.$next_round
  set ::env(ROUND_DRC) $report_dir/5_eco_drc.rpt.$next_round
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $droute_log.$next_round.session \
        $::script_dir/eco_round.tcl >@ stdout 2>@ stderr} message]} {
    lappend round_summaries "round $next_round: [dict size $rerouted] nets, routing stopped, the database of round $round kept"
    puts "eco: WARNING: round $next_round stopped ($message), see $droute_log.$next_round"
    break
  }
  set database $::env(ROUND_DB_OUT)
  set round $round
}
set droute_seconds [expr {[clock seconds] - $droute_start}]

# MARKERS
# Held wires are not checked against each other, so the router reports only
# markers on rerouted nets, and the check after each round those between
# rerouted and held nets. The routed database's markers on other nets stay as
# they were, and the total after the ECO is estimated from its report.
proc markers_on_nets {report nets} {
  set count 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $nets [string map {\\ {}} $name]]} {
        incr count
        break
      }
    }
  }
  close $handle
  return $count
}

set touched_names [dict create]
foreach name [dict keys $touched] {
  dict set touched_names [string map {\\ {}} $name] 1
}
set markers $last_markers
set marker_summary "$markers markers after the last routed round"
if {[file exists $report_dir/5_route_drc.rpt]} {
  set route_markers [drc_markers $report_dir/5_route_drc.rpt]
  set route_own [markers_on_nets $report_dir/5_route_drc.rpt $touched_names]
  append marker_summary [format "; the routed database had %d, %d of them on rerouted nets, so about %d remain" \
    $route_markers $route_own [expr {$route_markers - $route_own + $markers}]]
}
puts "eco: detailed routing took $droute_seconds s"
puts "eco: $marker_summary"
# Markers left after the last round do not stop the flow, so that sign-off
# judges the layout and its DRC check lists them.
if {$markers} {
  puts "eco: WARNING: detailed routing left $markers DRC markers, see $report_dir/5_eco_drc.rpt.* and 5_eco_check.rpt.*"
}

set handle [open $timing a]
puts $handle "ECO: $clock_summary"
puts $handle "ECO: $summary"
foreach line $round_summaries {
  puts $handle "ECO: $line"
}
puts $handle "ECO: detailed routing and checks $droute_seconds s"
puts $handle "ECO: $marker_summary"
puts $handle "Timing after routing is judged on a new extraction of 5_eco.odb (extract.tcl)."
close $handle

# FILL
# The last round's database is filled in a session of its own, since this
# session holds the first round's.
set ::env(ROUND_DB_IN) $database
set ::env(ROUND_DB_OUT) $flow_dir/5_eco.odb
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $report_dir/5_eco_fill.log \
  $::script_dir/eco_fill.tcl >@ stdout 2>@ stderr
foreach round_database [glob -nocomplain $flow_dir/5_eco_round*.odb] {
  file delete $round_database
}
