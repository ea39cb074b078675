source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/3_scan.odb
read_corner_libraries {slow fast typical}
read_constraints
set_parasitics
set_dont_use_cells
set_max_fanout 32 [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
# Clock wires are estimated on their own layer; the kit's clock default is
# more than twice the resistance of M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_placement_padding -global -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Worst clock arrival at a pin: max is the slow corner late, min the fast
# corner early. Arrivals must be up to date.
proc clock_latency {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc clock_of_path {path} {
  regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock
  return $clock
}

# Latencies of the scan flops of one clock, as a dict of pin name to value
proc flop_latencies {clock min_max} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    if {$path eq "NULL" || [clock_of_path $path] ne $clock} continue
    dict set found [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
  }
  return $found
}

# A tap below a clock gate would stop with its gate.
proc behind_gate {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 1
}

# Clock arrival at the register that launches a path; empty for a port
proc launch_latency {path_end min_max} {
  foreach pin [[$path_end path] pins] {
    if {[string match */CLK [get_full_name $pin]] && [string match SDFH* [get_name [[$pin instance] cell]]]} {
      return [clock_latency $pin $min_max]
    }
  }
  return ""
}

proc mean_or_none {values} {
  if {![llength $values]} {
    return "-"
  }
  return [format %.1f [mean $values]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# MACRO CLOCK PINS
# The tree builder would balance the SRAMs with the flops. Their clock pins
# are taken off clk here and hung on an earlier tree net after the tree is
# built, which clocks them ahead of the flops that drive them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "cts: [$inst getName]/clk is on [[$iterm getNet] getName], not clk"
    }
    $iterm disconnect
    lappend macros $inst
  }
}
puts "cts: [llength $macros] macro clock pins taken off clk"

# CLOCK TREES
# clk has a tree of its own from the west pin, and hclk a small one from the
# south edge.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# MACRO CLOCK TAPS
# Each SRAM gets a buffer of its own, set beside a clock buffer of the clk
# tree and fed from that buffer's input net, so that the tree sees one small
# pin and the new buffer drives the wire towards the SRAM. A second buffer
# beside the SRAM's clock pin takes the 25 fF pin off that wire, which
# otherwise reached 97 ps of slew at the typical corner over up to 80 um.
# The lead is set at the fast corner, where the SRAMs' 50 ps hold binds,
# since their typical view keeps that hold while the tree's delays shrink to
# less than half. The tap is the one whose fast arrival, plus the two
# buffers and the wire, lies closest to MACRO_CLOCK_EARLY before the flops'
# fast mean. The estimate takes about 20 ps through each buffer and 0.25 ps
# per um of M5; the best few candidates are then tried and measured.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]] || [behind_gate $inst]} continue
  set input [get_pins "[$inst getName]/A"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$input vertices] 0] rise min]
  if {$path eq "NULL" || [clock_of_path $path] ne "clk"} continue
  set box [$inst getBBox]
  lappend taps [list [[$inst findITerm A] getNet] [sta::time_sta_ui [$path arrival]] [$box xMin] [$box yMin]]
}

proc candidate_taps {inst goal count} {
  global taps dbu
  set box [[$inst findITerm clk] getBBox]
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {double(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu}]
    if {$distance > 80.0} continue
    lappend ranked [list [expr {abs($arrival + 40.0 + 0.25 * $distance - $goal)}] {*}$tap]
  }
  set chosen {}
  foreach tap [lsort -real -index 0 $ranked] {
    if {[lsearch -exact -index 0 $chosen [lindex $tap 1]] < 0} {
      lappend chosen [lrange $tap 1 end]
    }
  }
  return [lrange $chosen 0 [expr {$count - 1}]]
}

# The tap buffer is the strongest of the tree, since it drives the long
# wire. The pin buffer goes just outside the halo on the pin's side, and the
# legaliser takes it to the nearest free site.
set macro_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set pin_buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_PIN_BUFFER)]
set pin_buffer_width [$pin_buffer_master getWidth]
set pin_buffer_offset [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
set core [$block getCoreArea]
set macro_buffers {}
foreach inst $macros {
  set index [llength $macro_buffers]
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net

  set pin_buffer [odb::dbInst_create $block $pin_buffer_master "macro_clock_pin_buffer_$index"]
  [$pin_buffer findITerm A] connect $net
  set pin_net [odb::dbNet_create $block "macro_clock_pin_$index"]
  $pin_net setSigType CLOCK
  [$pin_buffer findITerm Y] connect $pin_net
  [$inst findITerm clk] connect $pin_net
  set pin_box [[$inst findITerm clk] getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $pin_buffer_offset - $pin_buffer_width}]
  } else {
    set x [expr {[$macro_box xMax] + $pin_buffer_offset}]
  }
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$pin_buffer_master getHeight])}]
  $pin_buffer setLocation $x $y
  $pin_buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer
}

set flops_fast [flop_latencies clk min]
set target [expr {[mean [dict values $flops_fast]] - $::env(MACRO_CLOCK_EARLY)}]
set trials 8
set candidates {}
foreach inst $macros {
  set list [candidate_taps $inst $target $trials]
  if {![llength $list]} {
    error "cts: no clk tree buffer within 80 um of [$inst getName]"
  }
  dict set candidates $inst $list
}

# Each trial moves every SRAM buffer to its next candidate and measures them
# all; each SRAM then keeps the candidate that came closest to the target.
proc hang {buffer tap} {
  lassign $tap net arrival x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# The lead is held against the flops that launch into each SRAM, as DR-1
# reads it, and the flops' mean only ranks the candidates. The launching
# flops are found once the SRAMs are clocked, in the first trial.
proc driver_latency {inst} {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set latencies {}
  foreach path_end [find_timing_paths -to $pins -path_delay min -group_path_count [llength $pins] \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch [launch_latency $path_end min]
    if {$launch ne ""} {
      lappend latencies $launch
    }
  }
  if {![llength $latencies]} {
    return ""
  }
  return [mean $latencies]
}

set best {}
set targets {}
for {set trial 0} {$trial < $trials} {incr trial} {
  foreach buffer $macro_buffers inst $macros {
    set list [dict get $candidates $inst]
    hang $buffer [lindex $list [expr {min($trial, [llength $list] - 1)}]]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$trial == 0} {
    foreach inst $macros {
      set drivers [driver_latency $inst]
      dict set targets $inst [expr {$drivers eq "" ? $target : $drivers - $::env(MACRO_CLOCK_EARLY)}]
    }
  }
  foreach buffer $macro_buffers inst $macros {
    set list [dict get $candidates $inst]
    set tap [lindex $list [expr {min($trial, [llength $list] - 1)}]]
    set latency [clock_latency [get_pins "[$inst getName]/clk"] min]
    set error [expr {abs($latency - [dict get $targets $inst])}]
    if {![dict exists $best $inst] || $error < [lindex [dict get $best $inst] 0]} {
      dict set best $inst [list $error $tap $latency]
    }
  }
}
foreach buffer $macro_buffers inst $macros {
  lassign [dict get $best $inst] error tap latency
  hang $buffer $tap
  puts [format "cts: %s from %s, %.1f ps fast in trial against a target of %.1f ps" \
    [$inst getName] [[lindex $tap 0] getName] $latency [dict get $targets $inst]]
}
detailed_placement
estimate_parasitics -placement

# LEAF SLEW
# Leaves that spread their flops over a bank's width reach over 70 ps at the
# typical corner once routed. The target allows for the rise from this
# estimate to the routed extraction (doc/flow.rst).
set leaf_summary [split_slow_leaves $::env(CTS_CLOCK_SLEW) $::env(CTS_LEAF_BUFFER) clock_leaf]
puts "cts: $leaf_summary"
detailed_placement
estimate_parasitics -placement

# PROPAGATED CONSTRAINTS
# With the tree in place the port delays count from the register nearest the
# mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# DR-1: MACRO HOLD BEFORE REPAIR
set report [open $report_dir/4_cts_macro_clock.rpt w]
set flops_fast [flop_latencies clk min]
set flops_slow [flop_latencies clk max]
puts $report [format "flop clock latency (clk, %d flops): mean %.1f ps slow, %.1f ps fast" \
  [dict size $flops_slow] [mean [dict values $flops_slow]] [mean [dict values $flops_fast]]]
puts $report ""
puts $report "Hold at the fast corner on every SRAM input, before hold repair, and the SRAM's"
puts $report "clock latency less that of the flops launching into it (mean over its inputs)."
puts $report ""
puts $report [format "%-28s %6s %9s %9s %9s %9s %9s %9s" macro inputs "worst" "< 0" \
  "lat slow" "lat fast" "off slow" "off fast"]
set total_pins 0
set total_failing 0
set worst_overall ""
foreach inst $macros {
  set name [$inst getName]
  set clock_pin [get_pins "$name/clk"]
  set macro_slow [clock_latency $clock_pin max]
  set macro_fast [clock_latency $clock_pin min]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set hold_slacks {}
  set offsets_fast {}
  foreach path_end [find_timing_paths -to $pins -path_delay min -group_path_count [llength $pins] \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend hold_slacks [sta::time_sta_ui [$path_end slack]]
    set launch [launch_latency $path_end min]
    if {$launch ne ""} {
      lappend offsets_fast [expr {$macro_fast - $launch}]
    }
  }
  set offsets_slow {}
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch [launch_latency $path_end max]
    if {$launch ne ""} {
      lappend offsets_slow [expr {$macro_slow - $launch}]
    }
  }
  set failing 0
  foreach slack $hold_slacks {
    if {$slack < 0} {
      incr failing
    }
  }
  set worst [tcl::mathfunc::min {*}$hold_slacks]
  if {$worst_overall eq "" || $worst < $worst_overall} {
    set worst_overall $worst
  }
  incr total_pins [llength $hold_slacks]
  incr total_failing $failing
  puts $report [format "%-28s %6d %9.1f %9d %9.1f %9.1f %9s %9s" [string map {\\ {}} $name] \
    [llength $hold_slacks] $worst $failing $macro_slow $macro_fast [mean_or_none $offsets_slow] [mean_or_none $offsets_fast]]
}
puts $report ""
puts $report [format "all SRAM inputs: %d, worst hold slack %.1f ps, %d below zero" $total_pins $worst_overall $total_failing]
puts $report ""
close $report

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, with a
# margin for the difference between estimated and routed parasitics.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Hold repair may use the kit's delay buffers (HB), which the flow's
# don't-use list bars with the other xp cells. Every scan link between
# neighbouring flops needs a hold cell at the fast corner, so the buffer count
# is allowed above the default 20% of the instances.
set_dont_use_cells
unset_dont_use [get_lib_cells */HB*]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 50
mend_scan_hold $::env(HOLD_MARGIN)
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose
global_connect

# REPORTS
# The reports show the placement before cts_mirror.tcl mirrors cells.
estimate_parasitics -placement
set timing $report_dir/4_cts_timing.rpt
set handle [open $timing w]
puts $handle "hold cells inserted: $hold_cells"
puts $handle "leaf buffers: $leaf_summary"
close $handle
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_clock_skew >> $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Latency spread of the registers at the ports, against the flops' mean.
# scan_en is held in func and reaches every flop, so it is left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_flops {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set inst [[$path_end pin] instance]
  if {[string match SDFH* [get_name [$inst cell]]]} {
    dict set port_flops [get_full_name $inst] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[string match */CLK [get_full_name $pin]] && [string match SDFH* [get_name [[$pin instance] cell]]]} {
      dict set port_flops [get_full_name [$pin instance]] 1
      break
    }
  }
}
set handle [open $report_dir/4_cts_clock.rpt w]
foreach {clock corner min_max} {clk slow max clk fast min hclk slow max hclk fast min} {
  set latencies [flop_latencies $clock $min_max]
  set values [lsort -real [dict values $latencies]]
  set average [mean $values]
  set at_ports {}
  dict for {pin value} $latencies {
    if {[dict exists $port_flops [file dirname $pin]]} {
      lappend at_ports [expr {$value - $average}]
    }
  }
  set at_ports [lsort -real $at_ports]
  puts $handle [format "%-4s %-4s flops %5d  latency min %6.1f mean %6.1f max %6.1f ps  port registers %4d from %6.1f to %6.1f ps of the mean" \
    $clock $corner [llength $values] [lindex $values 0] $average [lindex $values end] \
    [llength $at_ports] [lindex $at_ports 0] [lindex $at_ports end]]
}
report_cts -out_file $report_dir/4_cts_tree.rpt
close $handle
report_cell_usage -verbose -file $report_dir/4_cts_cell_usage.rpt

write_stage 4_cts_unmirrored
