source [file join [file dirname [info script]] load.tcl]

# PORT ARCS, LIBERTY MODEL AGAINST THE ROUTED DATABASE
# One corner a session, like the model. ARC_SIDE picks what is timed:
#   model   the Liberty model in ARC_MODEL, with the min library in ARC_MIN_MODEL if given, in sta,
#           through a netlist with one instance
#   terms   the routed database under the model's own SDC (no input driver), with and without derate
#   closed  the routed database under the SDC as closed, with and without derate; this side also
#           writes the corner's table from the other files
# scan_en is held at 0 throughout, as in the model.
set corner $::env(VIEW_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set side $::env(ARC_SIDE)
set corner_tag [dict get {slow SS fast FF} $corner]
set work $handoff_dir/work
set load_ff 4.0
# clk and hclk share no period, which every path search reports again.
suppress_msg 1010

# PATH FIGURES
# The quantities that write_timing_model takes from its paths: setup is the
# data delay from the port less the capture clock latency plus the setup
# time, hold the latency less the data delay plus the hold time, and
# clock-to-output the arrival at the port after the clock edge at the clock
# pin. Each bit gets the worst of its rise and fall.
proc touches_macro {pin} {
  if {[info commands sta::sta_to_db_inst] eq ""} {
    return 0
  }
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return 0
  }
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

proc worse {min_max figure than} {
  expr {$than eq "" || ($min_max eq "max" ? $figure > $than : $figure < $than)}
}

proc input_figures {ports min_max} {
  set figures {}
  foreach port $ports {
    set worst ""
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $min_max] {
        if {!([$path_end is_check] || [$path_end is_gated_clock])} continue
        set start [[$path_end path] start_path]
        set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
        set latency [$path_end target_clk_delay]
        set figure [expr {$min_max eq "max" ? $data - $latency + [$path_end margin] : $latency - $data + [$path_end margin]}]
        set figure [sta::time_sta_ui $figure]
        if {$worst eq "" || $figure > [lindex $worst 0]} {
          set worst [list $figure [sta::time_sta_ui [$path_end slack]] [get_name [$path_end target_clk]] \
            [touches_macro [$path_end pin]]]
        }
      }
    }
    if {$worst ne ""} {
      dict set figures [get_full_name $port] $worst
    }
  }
  return $figures
}

proc output_figures {ports min_max} {
  set figures {}
  foreach port $ports {
    set worst ""
    foreach path_end [find_timing_paths -to $port -path_delay $min_max -group_path_count 2] {
      if {![$path_end is_output_delay]} continue
      set start [[$path_end path] start_path]
      set figure [sta::time_sta_ui [$path_end data_arrival_time]]
      if {[worse $min_max $figure [lindex $worst 0]]} {
        set worst [list $figure [sta::time_sta_ui [$path_end slack]] [get_name [$path_end target_clk]] \
          [touches_macro [$start pin]]]
      }
    }
    if {$worst ne ""} {
      dict set figures [get_full_name $port] $worst
    }
  }
  return $figures
}

# Lines of group, arc, bit, figure, slack, clock and macro mark for each
# group of ports
proc write_figures {file_name groups} {
  set handle [open $file_name w]
  foreach name $groups {
    set ports [get_ports $name]
    if {![llength $ports]} {
      error "handoff_arcs: no port $name"
    }
    set found 0
    foreach direction {input output} arcs {
      {setup max input_figures hold min input_figures}
      {latest max output_figures earliest min output_figures}
    } {
      set members [get_ports -quiet -filter "direction == $direction" $name]
      if {![llength $members]} continue
      foreach {arc min_max search} $arcs {
        dict for {bit figure} [$search $members $min_max] {
          puts $handle [list $name $arc $bit {*}$figure]
          incr found
        }
      }
    }
    if {!$found} {
      error "handoff_arcs: no path at $name"
    }
  }
  close $handle
}

if {$side eq "model"} {
  # MODEL
  # Both clocks get one period and edge, so that every launch is at time
  # zero and each figure is read straight from the model's arcs.
  suppress_msg 1212
  if {[info exists ::env(ARC_MIN_MODEL)]} {
    read_liberty -max $::env(ARC_MODEL)
    read_liberty -min $::env(ARC_MIN_MODEL)
  } else {
    read_liberty $::env(ARC_MODEL)
  }
  read_verilog $work/${design}_model.v
  link_design ${design}_model
  create_clock -name clk -period 1176 [get_ports clk]
  create_clock -name hclk -period 1176 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set inputs [all_inputs -no_clocks]
  set_input_delay 0 -clock clk $inputs
  set_input_delay 0 -clock hclk -add_delay $inputs
  set_output_delay 0 -clock clk [all_outputs]
  set_output_delay 0 -clock hclk -add_delay [all_outputs]
  set_load $load_ff [all_outputs]
  write_figures $::env(ARC_FIGURES) *
  exit
}

# BLOCK
set source_dir $::env(HANDOFF_SOURCE)
read_db $source_dir/6_final.odb
suppress_message STA 1212
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [liberty_file $group $vt $corner_tag]
  }
}
foreach sram $::env(SRAMS) {
  read_liberty $kit/lib/$sram.lib
}
set ::clock_tree_built 1

# The model's terms are those of its own SDC, which views.tcl wrote, and no
# derate. The SDC keeps set_load, so every output drives the 4 fF at which
# the model is read.
if {$side eq "terms"} {
  read_sdc $work/${design}_func_model_$corner.sdc
  read_spef $source_dir/6_final.spef
  write_figures $work/arcs_${corner}_derate.txt $::env(HANDOFF_ARC_PORTS)
  unset_timing_derate
  write_figures $work/arcs_${corner}_terms.txt $::env(HANDOFF_ARC_PORTS)
  exit
}

read_sdc $::env(SDC_FUNC)
read_spef $source_dir/6_final.spef
write_figures $work/arcs_${corner}_closed.txt $::env(HANDOFF_ARC_PORTS)
unset_timing_derate
write_figures $work/arcs_${corner}_driver.txt $::env(HANDOFF_ARC_PORTS)

# TABLE
proc read_figures {condition} {
  set figures {}
  set handle [open $::work/arcs_${::corner}_$condition.txt]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line name arc bit figure slack clock macro
    dict set figures [list $name $arc] $bit [list $figure $slack $clock $macro]
  }
  close $handle
  return $figures
}

foreach condition {terms derate driver closed} {
  set figures($condition) [read_figures $condition]
}
# The model was timed at every port, and is looked up by bit.
set model_bits {}
dict for {key bits} [read_figures model] {
  dict for {bit figure} $bits {
    dict set model_bits [list [lindex $key 1] $bit] $figure
  }
}

# Worst bit of a group, and the largest change over its bits
proc group_worst {bits min_max} {
  set worst ""
  dict for {bit figure} $bits {
    if {[worse $min_max [lindex $figure 0] [lindex $worst 1]]} {
      set worst [list $bit {*}$figure]
    }
  }
  return $worst
}

proc largest_change {bits base} {
  set change ""
  dict for {bit figure} $bits {
    set difference [expr {[lindex $figure 0] - [lindex [dict get $base $bit] 0]}]
    if {$change eq "" || abs($difference) > abs($change)} {
      set change $difference
    }
  }
  return $change
}

set rows {}
set marks 0
dict for {key closed} $figures(closed) {
  lassign $key name arc
  set min_max [expr {$arc in {setup hold latest} ? "max" : "min"}]
  set bits [lsort [dict keys $closed]]
  foreach condition {terms derate driver} {
    set other [lsort [dict keys [dict get $figures($condition) $key]]]
    if {$other ne $bits} {
      error "handoff_arcs: $arc at $name is timed at [llength $bits] bits as closed, at [llength $other] in the $condition figures"
    }
  }
  set direction [expr {$arc in {setup hold} ? "input" : "output"}]
  set model {}
  foreach port [get_ports -filter "direction == $direction" $name] {
    set bit [get_full_name $port]
    if {[dict exists $model_bits [list $arc $bit]]} {
      dict set model $bit [dict get $model_bits [list $arc $bit]]
    }
  }
  if {[lsort [dict keys $model]] ne $bits} {
    error "handoff_arcs: $arc at $name is timed at [llength $bits] bits in the block, at [dict size $model] in the model"
  }
  set terms [dict get $figures(terms) $key]
  set error [largest_change $terms $model]
  set derate [largest_change [dict get $figures(derate) $key] $terms]
  set driver [largest_change [dict get $figures(driver) $key] $terms]
  set model [group_worst $model $min_max]
  set block [group_worst $terms $min_max]
  lassign [group_worst $closed $min_max] bit figure slack clock macro
  incr marks $macro
  lappend rows [list $name [dict get {setup setup hold hold latest "clock-to-output, latest" earliest "clock-to-output, earliest"} $arc] \
    $clock [format %.1f [lindex $model 1]] [format %.1f [lindex $block 1]] [format %+.1f $error] \
    [format %+.1f $derate] [format %+.1f $driver] [format %.1f%s $figure [expr {$macro ? "*" : ""}]] \
    [format %.1f $slack] $bit]
}

# Slew of the driven edge at each clock pin, with no derate
set edges {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend edges [format "With the driver, the edge at %s has a slew of %.1f ps rising and %.1f ps falling." \
      [get_full_name $source] [get_property $source slew_max_rise] [get_property $source slew_max_fall]]
  }
}

# The table is a reStructuredText simple table, as doc/integration.rst takes it.
set header {Port Arc Clock Model Block Error OCV Driver Closed Slack {Worst bit}}
set widths {}
for {set i 0} {$i < [llength $header]} {incr i} {
  set width [string length [lindex $header $i]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $i]])}]
  }
  lappend widths $width
}
proc table_line {widths cells} {
  set line {}
  foreach width $widths cell $cells {
    lappend line [format "%-${width}s" $cell]
  }
  return [string trimright [join $line "  "]]
}
set rule [table_line $widths [lmap width $widths {string repeat = $width}]]

set handle [open $work/arcs_$corner.txt w]
puts $handle "$corner corner ($corner_tag), functional mode, ps"
puts $handle ""
puts $handle $rule
puts $handle [table_line $widths $header]
puts $handle $rule
foreach row $rows {
  puts $handle [table_line $widths $row]
}
puts $handle $rule
puts $handle ""
puts $handle [join $edges \n]
if {$marks} {
  puts $handle ""
  puts $handle "* the worst path as closed starts or ends at an SRAM, whose view is typical only: an estimate"
}
close $handle

# READ-BACK
# The hand-off models must also read into OpenROAD, supply pins included.
foreach library [list ${design}_$corner ${design}_${corner}_min] {
  read_liberty $handoff_dir/$library.lib
  if {![llength [get_lib_cells -quiet $library/$design]]} {
    error "handoff_arcs: $handoff_dir/$library.lib holds no cell $design"
  }
}
